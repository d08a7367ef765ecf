Speed grade 125 MHz: baseline on release 1.1's database
=========================================================

Run: flow/endpoint_report.tcl on release 1.1's routed database and its extracted parasitics at each
corner (the clean-clone build of commit c0b9d44 that release 1.1's sign-off run of 19:47 made), with
release 2.0's functional constraints (constraints/func_125.sdc: core_clk 8.00 ns, setup
uncertainty 0.240 ns) and shift and capture as they are, one session per mode and corner, on
2026-12-25 at 23:45; the endpoints sorted by scripts/endpoint_classes.py. ``make grade-baseline``
repeats it on the build's own release 1.1 database. Nothing else changed: the same cells, tree and
wires as release 1.1.

Result
------

Only the functional mode at the slow corner fails, on 23 endpoints: WNS -0.190 ns, TNS -1.833 ns.
Hold does not depend on the period and is release 1.1's in every mode (+0.033 ns at the fast
corner). Shift and capture keep their 40 ns clock and pass (+2.049 ns setup at the slow corner).

.. code-block:: text

   mode     corner  setup WNS (ns)  hold WNS (ns)  failing endpoints
   func     slow         -0.190         +0.255          23
   func     fast         +3.530         +0.033           0
   shift    slow         +2.049         +0.243           0
   shift    fast         +7.138         +0.033           0
   capture  slow         +2.049         +0.255           0
   capture  fast         +7.138         +0.033           0

Failing endpoints by class, func at the slow corner; near counts the endpoints that pass by less
than 0.3 ns:

.. code-block:: text

   class                        failing  WNS (ns)  TNS (ns)  near  worst endpoint (start)
   RLS sums and control               3    -0.190    -0.486     8  u_rls.z_sum_i[29] (u_rls.z_part_i[0][1])
   RLS lanes                          7    -0.174    -0.431    51  g_lane[1].u_lane.acc_i[27] (u_gain.lane_distance[1])
   resets                             7    -0.156    -0.568    14  u_sample_load.sample_wdata[3] (u_reset_ctrl.rst_ctl)
   SRAM read, 1P                      3    -0.110    -0.271   107  u_snapshot.rdata_q[12] (u_snapshot.u_sram/A_DOUT[12])
   SIC equalizer                      1    -0.060    -0.060     6  u_sic.product[31] (u_sic.combine_run)
   reciprocal and gain                2    -0.012    -0.017    15  u_gain.h_sum_q[22] (u_gain.step_q[0])
   SRAM read, 2P (u_p0, u_p1)         0    +0.002     0.000    61  u_p1.rdata_q[0] (u_p1.u_sram/A_DOUT[0])
   register file                      0    +0.204     0.000     2  u_regs.spi_ack_data[3] (u_spi.hold_addr[6])
   tap selector                       0    +0.287     0.000     1  u_tapsel.product1[23] (u_tapsel.factor_b1[1])
   ports                              0    (no endpoint within 0.3 ns)

Reading
-------

- The plan put the P memories' reads worst, at about -0.14 ns (release 1.0's worst sign-off path,
  +0.539 ns at 8.70 ns, less the 0.70 ns period and plus 0.021 ns of uncertainty). On this database
  they pass by 2 ps, and 61 of their endpoints lie within 0.3 ns; they are the largest group that
  the period reaches after the 1P reads. The 1P read that fails is u_snapshot's: its clock pin and
  its read-data registers part four levels above the leaves, and the macro is clocked after its
  registers.
- Every other failing class is logic that synthesis and repair sized for 8.70 ns: the lanes'
  accumulators and the recursion's sums, reset fan-out from the reset control and the core reset
  synchronizer, one SIC product bit and two gain-unit bits. None is inside the RLS recursion's
  stages in a way that asks for a stage more; each misses by less than a fifth of a buffer chain.
  A synthesis at 8.00 ns and the flow's repair are expected to close them, so the first attempt
  changes no RTL.
- The ports and the tap selector do not come near; the register file's SPI crossing keeps 0.2 ns.

What this decided: the first layout of release 2.0 is release 1.1's RTL synthesized at 8.00 ns
through release 1.0's flow unchanged, and the layout work goes to the SRAM reads (the clock tree of
case G-1) and to whatever the tree and global route then show. The record of the layout attempts
follows.
