Sign-off: three releases, two configurations at a time
=======================================================

Run: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 287ba6b with an empty build
folder, started at 05:21 on 2026-12-26. The design files are those of release 2.0's commit 73b44b1;
the commits since changed the Makefile's sign-off arrangement, the hand-off targets and the
documents. This is the first run of the arrangement of review case G-3: releases 2.0 and 1.0 side
by side with 7 jobs each, and release 1.1 with 7 jobs as soon as either has ended.

Builds
------

All three releases were built from synthesis to their GDS in 16 minutes, and each came out byte
for byte as in its release run. The own checks ``release_database`` (release 1.0, against
runs/release-1.0.sha256), ``eco1 release_database`` (release 1.1, runs/release-1.1.sha256) and
``g125 release_database`` (release 2.0, runs/release-2.0.sha256, checked here for the first time)
passed.

Time and memory
---------------

.. code-block:: text

   05:21          make signoff starts, empty build folder
   05:37          sign-off of releases 2.0 and 1.0 start, 7 jobs each
   05:44 - 05:58  own checks of releases 1.0, 1.1 and 2.0 finish
   08:07          release 1.0's verdict (150 minutes); sign-off of release 1.1 starts, 7 jobs
   08:13          release 2.0's verdict (156 minutes)
   10:29          release 1.1's verdict (142 minutes); make signoff ends after 309 minutes

A memory log taken each minute (``free -m``) shows the peak at 07:27, with 45,560 MiB in use and
2,767 MiB available of 48,327 MiB, while both runs' DRC decks and gate-level simulations ran. The
kernel killed nothing.
Two runs side by side are therefore close to the machine's limit, and a third would not fit.

Verdicts
--------

.. code-block:: text

   release 2.0  SIGNOFF OPEN lofoten_tdfe_125 (not signed off): 26 passed; open: mutants, routing;
                not applicable: lock, frozen, rebuilt, levels, faults, record
   release 1.0  SIGNOFF OPEN lofoten_tdfe (not signed off): 26 passed; open: mutants, routing;
                not applicable: lock, frozen, rebuilt, levels, faults, record
   release 1.1  SIGNOFF OPEN lofoten_tdfe_eco1 (not signed off): 27 passed; open: mutants, routing;
                not applicable: lock, rebuilt, levels, faults, record

(lock is not applicable in a clone outside the project's workspace.) The open items are the
pending rows of each configuration: mutants at 83% (25 of 30, survivors 4, 7, 14, 24 and 26, the
same in all three) against 85%, control 85% (17 of 20); and the top-layer check, tried again here,
which still counts the 40 signal bond pads' TopMetal2 port pins as nets above Metal5 while the
layouts carry 0 um of TopMetal2 wire, a fault of the command.

Own checks (make signoff's own.log, eco_own.log and g125_own.log): every one passed on all three
releases except release 2.0's global route, 13 tracks over capacity on 12 gcell edges after 6
rounds, its pending row.

Figures
-------

Every figure that the sign-off wrote to runs/signoff.csv equals that of the run of 00:59 on
2026-12-26 (the record of release 2.0's sign-off), as the databases are the same.

.. code-block:: text

                              release 1.0      release 1.1      release 2.0
   period                     8.70 ns          8.70 ns          8.00 ns
   setup func slow            +0.539           +0.539           +0.062 (u_snapshot.rdata_q[14])
   setup shift, capture slow  +2.037           +2.037           +1.851
   hold, worst of every mode  +0.033 fast      +0.033 fast      +0.068 fast
   clock_skew_ns              0.559            0.559            0.365
   clock_latency_ns           2.347            2.347            2.448
   clock_slew_ps              74               74               99
   power (workload)           41.82 mW         41.82 mW         43.88 mW
   IR drop                    0.37%            0.37%            0.49%
   bench, gatesim             15/15, 20/20     16/16, 22/22     16/16, 22/22
   drc, lvs                   3/3, 24/24       3/3, 24/24       3/3, 24/24
   own clock report           pass             pass             0 of 88 groups failing
   hold buffers               2.54%            2.54%            2.56%
   placed utilization         56.1%            56.1%            56.1%

The record of release 2.0's sign-off gave release 2.0's gate-level runs as 20 of 20. The run of
00:59 had 22 of 22 as here, and the record is corrected.

CI beside the run
-----------------

While release 1.1's sign-off ran with 7 jobs, .ci/run ran on another clean clone of commit 287ba6b
with an empty HOME (08:16 to 08:38): it passed in 21 minutes 42 seconds.

Not checked
-----------

The bond-pad and 16 mA pad antenna rules, glitch power, the pads' own IR current, Pad.fR markers
inside the I/O cells' black boxes, and scan_en settling, as in the earlier sign-off records.
