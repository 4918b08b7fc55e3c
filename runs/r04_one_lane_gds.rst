.. ===========================================================================
.. r04_one_lane_gds.rst    One-lane slice to GDS and the first sign-off run
.. ===========================================================================

=================================================
R04 One-lane slice to GDS and first sign-off run
=================================================

1 Purpose
=========

Run R03 stalled in detailed route at 20 spacing markers against the seam
blockage. This run repeats the whole flow with the free stretches of the two
outermost rows blocked (commit 2be128f) and takes the slice to a routed,
filled database, GDS, views at SS, TT and FF, and the first full sign-off
run. It was built in its own folder with ``make views gds BUILD_DIR=build/r04``
on 8 threads.

2 Results
=========

The table gives the figures each stage script printed. Setup is at SS and
hold at FF. The final row uses parasitics extracted from the routed layout.

=============================  ======  ==============  ===============
Stage                          Cells   Setup WNS/TNS   Hold WNS/TNS
=============================  ======  ==============  ===============
Detailed placement             48,064  not reported    not run
Clock tree, repaired           50,895  +5.6 / 0        +9.9 / 0
Global route, repaired         50,952  +7.7 / 0        +10.0 / 0
Detailed route                 50,952  0 router markers
Final, extracted               50,952  +16.0 / 0       -7.7 / -30.1
=============================  ======  ==============  ===============

Post-tree repair inserted 1,949 hold buffers. Global route had no overflow
at 18.0% usage, and detailed route reached zero markers, so the edge-row
blockage cured the stall of R03. The clock latency at SS is 238.6 to 311.7 ps
(mean 282.8) for ``clk`` and 111.3 to 178.3 ps for ``clk_reg``, inside the
350 ps target. SLVT cells are 155 of 50,952 (0.3%).

3 Hold misses after extraction
==============================

Three endpoints miss hold at FF, all at the write-data pins of bank 0, which
need 50 ps of hold::

   Startpoint: u_equalizer.u_coef_store.g_bank[0].u_bank.wd_in[146]_reg
   Endpoint:   u_equalizer.u_coef_store.g_bank[0].u_bank.u_ram
               -7.7   slack (VIOLATED)

Repair at global route left a margin of 10 ps, which the routed wires used
up. The same pins missed by 2 to 5 ps in run R02. The fix is a post-route hold
step as a scripted ECO on the routed database, or a larger hold margin on the
macro input pins at global route. Neither has been run.

4 Sign-off
==========

SIGNOFF_R04
