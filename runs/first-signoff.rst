Sign-off: first whole run on the routed trial
=============================================

Run: ``signoff run`` with a copy of signoff/lofoten_tdfe.toml whose [files] point at a snapshot of the routing trial of 03:56 (6_final.def, 6_final.gds without seal ring and fill, and its synthesized netlist), 6 cores, started at 05:05 on 2026-12-25. The layout was made from the RTL of 03:12, before commit c98e436 changed the tap selector, so rtl and equiv against today's RTL were not expected to pass. The first two attempts stopped at once: the sign-off read no LEF for the bond pads and I/O cells, which the configuration now lists under [platform]. The run had not finished when the session closed; the checks below are those it reported.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - lines from the report
   * - lock, design, size, bench, coverage
     - pass
     - bench 13 of 13; coverage 3 of 3
   * - antenna, placement, grid, parasitics, electrical, corners
     - pass
     - electrical 28 of 28 (the output pads' board load held by [[timing.macro_pin]])
   * - lvs
     - pass
     - 24 of 24
   * - structure
     - fail
     - 12 latches not listed under [[allow]] (the lockup latches); undriven clone_1_u_spi_clk_mux_u_cell.A1
   * - crossings
     - fail
     - 2,717 crossings with no [[crossing]] entry (the configuration has none yet)
   * - slack
     - fail, 45 of 52
     - setup/func -20.44 ns, llr_in_data[3] to a scan flop's SCD, 16 endpoints; hold/func -0.25 ns, u_scan_lockup_4_7/Q to SCD; shift and capture pass at every corner
   * - equiv
     - fail, 4 of 6
     - 8 of 12 outputs differ (llr_out_data through the scan-out muxes, test_mode not held); 31 registers' clocks differ (the SPI flops behind the undriven mux clone)
   * - drc, routing, macros, power, ir, clocks, sdc, constrained, exceptions, rtl, gatesim, mutants
     - not reported before the session closed
     -

Diagnosis and next steps:

- The tree builder clones the SPI test clock mux and the post-tree script rejoins the test input on the originals only, so a clone's A1 is undriven. In test mode those SPI flops get no clock: the scan shift check saw X on chains 0 and 4, and equiv sees other clocks. The post-tree script must rejoin every clone, or the mux must be kept from cloning.
- The scan flops' Liberty timing checks at SCD have no SCE condition, so func times the scan paths. constraints/func.sdc and capture.sdc need false paths to the scan inputs, and shift.sdc to the functional inputs, with their reasons, in a form that matches before and after the scan swap.
- [[inserted]] should hold test_mode at 0 as well as scan_en, and the lockup latches need an [[allow]] entry with their reason.
- The [[crossing]] entries follow from the crossings report's drafts: Gray pointers and toggles as synchronizers, rst_n as reset, FIFO words and held registers as qualified.
- The GDS needs the seal ring and a fill that meets Activ, GatPoly and Metal2 density (the record of the first routing pass).
