Speed grade 125 MHz: layouts of release 2.0
============================================

Runs: ``make g125-route-report`` (and ``make g125-chip-gds`` for the kept one) on 2026-12-25 and
26, from release 1.1's RTL (the patched copy of ``make eco-source``) synthesized at 8.00 ns, in
build/g125 with the flow variants grade125_base and grade125, 8 threads for the flow's stages.
Each run is the whole flow, synthesis to extracted timing in every mode at both corners and the
clock report, in about four minutes; attempts were judged at global route or after it.

Synthesis at 8.00 ns (``make g125-synth``, 23:43): 59,873 logic cells, 10,629 flops, 814 clock
gates, cell and macro area 2,702,380 um2 against 2,699,906 um2 for release 1.1's synthesis at
8.70 ns (+0.09%). The outline and floorplan are release 1.0's.

Run 1: release 1.0's flow unchanged (23:47)
-------------------------------------------

.. code-block:: text

   mode     corner  setup (ns)  hold (ns)
   func     slow      -0.030     +0.314
   func     fast      +3.424     +0.085
   shift    slow      +2.184     +0.204
   shift    fast      +7.179     +0.067
   capture  slow      +2.184     +0.314
   capture  fast      +7.179     +0.085

- Paths (flow/endpoint_report.tcl, func at the slow corner): every logic class of the baseline
  closed with more than 0.15 ns. Three endpoints fail, all u_snapshot's reads (-0.030 ns); the
  P memories' reads pass by 0.020 ns, and 46 read endpoints lie within 0.15 ns. The worst read
  path shows why: u_snapshot's clock pin hangs on a buf_1 leaf of its own, and its read-data
  registers behind their clock gate on another branch, the two parting three levels below the
  root. Nine buffer levels on each side are not shared, so the 5% derate takes about 0.14 ns, and
  the macro is clocked 0.27 ns after its registers at the slow corner.
- Clock report: shift and capture fail over every sink at the slow corner, 0.669 ns against
  0.6 ns. The registers span 2.051 to 2.416 ns; two lockup latches open at 2.720 ns. The latch
  mover found no net closer to their launching registers within its 400 um reach.
- Global route: 8 tracks over capacity on 8 gcell edges.

Run 2: SRAM branches and far lockup latches (00:03, kept)
---------------------------------------------------------

Fix, for the read paths and case G-1 (flow/sram_branches.tcl, flow/post_cts.tcl, settings in
flow/route_125.mk):

- Each SRAM's clock pins move to the net that feeds its read-data registers' clock gate, so
  macro and registers share the tree down to the last buffers; where that net is full (fanout 8)
  the net above it is taken. The pins stay behind the same unit clock gates.
- Buffers (sg13g2_buf_2) between that net and the macro set its advance on its read-data
  registers: 0.17 ns for u_p0 and u_p1 (the plan's advance), 0.05 ns for the 1P macros, never
  behind. Before the buffers the macros came in 0.24 to 0.65 ns ahead, more than the skew over
  every sink allows. At the tree stage: u_p0 0.192 ns, u_p1 0.125 ns, the 1P macros 0.023 to
  0.100 ns.
- A lockup latch that still opens more than 0.15 ns from its launching register may take a net
  further up the branch with room under the fanout limit, and is placed beside that net's driver.
  Six latches moved; the two latest came in from 3.19 to 2.83 and 2.60 ns (tree-stage estimates,
  from the port).

.. code-block:: text

   mode     corner  setup (ns)  hold (ns)
   func     slow      +0.045     +0.270
   func     fast      +3.065     +0.074
   shift    slow      +1.885     +0.184
   shift    fast      +7.099     +0.070
   capture  slow      +1.885     +0.270
   capture  fast      +7.099     +0.074

- Clock report: every group passes in every mode at both corners. Over every core sink, latches
  included: 0.354 ns at the slow corner (2.411 ns insertion), 0.169 ns in func and 0.181 ns in
  shift at the fast one. u_p0's group spans 0.236 ns and u_p1's 0.190 ns.
- Sign-off (``signoff run signoff/lofoten_tdfe_125.toml --only slack,electrical,clocks``, 00:07,
  on this layout): slack 51 of 51, electrical 28 of 28 and clocks 18 of 18 pass; func setup +0.062 ns at the slow
  corner (u_snapshot.rdata_q[14]), hold +0.068 ns at the fast corner (u_sample0's write data,
  capture and func) and +0.146 ns in shift at the slow corner. The flow's own extracted timing is
  17 ps more pessimistic on setup.
- Global route: 13 tracks over capacity on 12 gcell edges, none short of real tracks: 8 at
  u_snapshot's south-west corner and along the 70 um below it (x 1,570 to 1,656 um, y 1,836 to
  1,922 um), 4 at the west mouth of the channel between u_sample2 and u_sample3 (x 374 to 417 um,
  y 1,210 to 1,231 um) and one in the column gap south-west of u_p0. Detailed routing: 0
  violations.

Run 3: partial keep-outs at every SRAM corner (00:15, rejected)
---------------------------------------------------------------

Fix tried for the overflow: the partial keep-outs that release 1.0 puts at the P memories' corners
(30% density) at all nine SRAMs' corners, 60 um from each (flow/floorplan.py --corner-keepouts,
--corner-reach). Global route: 90 tracks over capacity on 58 gcell edges, 37 of them in the
channel between u_sample0 and u_sample1 (x 400 to 500 um, y 700 to 800 um), where the keep-outs
pushed the sample write logic into the channel's mouth. Stopped at global route.

Attempts on the overflow of run 2 (00:20 to 00:45)
--------------------------------------------------

Each from the floorplan on, in build folders of their own (``make BUILD=build/NAME
G125_FLOORPLAN="..." g125-global-route``), judged at global route; release 1.0's partial keep-outs
(30% density) at the corners of the memories named, reaching the distance given from each corner:

.. code-block:: text

   keep-outs at the corners of                         reach   overflow (tracks on edges)
   u_p0, u_p1 (release 1.0's, run 2)                   40 um   13 on 12
   all nine SRAMs (run 3)                              60 um   90 on 58
   u_p0, u_p1, u_snapshot                              40 um    7 on 4
   u_p0, u_p1, u_snapshot                              60 um    2 on 2
   u_p0, u_p1, u_snapshot, u_sample2, u_sample3        40 um    1 on 1
   u_p0, u_p1, u_snapshot, u_sample1..3                40 um    2 on 2
   u_p0, u_p1, u_snapshot, u_sample2, u_sample3        50 um    6 on 6

Each setting moves the last tracks rather than removing them: the sites left are the south-west
corner of u_sample1, the west edge of the sample column at u_sample0 and at the u_sample2/u_sample3
channel, the band 60 to 85 um below u_snapshot's pins and the column gap south-west of u_p0, each
one or two tracks on a gcell edge cut by a macro edge or a strap. The best setting (1 track) was
routed to the end (``make BUILD=build/k5 g125-route-report``, 00:44): func setup -0.161 ns at the
slow corner on the io_clk-to-core_clk bound from the LLR input FIFO's words into the mapper, which
the keep-outs pushed apart, and the clock report failed three groups, because two of its twelve
lockup latches shared a leaf net with registers and the latch mover left them at 2.84 ns. The
layout of run 2 is kept, and the overflow of 13 tracks on 12 edges stays a pending row with this
cause; detailed routing clears it with 0 violations.

Noticed and left: the latch mover skips a latch that shares its leaf net with other sinks; the
stitching of run 2 gave none, but another placement can.
