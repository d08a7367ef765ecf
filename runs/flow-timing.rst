Flow timing against the sign-off
================================

Runs: all on the routed layout of the release run (the record "Sign-off: release run on the frozen RTL", commit f14cba6, 08:44), unchanged throughout, on 2026-12-25, the flow's sessions one thread each. Before: the release run's own ``make route-report`` (08:48), split by corner at 12:08 with the routed report script of commit 2970f09. After: ``make route-report`` on commit 9c37613 at 12:35. The sign-off figures are the release run's. ``signoff run signoff/lofoten_tdfe.toml --only timing -j 2 --out build/signoff/timing`` on commit 9c37613 at 12:09 read the same layout again.

The flow's routed report gave +0.06 ns of setup in shift and capture, where the sign-off gave +1.903 ns on the same layout. The flow's figure was 1.84 ns pessimistic, and any repair or margin judged by it would have been misjudged by as much.

The worst setup path in shift
-----------------------------

In both tools the worst setup path in shift is the same one: u_core.u_spi.shift_out[15] through load_slew15380 and the spi_miso output pad, launched on the core_clk pad through the spi_clk test mux and its tree. Capture has the same worst path with the same figures, since the scan-out muxes and the clock muxes are set alike in both modes. Times are at the slow corner, in ns.

.. list-table::
   :header-rows: 1

   * - item
     - sign-off
     - flow before
     - flow after
   * - load on the core_clk port net
     - 244 fF (pad pins only)
     - 1,864 fF
     - 244 fF
   * - core_clk port, slew and delay (buf_4 driver)
     - 0.398, 0.297
     - 2.903, 2.139
     - 0.398, 0.297
   * - clock arrival at shift_out[15]/CLK
     - 2.368
     - 4.165
     - 2.354
   * - clock to Q
     - 0.930
     - 0.876
     - 0.931
   * - load_slew15380 net, capacitance
     - 245.8 fF
     - 216.5 fF
     - 237.9 fF
   * - spi_miso pad, load and delay
     - 10.0 pF, 4.893
     - 11.62 pF, 5.029
     - 10.0 pF, 4.837
   * - data arrival
     - 8.897
     - 10.736
     - 8.825
   * - output budget, uncertainty
     - 28.0, 1.2
     - 28.0, 1.2
     - 28.0, 1.2
   * - required time (40 - 1.2 - 28)
     - 10.800
     - 10.800
     - 10.800
   * - derates (cells and nets, early and late)
     - 0.95, 1.05
     - 0.95, 1.05
     - 0.95, 1.05
   * - parasitics
     - own extraction, nominal rules, capacitance x1.12, one corner a session
     - finishing step's SPEF, read into both corners of one session
     - corner extraction, capacitance x1.12, one corner a session
   * - pad Liberty
     - the kit's (libs.ref)
     - the flow platform's copy
     - the kit's
   * - slack
     - +1.903
     - +0.064
     - +1.975

The clock at the output is ideal on the capture side (the budget counts from the clock edge at the pad), so every picosecond of launch latency comes straight off the slack. In the flow before, the core_clk port net carried 1.62 pF more than in the sign-off, and the board's driver took 2.14 ns to charge it instead of 0.30 ns. The same 1.62 pF sat on the spi_miso port net, beside the board's 10 pF.

The worst hold paths
--------------------

Hold agreed better, since both clock paths of a register pair pass the same pad. In shift at the fast corner the sign-off's worst path is u_core.u_seq.snap_wdata[17] into the scan input of u_core.u_rls.u_gain.h_q[1][6][15] at +0.065 ns. The flow before read the same path at +0.085 ns. The inflated core_clk pad spread its early and late delays (0.77 and 0.87 ns against 0.09 and 0.12), and clock reconvergence gave back only part of it. After the fix the flow's worst is u_core.u_rls.p1_wr_data[2] into the P1 memory at +0.067 ns, which the sign-off also lists at +0.067 ns. In capture at the slow corner both tools name u_core.u_sample3.rdata_q[19] into u_core.u_rls.y_q[3][19] (+0.301 sign-off, +0.309 flow after).

Differences found
-----------------

