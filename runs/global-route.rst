Global route: overflow at the P memories' corners
=================================================

Runs: the routing flow on the frozen RTL (007ba4d), ``make global-route ROUTE_CORES=4`` and, for the kept configuration, ``make route-report ROUTE_CORES=4`` and ``signoff run signoff/lofoten_tdfe.toml --only timing -j 4``, on 2026-12-25 between 12:09 and 12:54. Each run added one change to the one before, unless the table says otherwise. The release run (08:44, commit f14cba6, recorded in the release sign-off record) is the reference, and r4, the kept configuration, is commit e43b8a3. The diagnostic routes named below ran the flow's global route settings on a copy of the release database in a separate session.

The release layout's global route ended 85 tracks over the adjusted capacity on 78 gcell edges, with no edge short of real tracks, and detailed routing cleared it. Global route then stops its rounds, so the overflow is left for detailed routing to resolve. Of the 85 tracks, 61 were on Metal2, 20 on Metal4 and 4 on Metal3, almost all on vertical edges.

Cause
-----

Most of the overflow came from the power grid, not from the memories' pins. The core straps on TopMetal1 (4 um wide, 75.6 um pitch, a VDD and a VSS strap per pitch) were joined to the Metal1 rails by a via stack as wide as the strap at every rail crossing. The stack's landing pads on Metal2 to Metal5 close the vertical tracks in two 4 um columns per pitch. The router's resource table shows it:

.. code-block:: text

   layer    with the grid   without the grid's shapes
   Metal2   303,945         340,818
   Metal4   740,401         820,064

In the congestion report the edges over capacity had a capacity of 7 or 8 instead of 17 wherever a strap pair passes. One pair runs 15 um east of the P memories' east edges (x 1,652 to 1,664 um), where wires between the RLS logic under u_p1 (or above u_p0) and the centre turn round the corners, and the core ring with the first strap pair narrows the west strip beside the sample column. Two diagnostic routes on a copy of the release database confirmed this. With every supply shape removed, 5 tracks remained over. With only the grid's vias below TopMetal1 removed, 15 remained, at the P memories' corners and in the column gap.

The rest is placement around the corners. The P memories block Metal1 to Metal3 and three quarters of Metal4, so wires from the logic in the south strip under u_p1 to the lanes and the gain unit go round u_p1's corners. The routability-driven placer aimed at 1.0 of capacity before the clock tree and the repair buffers, which later took the busiest edges up to a tenth over. The soft channel in the column gap covered only the height that u_p1 shares with u_sample0, so cells gathered at its top end, beside u_p1's pin-edge corner.

Fix
---

- The rail connection uses at most two columns of cuts (``add_pdn_connect -max_columns 2``), so each stack blocks about 1 um instead of 4. The straps keep their width.
- Partial keep-outs allow 30% cell density within 40 um of each P memory corner.
- The column channel runs the whole height of u_p1 and its halo.
- The routability-driven placer aims at 0.9 of routing capacity (``-routability_target_rc_metric 0.9``).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks on edges)
     - DRC
     - func setup (ns)
     - hold func / shift / capture (ns)
     - cell area (um2)
   * - release, 08:44
     - none
     - 85 on 78
     - 0
     - +0.547 sign-off, +0.61 flow
     - +0.067 / +0.065 / +0.067 sign-off, +0.10 / +0.08 / +0.10 flow
     - 1,325,230
   * - r1, 12:13
     - two cut columns at the rails
     - 36 on 31
     - not routed
     - +0.61 at global route
     -
     - 1,324,308
   * - r2, 12:18
     - r1 and corner keep-outs
     - 20 on 18
     - not routed
     - +0.46 at global route
     -
     - 1,327,246
   * - r3, 12:23
     - r2 and placer aim 0.9
     - 12 on 12
     - not routed
     - +0.54 at global route
     -
     - 1,328,879
   * - r4, 12:27 (kept)
     - r3 and the full-height column channel
     - 9 on 8
     - 0
     - +0.593 sign-off, +0.67 flow
     - +0.010 / +0.010 / +0.010 sign-off, +0.04 / +0.04 / +0.04 flow
     - 1,326,308

