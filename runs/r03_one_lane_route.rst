.. ===========================================================================
.. r03_one_lane_route.rst    One-lane slice to detailed route
.. ===========================================================================

=====================================
R03 One-lane slice to detailed route
=====================================

1 Purpose
=========

The first run of the chosen ``LANES`` = 1 design through the whole flow, with
the clock tree, post-tree repair at SS and FF, global route and detailed
route. Flow scripts of commit 6e4c840.

2 Results
=========

The table gives the figures each stage script printed. Setup is at SS and
hold at FF, with the specification's derates and uncertainties. Latency is
the clock arrival at the flops of ``clk``.

======================  ===========  =========  ==========  ==========
Stage                   Cells        WNS ps     TNS ps      Hold ps
======================  ===========  =========  ==========  ==========
Synthesis               47,378       n/a        n/a         n/a
Detailed placement      48,204       +71.8      0           not run
Clock tree, repaired    51,107       -1.9       -6.4        +4.3
Global route, repaired  51,148       +5.5       0           +10.2
======================  ===========  =========  ==========  ==========

The outline came out at 194.40 x 97.20 um (360 rows, 45 groups of 8) at
52.75% utilization, and the floorplan check passed 54 of 54 items. The clock
latency at SS was 243.7 to 331.1 ps (mean 290.6), inside the 350 ps target,
and SLVT cells were 154 (0.3%). Global route had no overflow at 17.9% usage.

3 Failure
=========

Detailed route stopped improving at 20 markers after the first optimization
passes and was still at 20 after 12 more passes, so the run was stopped. The
router's report of the last pass reads::

   violation type: Metal Spacing
     srcs: obstruction: ... net:net3647
     bbox = (169.0150, 97.0920) - (169.0520, 97.1000) on Layer M2

Every marker (3 on M2, 17 on M3) lies between y = 97.092 and 97.100 um, that
is, between a signal wire and the 0.1 um seam blockage along the north edge.
The cells of the outermost row have pins that reach into the blockage, and
the router could reach some of them only with a wire too close to it.

4 Fix
=====

The two outermost rows now carry a hard placement blockage and hold only
taps and fill (run R04). This costs 2 of 360 rows. The seam blockage keeps
its 0.1 um depth, which the review finding R12 needs.

5 Not checked
=============

No database was written after detailed route, so fill, GDS, views and the
sign-off run were not reached. Hold at FF and setup at SS after extraction
are therefore not known for this run.