- Pad nets. A pad's pad pin reaches its bond pad and the port by abutment, without a wire. The extraction of the finishing step counted the pads' pin shapes as metal on each of the 40 pad nets, 1.62 pF on the core_clk and the spi_miso nets. The sign-off's extraction annotates no net that has no wire, so these nets carry the Liberty pin capacitance of the pad and bond pad alone. The pad's Liberty pin capacitance stands for its own metal, so the flow counted that metal twice.
- Corners. The flow read one SPEF into both corners. The sign-off scales the nominal extraction's capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and runs each corner in a session of its own.
- Resistance. With the extraction rules' own resistance the flow's wires came out lighter than the sign-off's. The wire from load_slew15380 to the spi_miso pad read 622 ohms, against 1,094 in the sign-off and 996 with the technology LEF's resistance.
- Pad Liberty. The flow read the flow platform's copy of the I/O library, the sign-off the kit's own. Their timing tables are the same (the kit's adds an analog pad, one table template and dont_use on the pads), so this changed no figure.
- Constraints. None. The constraints as each tool holds them (write_sdc in the flow, effective.sdc in the sign-off) agree line for line in every mode, but for capacitance units (pF against fF). Every clock period and uncertainty, port budget, driver, load, derate, case analysis and exception in the sign-off configuration, capture's [[timing.clock]] and [[timing.port]] entries included, is already in constraints/, so constraints/ was not changed.

The fix
-------

``make route-report`` now extracts the routed layout once (flow/route_extract.tcl) with the kit's rules and the technology LEF's resistance. It writes only the nets that have wires, and makes a slow and a fast SPEF with capacitance scaled by 1.12 and 0.88. Each mode is then timed at each corner in a session of its own (flow/route_timing.tcl), with that corner's Liberty, the kit's pad Liberty and recovery, removal and clock gating checks on, as in the sign-off. The extraction stops with FLW-0950 on any net that joins a cell and has no wire, so an unrouted net can't pass as a pad net. ``make check-own-cases`` shows it failing on the globally routed database.

.. list-table:: Worst slack in ns, release layout
   :header-rows: 1

   * - mode, corner
     - flow before, setup / hold
     - flow after, setup / hold
     - sign-off, setup / hold
     - after minus sign-off
   * - func, slow
     - +0.611 / +0.282
     - +0.536 / +0.309
     - +0.547 / +0.301
     - -0.011 / +0.008
   * - func, fast
     - +4.534 / +0.100
     - +4.098 / +0.067
     - +4.120 / +0.067
     - -0.022 / 0.000
   * - shift, slow
     - +0.064 / +0.138
     - +1.975 / +0.242
     - +1.903 / +0.210
     - +0.072 / +0.032
   * - shift, fast
     - +6.241 / +0.085
     - +7.123 / +0.067
     - +7.062 / +0.065
     - +0.061 / +0.002
   * - capture, slow
     - +0.064 / +0.282
     - +1.975 / +0.309
     - +1.903 / +0.301
     - +0.072 / +0.008
   * - capture, fast
     - +6.241 / +0.100
     - +7.123 / +0.067
     - +7.062 / +0.067
     - +0.061 / 0.000

The before figures split the old two-corner session by corner. The old report's own lines were +0.61 / +0.10 (func) and +0.06 / +0.08 and +0.06 / +0.10 (shift, capture). With the pad nets left out, per-corner scaling and one corner a session, but the rules' resistance, shift setup read +2.051 ns at the slow corner and +7.204 at the fast one, 0.15 ns above the sign-off. The technology LEF's resistance took that to 0.07 ns.

The flow stays 0.06 to 0.07 ns optimistic on the output pad paths in the test modes. The spi_miso pad stage is 0.056 ns shorter than in the sign-off, from the remaining resistance on the wire into the pad (996 against 1,094 ohms), and the spi_clk tree's leaf arrives 0.014 ns earlier. Shift hold at the slow corner is 0.032 ns optimistic for the same reason, on the clock side of llr_in_data[3] into the LLR input FIFO (2.442 against 2.473 ns at the register). Every figure is within 0.08 ns of the sign-off's.

Sign-off timing rerun
---------------------

The sign-off's timing checks, run again on commit 9c37613 (``--only timing -j 2``, 21 minutes), passed every item of parasitics, electrical, slack (51 of 51), corners, exceptions, constrained, clocks and sdc, with the verdict SIGNOFF PARTIAL for the checks it was not asked to run. Its setup and hold figures for every mode and corner equal the release run's to the last digit, so the table above compares the flow with the sign-off on one layout.

.. code-block:: text

   PASS  slack        51 of 51 items passed, 736 s
   PASS  corners      15 of 15 items passed, 737 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   figures: period_ns=8.7 setup_slack_ns=0.54721 hold_slack_ns=0.064739 timed_endpoints=56912 exceptions=26 excepted_endpoints=53640 max_delays_ns=48.7

Not checked
-----------

- The typical corner. The flow reports slow and fast only.
- The repair steps. flow/mode_repair.tcl still repairs with both corners in one session, placement estimates and the extra hold uncertainty of the repair scripts. At the clock tree it read +1.43 ns of shift setup, 0.47 ns under the sign-off, before and after the scan-out repair, so that repair had no work on these paths.
- ``make chip-gds``: no stage input changed, and make had nothing to do. The switch to the kit's pad Liberty reaches the tree step's mode repairs only when that step runs again, and their tables are the same.
- The clock report and the hand-off Liberty views still read the finishing step's SPEF, with the pad nets' extra capacitance.
- The last 0.07 ns. The flow keeps the router's own extraction. Extracting with the sign-off's extractor from the DEF was not tried.
