Low-power build: baseline of release 2.0
========================================

Release 2.1 is a low-power build of release 2.0's function, so we first measured where release 2.0's
43.88 mW go. Every figure here is the sign-off's own power check on release 2.0's routed database,
the clean-checkout build of commit 287ba6b (byte for byte release 2.0), with the workload run's
activity at 8.00 ns. The whole run is that of the release run of 05:21 on 2026-12-26. The two
windows are runs of their own on 2026-12-26, started at 11:50 and finished at 12:51 and 12:54:

    signoff run signoff/lofoten_tdfe_125_block.toml --only power -j 2 --out build/signoff/g125_block
    signoff run signoff/lofoten_tdfe_125_idle.toml --only power -j 2 --out build/signoff/g125_idle

Windows
-------

The bench is locked, so the window edges come from a probe bound into it
(scripts/power_window_probe.sv), in the workload run at 8.00 ns of release 1.1's RTL (11:45):

- block window: 22,203.1 ns (the io_clk edge that takes the frame's first byte) to 16,894,883.1 ns
  (the first io_clk edge that sees irq high for DONE), 16.873 ms;
- idle window: from DONE to 22,609,513.1 ns (the last rise of spi_cs_n of the SPI read-out of 616
  memory words), 5.715 ms.

``make lp-check-power-windows`` runs the probe again on release 2.1's RTL and fails unless the
window configurations carry these times.

Power by group
--------------

``make g125-power-report`` (scripts/power_report.py) splits the sign-off's instance table. Its
groups equal the sign-off's clock, sequential, combinational and macro figures in every run. The
packet mean is 0.165 of the block window and 0.835 of the idle window.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - whole run
     - block
     - idle
     - packet mean
   * - clock tree buffers
     - 12.035
     - 14.898
     - 3.606
     - 5.469
   * - clock gates (810 of synthesis, 4 of the RTL) and muxes
     - 1.271
     - 1.644
     - 0.167
     - 0.410
   * - registers (10,629 flops, 10 latches)
     - 20.505
     - 25.766
     - 3.938
     - 7.540
   * - logic
     - 6.680
     - 8.939
     - 0.031
     - 1.501
   * - macros
     - 3.281
     - 7.258
     - 0.002
     - 1.199
   * - pads
     - 0.106
     - 0.105
     - 0.105
     - 0.105
   * - total
     - 43.878
     - 58.611
     - 7.848
     - 16.224
   * - leakage (in the rows above)
     - 0.019
     - 0.019
     - 0.019
     - 0.019

The windows' energies add up to 4% more than the whole run's (1,034 against 992 uJ), nearly all of it
in the macros' figure: 122 uJ in the block window against 74 uJ over the whole run. We take each
figure as the sign-off gives it, and compare releases only run against run of the same kind.

Power by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - whole run
     - block
     - idle
     - packet mean
   * - u_rls
     - 30.12
     - 39.86
     - 0.10
     - 6.66
   * - u_tapsel
     - 2.51
     - 3.32
     - 0.06
     - 0.60
   * - u_p0, u_p1 (with their SRAMs)
     - 3.37
     - 7.24
     - 0.00
     - 1.20
   * - u_seq
     - 1.39
     - 1.40
     - 1.41
     - 1.41
   * - u_sic
     - 1.10
     - 1.10
     - 1.19
     - 1.17
   * - u_llr_out_fifo
     - 1.05
     - 1.03
     - 1.23
     - 1.20
   * - u_regs
     - 1.15
     - 1.18
     - 1.12
     - 1.13
   * - u_sample_load
     - 0.16
     - 0.03
     - 0.56
     - 0.47

Logic is charged to the units whose registers it feeds, and the clock tree to the units of the sinks
below it.

Gates, multiplexers and duty
----------------------------

- u_rls: 5,183 flops behind synthesis gates (enable duty 0.031 bit-weighted in the block window, 0.000
  idle), 121 recirculating multiplexers and 2,628 flops without enable behind u_cg_rls alone. The
  unit gates u_cg_rls and u_cg_tapsel are open 98.1% of the block window and closed while idle.
- u_tapsel: 496 behind synthesis gates, 143 multiplexers, 119 free.
- On the core_clk root with no gate: u_seq 71 multiplexers and 50 free, u_sic 26 and 96, u_regs 104
  and 24, the output FIFO's storage 148 and 20. u_cg_load is open through the whole idle window,
  since the sequencer opens it in IDLE.
- scripts/enable_duty.py gave each register group's enable duty in both windows (a word-level
  netlist of release 1.1's RTL in the workload run, 8 minutes): 88 groups of 497 bits have enables
  narrower than 16 bits, at a bit-weighted duty of 0.075 in the block window and 0.031 idle.

What it decided
---------------

- Idle: the idle window is 7.85 mW, of which u_seq, u_sic, the output FIFO's core side, u_regs and the
  loader take 5.5 mW, with the clock tree above them. They get gates of their own that shut while the
  sequencer is idle (the RTL patch of release 2.1).
- Block: the clock tree of 16x buffers is 14.9 mW in the block and the largest lever there; the narrow
  enables are mostly below 10% duty, so they get gates where the break-even allows.
- The SRAMs draw nothing while idle, so their clock pins keep release 2.0's branches.
