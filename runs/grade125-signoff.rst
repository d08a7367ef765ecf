Sign-off: release 2.0 beside releases 1.0 and 1.1
==================================================

Run: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 73b44b1 with an empty build
folder, started at 00:59 on 2026-12-26. It built release 1.0 to its GDS, the ECO stage on it
(release 1.1), and release 2.0 from the patched copy at 8.00 ns to its own GDS, then started the
three sign-off configurations side by side at 01:15 with 5 jobs each, and ran the own checks of all
three while they went.

Builds
------

- Release 1.0's database, netlists and chip GDS came out byte for byte as in its release run
  (``check-release-database`` against runs/release-1.0.sha256).
- Release 1.1's came out byte for byte as in its run of 19:47 on commit c0b9d44
  (``eco-check-release-database`` against runs/release-1.1.sha256, first run here).
- Release 2.0's routed DEF, netlist and chip GDS are byte for byte those of the kept layout of
  00:03 in the working tree (run 2 of the record on the grade's layouts); their hashes are now
  runs/release-2.0.sha256, which ``g125-check-release-database`` checks from the next run on.

Release 1.1's sign-off was killed
---------------------------------

At 02:33 the kernel ran out of memory and killed release 1.1's sign-off process (11 GB resident),
after its design, size, structure, placement, antenna, crossings, frozen, bench, parasitics,
electrical, slack, corners, coverage, exceptions, constrained, clocks and sdc checks had passed.
Each sign-off run holds about 10 GB in its own process besides its jobs' DRC, LVS and simulation
tools, and three side by side need more than the machine's 48 GB. Release 1.1 therefore has no
verdict from this run; its own checks all passed, and its database is byte for byte that of its
sign-off run of 19:47, whose verdict (SIGNOFF OPEN, open only on the mutants and the top-layer
tool row) stands. make signoff now runs releases 2.0 and 1.0 side by side with 7 jobs each and
starts release 1.1 as soon as either has ended (review case G-3); that arrangement first ran at 05:21 (the record of the three releases' sign-off).

Verdicts
--------

.. code-block:: text

   release 2.0  SIGNOFF OPEN lofoten_tdfe_125 (not signed off): 26 passed; open: mutants, routing;
                not applicable: lock, frozen, rebuilt, levels, faults, record
   release 1.0  SIGNOFF OPEN lofoten_tdfe (not signed off): 26 passed; open: mutants, routing;
                not applicable: lock, frozen, rebuilt, levels, faults, record
   release 1.1  killed at 02:33 (exit 137), no verdict

(lock is not applicable in a clone outside the project's workspace.) Both open items are the
pending rows: mutants 83% (25 of 30, survivors 4, 7, 14, 24 and 26, the same in both) against
85%, control 85% (17 of 20); and the top-layer check, which counts the 40 signal bond pads'
TopMetal2 port pins (0 um of TopMetal2 wire), a fault of the command.

Own checks (make signoff's g125_own.log, own.log, eco_own.log): every one passed on all three
releases but release 2.0's global route, 13 tracks over capacity on 12 gcell edges (pending row).

Release 2.0's figures
---------------------

.. code-block:: text

   setup func slow +0.062 ns (u_snapshot.rdata_q[14]), typ +2.637, fast +3.046
   setup shift and capture slow +1.851 ns (llr_out_data[5] against the tester)
   hold  every mode, fast +0.068 ns (u_sample0's write data); slow +0.146 (shift)
   clock_skew_ns 0.365, clock_latency_ns 2.448, clock_slew_ps 99, port_skew_ns 0.211
   power 43.9 mW in the workload at 8.00 ns (clock tree 13.3, macros 3.3, leakage 0.02)
   IR drop 0.49% on VDD (5.87 mV), 0.44% on VSS (5.26 mV)
   drc 3 of 3, lvs 24 of 24, equiv 6 of 6, rtl 7 of 7 (479 of 33,376 points by random cycles),
   gatesim 22 of 22, bench 16 of 16 (1,007 cycles a symbol), coverage passes
   placed cells 76,234, cell area 1,327,313 um2, logic cells 59,873
   own checks: utilization 56.1% placed (51.9% scan netlist), hold buffers 2.56%, clock report
   0 of 88 groups failing, scan shift through 8 chains and 10 latches, same pins as release 1.0,
   RLS recursion 24 cycles, four-state pass, global route 13 tracks (fail, pending)

Release 1.0's figures are its own of earlier runs: setup +0.539 ns, hold +0.033 ns, clock skew
0.559 ns, IR 0.37%, power 41.82 mW.

Hold gained by the advance (case G-2)
-------------------------------------

``flow/sram_advance_report.tcl`` on release 1.1's database and on release 2.0's, func, each corner
with its parasitics (01:04, the working tree of commit 65c0a4e): the P memories' advance on their read-data registers, and the worst
hold at their inputs.

.. code-block:: text

                 advance slow (ns)   advance fast (ns)   input hold fast (ns)
                 1.1      2.0        1.1      2.0        1.1      2.0
   u_p0          0.051    0.222      0.027    0.108      0.108    0.076
   u_p1          0.047    0.130      0.013    0.060      0.033    0.176

The advance gained 0.171 and 0.083 ns at the slow corner and 0.081 and 0.047 ns at the fast one,
0.47 and 0.57 of the slow gain (the plan's 0.43 came from the ratio of insertions). u_p1's input
hold at the fast corner went from +0.033 to +0.176 ns. u_p0's fell from +0.108 to +0.076 ns
although its advance grew: its inputs come from a new placement whose hold repair stopped at its
margin. The worst hold of release 2.0 is no longer at a P memory but at u_sample0's write data
(+0.068 ns). Hold buffers take 2.56% of the cell area, against 2.54% in release 1.0.

Not checked here: the bond-pad and 16 mA pad antenna rules, glitch power, the pads' own IR
current, Pad.fR markers inside the I/O cells' black boxes (684 not counted by the DRC), and
scan_en settling.

