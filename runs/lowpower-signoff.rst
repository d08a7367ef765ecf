Low-power build: sign-off of release 2.1
========================================

Release run
-----------

Run: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit bb4a253 with an empty build
folder, started 17:38 on 2026-12-26. It built every release in about 22 minutes (release 1.0 to its
GDS, release 1.1's ECO on it, release 2.0 and release 2.1), ran the sign-off command on releases 2.1
and 1.0 side by side with 7 jobs each from 18:00 (release 1.0 ended at 20:08, release 2.1 at 20:30),
then release 1.1's and release 2.1's two power windows from 20:08, and the own checks of every
release. Release 2.1's synthesis netlist, routed database, DEF, netlist and chip GDS were written to
runs/release-2.1.sha256 from this run; a build of the same layout from commit 55a7574 in the working
tree (finished 18:00) gave the same five files byte for byte.

.. code-block:: text

   PASS design 14 of 14    PASS size 2 of 2         PASS structure 7 of 7     PASS placement 3 of 3
   PASS antenna 1 of 1     PASS equiv 6 of 6        PASS crossings 11 of 11   PASS coverage 3 of 3
   PASS grid 11 of 11      PASS bench 16 of 16      PASS lvs 24 of 24         PASS parasitics 3 of 3
   PASS electrical 28/28   PASS slack 51 of 51      PASS corners 15 of 15     PASS macros 11 of 11
   PASS rtl 7 of 7         PASS power 5 of 5        PASS exceptions 3 of 3    PASS constrained 26 of 26
   PASS clocks 18 of 18    PASS sdc 31 of 31        PASS ir 2 of 2            PASS drc 3 of 3
   PASS gatesim 22 of 22   PASS goals 3 of 3
   OPEN routing 4 of 5     top_layer: 40 nets above Metal5 (the tool row, tried again here)
   OPEN mutants 1 of 2     all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN lofoten_tdfe_125lp (not signed off): 26 passed; open: mutants, routing

Figures of release 2.1 in this run: power 38.381 mW over the workload run (clock tree 9.338 mW,
registers 18.947, logic 6.719, macros 3.275, pads 0.102, leakage 0.063), against the goal of 39.5 mW;
52.770 mW in the block window and 3.022 mW in the idle window (the two ``--only power`` runs), a
packet mean of 11.230 mW, 30.8% below release 2.0's 16.224 mW; setup +0.038 ns (func), +2.376 ns
(shift and capture) at the slow corner, hold +0.059 ns at worst (shift, fast corner); clock_skew_ns
0.549, clock latency 2.439 ns, clock-pin slew 128 ps at the typical corner; IR drop 0.397% on VDD
(4.76 mV) and 0.302% on VSS; DRC 0 markers and LVS 24 of 24 with the 61,912 decap cells; 0 router
violations, 4,518,668 um of wire; gate-level runs 22 of 22 (eleven bench runs on the synthesis and the
routed netlists); coverage 98.1% of lines and 97.6% of branches; bench_symbol_cycles 1,007; die
6,185,169 um2. The same layout as candidate 2 below (its DEF has the same SHA-256, bbea80c286bed90c),
so the figures of candidate 2 stand unchanged.

The other verdicts of the run: release 1.0 SIGNOFF OPEN (26 passed; open: mutants, routing) and
release 1.1 SIGNOFF OPEN (27 passed; open: mutants, routing), each on its two pending rows, with
every own check of both passing; releases 1.0, 1.1 and 2.0 rebuilt byte for byte against their
release hashes. Release 1.1's run ended at 22:13 and the make target at 22:13:38, 276 minutes after
the start, failing on the verdicts as every release run has; memory peaked at 40,357 of 48,327 MiB
in 30-second samples (19:35), with releases 2.1 and 1.0 side by side. The lock check was not
applicable in the clone, which has no lock folder beside it; CI compares the lock.

Own checks of release 2.1 in this run: utilization (56.0% of the core less macros), TopMetal2 spacing,
signal layers, scan chains, scan shift, the clock report (88 groups in 3 modes at 2 corners, 0
failed), hold buffers (2,230 cells, 2.48%), the same pins as release 1.0's, the four-state reset run,
the RLS recursion, the power windows, the idle gates and the packet mean passed; the global route
failed with 5 tracks over capacity on 5 gcell edges (pending, after the three attempts in the record
of release 2.1's layouts).

Three layouts of release 2.1 went through the sign-off command earlier on 2026-12-26, each from an
export of its commit with the build copied beside it, with ``--out`` folders of their own. None of
these is a clean-checkout ``make signoff``.

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - run
     - checks
     - result
   * - attempt 1: release 2.0's RTL and gating, tree at 0.3 ns, decaps (commit 623b784)
     - 12:47, ``--only power,drc,lvs,slack,clocks,electrical,routing,antenna,ir``
     - 9 checks
     - power 39.579 mW (clock 9.085, leakage 0.063); setup +0.102 ns, hold +0.040 ns; DRC 3 of 3 and LVS 24 of 24 with 62,101 decap cells; IR 0.357%; clocks failed: clock-pin slew 183.7 ps at the typical corner, 2,518 of 10,639 pins over 150 ps; routing failed only on the top-layer tool row
   * - candidate 1: RTL patch, gating by duty, tree at 0.2 ns, branch balance (commit ebaf126)
     - 14:06, whole run, and the two windows
     - 18 checks before the run was stopped at 15:08 by mistake (a kill meant for another run)
     - design, size, structure, crossings, antenna, equiv, placement, grid, bench 16 of 16, coverage, parasitics, electrical, slack 51 of 51, corners, exceptions, constrained and sdc passed; clocks failed on one lockup latch, 174.06 ps at the typical corner (u_scan_lockup_1_2, on a long io_clk net). Windows: block 52.736 mW, idle 3.021 mW
   * - candidate 2: a buffer ahead of slow latch clocks (commit bf5be07)
     - 15:08, ``--only clocks,slack,electrical,power,ir``, and the two windows; 15:26, ``--only design,bench,coverage,mutants``
     - clocks 18 of 18, slack 51 of 51, electrical 28 of 28, power 5 of 5, IR 2 of 2; design, bench 16 of 16 and coverage passed, mutants failed (25 of 30)
     - power 38.381 mW over the workload (release 2.0: 43.878 mW), 52.770 mW in the block window and 3.022 mW idle, a packet mean of 11.230 mW (30.8% below release 2.0); setup +0.038 ns (func, slow corner), hold +0.060 ns (fast corner), clock_skew_ns 0.549, clock-pin slew 128 ps at the typical corner, IR drop 0.40% (4.8 mV); bench_symbol_cycles 1,007

The whole run of candidate 2, started at 14:56 beside candidate 1's, lost its window runs and its
corner timing when the disk filled at about 15:00; it was stopped and started again with the checks
above.

Power
-----

.. list-table::
   :header-rows: 1

   * - mW
     - release 2.0
     - candidate 1
     - candidate 2
   * - whole workload run
     - 43.878
     - not reached
     - 38.381 (12.5% less)
   * - block window
     - 58.611
     - 52.736
     - 52.770
   * - idle window
     - 7.848
     - 3.021
     - 3.022
   * - packet mean (0.165 block + 0.835 idle)
     - 16.224
     - 11.223 (30.8% less)
     - 11.230 (30.8% less)
   * - clock power, block / idle
     - 16.542 / 3.772
     - 11.923 / 1.683
     - 11.934 / 1.684
   * - registers, block / idle
     - 25.766 / 3.938
     - 24.503 / 1.162
     - 24.507 / 1.162
   * - leakage
     - 0.019
     - 0.063
     - 0.063

Over the whole run candidate 2's 38.381 mW split into 9.338 mW of clock tree (release 2.0: 13.306), 18.947 mW of registers (20.505), 6.675 mW of logic (6.680) and 3.275 mW of macros (3.281), by ``make lp-power-report``. By unit, block and idle windows before and after (mW):

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.0 block / idle
     - candidate 2 block / idle
   * - u_rls
     - 39.86 / 0.10
     - 36.31 / 0.10
   * - u_tapsel
     - 3.32 / 0.06
     - 2.85 / 0.05
   * - u_p0 and u_p1 with their SRAMs
     - 7.24 / 0.00
     - 7.08 / 0.00
   * - u_seq
     - 1.40 / 1.41
     - 1.04 / 0.07
   * - u_sic
     - 1.10 / 1.19
     - 0.94 / 0.03
   * - u_llr_out_fifo
     - 1.03 / 1.23
     - 0.88 / 0.09
   * - u_regs
     - 1.18 / 1.12
     - 0.10 / 0.10
   * - u_sample_load
     - 0.03 / 0.56
     - 0.03 / 0.50

The loader keeps its gate open in IDLE (0.50 mW idle): its read path picks up the FIFO's head before the FIFO shows data, so a shut gate could not be shown to keep its registers, and it was left as it is.

The idle window fell by 61% with the four idle gates: the sequencer, combiner, register file and output
FIFO stop, and with them the tree below their gates. The block window fell by 10%, nearly all of it in
the clock tree. Leakage tripled with the 61,912 decap cells (0.044 mW of it, as case P-5 expected).

Own checks on candidate 2
-------------------------

``make lp-own-checks`` on the layout of candidate 2 (15:09 to 15:25): utilization, TopMetal2 spacing,
signal layers, scan chains (8 chains of 1,321 to 1,330 registers, 11 lockup latches), scan shift,
the clock report (88 groups in every mode at both corners, 0.554 ns over every core sink, io_clk
capture 1.399 ns), hold buffers (2.48%, 2,230 cells), the same pins as release 1.0's, the four-state reset run, the
RLS recursion (24 cycles), the power windows and the idle gates passed; the global route failed with
5 tracks over capacity on 5 edges (this record gave 15 on 15 before, which was the 14:04 layout's
figure, by a slip in copying). ``make lp-check-own-cases`` and ``make lp-check-idle-gates-case``
failed on every bad input as they must. SRAM advance at the slow corner (``make lp-sram-advance``): 0.03
to 0.43 ns, every macro ahead of its registers, 0.009 to 0.19 ns at the fast corner. ``make lp-handoff``
(15:27) wrote every view and read each back.

Mutants
-------

Release 2.1's RTL draws another set of 30 mutants than release 2.0's, and the bench caught 25 (83%),
against 85%. Three survivors are release 2.0's (4, 15, 25 here), and two are new: 7 sets
win_energy_en in reset, and 12 inverts rst_ctl in u_cg_sic's enable, which changes only when the
combiner's clock runs. Neither shows at a pin. The row stays open in signoff/pending.

Not run on candidate 2
----------------------

gatesim, rtl, size, equiv, structure, crossings, placement, grid, routing, drc, lvs, macros and goals were not run on candidate 2 in its own runs (candidate 1 passed size, equiv, structure, crossings, placement and grid on the same RTL and flow); the release run above ran them all on the same layout.
