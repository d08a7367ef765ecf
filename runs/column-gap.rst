Floorplan: the channel beside the P memories
============================================

Runs: the routing flow to global route (``make global-route``) on the RTL of commit 007ba4d, 6 threads, with the floorplan varied between runs. Nothing else changed, and the flow repeats exactly for the same inputs.

In the routing trials global route ended with edges over capacity but no edge short of tracks, and detailed routing then cleared every violation. The congestion report put about half of the over-full edges in one place: the 60 um gap between the sample column and u_p1 (x 830 to 890 um, y 500 to 800 um), where the read buses of u_sample0 and u_sample1 leave their shared channel and turn east past the corner of u_p1, whose pins face the same rows. The gap was too wide to be kept for wires (soft channels were only made up to 50 um), so the placer filled it with logic.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks on edges)
     - tightest gcell
     - func slack after the tree
   * - r1
     - floorplan of commit 73ad9b3
     - 195 on 168
     - 106%, at the sample column's mouth and under u_p1
     - +0.49 ns
   * - r2
     - column gap 120 um, soft blockage where the column faces the P memories
     - 124 on 100
     - 109%
     - +0.53 ns
   * - r3
     - r2 and a 30 um keep-out on the P memories' pin edges
     - 150 on 134
     - 110%, a new spot at the west strip
     - +0.48 ns
   * - r4
     - r3 and a 100 um west FIFO strip
     - 320 on 214
     - 108%, 86 edges at u_p1's corner
     - +0.50 ns

We kept r2 (commit 00bc723). The pin-edge keep-out moved the crowding rather than removing it, and the wider west strip pushed the P memories east into the lanes' own wiring. With the later tree and scan changes the same floorplan gave 85 tracks on 78 edges (the release configuration, run r7 of the record on the test-mode clock trees), again with 0 violations after detailed routing. Global route is not yet free of overflow; the remaining spots lie at the corners of u_p1 and u_p0.