Shift and capture setup improved from +0.06 to +0.24 ns in the flow's report, and sign-off timing passed all 8 of its checks (setup +0.593 ns, hold +0.010 ns, both at their worst over modes and corners). The own checks for utilization, TopMetal2 spacing, signal layers and scan shift passed on r4.

The congestion before and after, drawn by ``make congestion-picture`` (over-full gcells in red, TopMetal1 straps in blue, soft and partial keep-outs shaded):

.. image:: global-route-before.png
.. image:: global-route-after.png
.. image:: global-route-release.png

The first picture is drawn from the 08:44 release run's global route, the second from r4, and the third from release 1.0 (13:46, commit 4ea7004), which joins these changes with the lockup-latch clocking of the clock-skew record and leaves 11 tracks on 10 edges, 9 gcells in all.

Tried and not kept
------------------

These ran from r4's configuration with the one change named, each in a copy of the worktree.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - outcome
   * - r5, 12:30
     - one cut column at the rails
     - 8 on 7
     - Metal2 capacity unchanged (331,093 against 331,095), so not worth the extra via resistance
   * - r6, 12:36
     - a 20 um soft channel along each P memory's east side
     - 11 on 9
     - no gain, the same corners stay over
   * - r7, 12:46
     - corner keep-outs kept off the pin edge
     - 8 on 8
     - flow hold +0.08 ns, but func setup -0.42 ns on u_regs paths behind three hold delay cells from the test-mode repair
   * - r8, 12:54
     - no corner keep-outs
     - 9 on 9
     - shift and capture setup -0.98 ns on spi_miso in the flow's report

A Metal2 adjustment of 0.6 instead of 0.65 left 15 tracks over on r1's database. It was not adopted, because it moves the yardstick rather than the wires, and the adjustment was chosen for detailed routing time.

What remains
------------

Global route is not free of overflow: 9 tracks on 8 edges remain, none short of real tracks, and detailed routing ended with 0 violations. The gcell at (1,634.4, 547.2) um, which straddles u_p1's east edge below its corner and has only 8 tracks, is over in every run. The others are single tracks at u_p1's east corners, at the sample channel's west mouth and on strap columns in the centre. The router ends its rounds once no edge is short of tracks, so it does not spread these last wires further.

Hold is worse than in the release run. The worst hold endpoints in every mode are u_p1's B_DIN[1] to B_DIN[7], whose registers sit about 600 um away in the centre. The repair after the clock tree holds them 0.25 ns above zero on estimated wires, and sign-off found +0.010 ns on r4 against +0.067 ns on the release run. In r7 and r8 the same pins read +0.06 to +0.08 ns in the flow's report. Each change to the floorplan places the design anew, and in r7 and r8 the test-mode and port paths moved by up to 1 ns. The timing of any one run therefore says little about a single change, and the SRAM input hold needs the repair after the clock tree to allow for it.

Not checked: the kit's DRC and LVS and sign-off's grid, power and IR checks on the new rail connection (the connection keeps two cuts at every crossing, so a drop near the release run's 0.25% is expected), antennas in sign-off, and the chip GDS with fill.

Release 1.0
-----------

In release 1.0 (13:46, commit 4ea7004, record "Sign-off: release 1.0") these changes run with the lockup latches clocked from higher up their branches and the flow's own thread count of six. Global route left 11 tracks on 10 edges, none short of tracks, and detailed routing 0 violations. The sign-off then passed DRC, LVS, grid, antenna and IR on the new rail connection, with a static drop of 0.37% (4.4 mV) against 0.25% before, and hold of +0.033 ns at the fast corner in every mode, again at u_p1's B_DIN pins.
