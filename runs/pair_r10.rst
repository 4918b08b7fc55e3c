.. ===========================================================================
.. pair_r10.rst    Test top on the views of slice run R10
.. ===========================================================================

=======================================
Test top on the views of slice run R10
=======================================

1 Purpose
=========

The test top ``cdeq_pair`` had been signed off only on the views of slice run
R04. This record covers its flow and sign-off on the views of run R10, the
signed-off slice, with ``make pair-gds pair-picture SLICE_DIR=build/r10`` on
6 threads and ``signoff run signoff/cdeq_pair.toml --record``.

2 Grid faults
=============

A first run on the views of R09 failed the routing and grid checks::

   fail shorts: 1 shorts: VDD to VSS on M9 at 16.740 108.000 um
   fail connected/VSS: 36 pins and shapes are cut off

Since run R07 the slice's M9 supply pins alternate every 5.4 um, so the
groups of three pair straps, 3.0 um apart, that suited the 10.8 um spacing of
earlier slices overlapped the other net's group. Each slice pin now gets one
2.0 um strap. The layout picture then showed the pair's M8 straps over
``u_south`` only. The slice is now 99.36 um tall, not a whole number of the
10.8 um M8 period, so straps in the ring's phase ran into the M8 straps of
``u_north`` and were dropped there. Each slice now gets M8 straps of its own
in its gaps.

3 Static drop
=============

The bump map of the plan put each net's rows 48.6 um apart, the VSS rows
through the slice centres and the VDD rows 24.3 um from them. Sign-off
applies each slice's power at one node near its centre, and read the drops
below. A map with both nets' rows 12.15 um either side of each centre was
worse. The map now used alternates VDD and VSS pads along every row, with
rows through both slice centres.

==============================================  =========  =========
Bump map                                        VDD        VSS
==============================================  =========  =========
Rows of one net 48.6 um apart, 16 um pads       1.28%      0.50%
Rows 12.15 um either side of each centre        1.32%      1.17%
Both nets in every row, rows 24.3 um apart      0.37%      0.52%
==============================================  =========  =========

4 Sign-off
==========

The full run on the first bump map ended ``SIGNOFF OPEN`` with 25 checks
passed, DRC among them, and the drop on VDD open. On the final map the full
run ended::

   SIGNOFF OPEN cdeq_pair (not signed off): 26 passed; open: parasitics, slack

The last row of the table above comes from that run (the trial of the map
with 2.5 um between the source points read 0.40% on VDD). Two further DRC runs with ``--seed 2`` and
``--seed 3`` drew other windows and passed too, so 3 draws of 97 of the
die's 484 windows were checked. The two items that stay open are faults of
the sign-off command at a level whose registers all sit inside hardened
blocks, listed with the reason 'tool:' in the pending list. They were tried
again with sign-off 1.6d and fail as before: the port budgets count from the
ideal clock edge (output setup -324.9 ps, input hold -229.2 ps), and the 81
seam nets, joined by abutment, read as unextracted.

5 Flat timing
=============

``make pair-flat-timing`` reads both slices' final netlists and parasitics.
It passes in ``func`` mode (setup +25.1 ps at SS, hold +8.7 ps at FF) and in
``shift`` mode at FF. In ``shift`` mode at SS the test-mode reset bypass from
``rst_u0_n`` into ``u_correlator.window[4]_reg`` misses its 1 ns bound by
22.7 ps: the bound starts at the pair's mean clock arrival, 352.6 ps, which is
67 ps later than the slice's, and the path passes the ring's input buffer.
The slice alone meets it by 57.1 ps. The seam paths have +500.0 ps of setup
and +62.8 ps of hold.
