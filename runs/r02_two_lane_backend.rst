.. ===========================================================================
.. r02_two_lane_backend.rst    Clock tree to GDS on the two-lane placement
.. ===========================================================================

==============================================
R02 Clock tree to GDS, two-lane placement
==============================================

1 Purpose
=========

The back-end scripts (clock tree, post-tree repair, global and detailed route,
fill, final database, GDS and views) were built and tried on a copy of the
two-lane placement of run R01 in a separate build folder. The run shows
whether the tree meets 350 ps and what the routed timing looks like before
the one-lane design reaches the same stages.

2 Results
=========

The table gives the figures that the stage scripts printed. Setup is at SS,
hold at FF, and latency is the clock arrival at the flops of ``clk`` at SS.

==============================  ======  ==============  ===============  ================
Stage                           Cells   Setup WNS/TNS   Hold WNS/TNS     Latency mean/max
==============================  ======  ==============  ===============  ================
Tree only                       58,792  +56.3 / 0       -51.5 / -18105   288.6 / 319.0
After post-tree repair          60,971  +51.4 / 0       +9.4 / 0         288.6 / 319.0
Global route, repaired          61,013  +6.3 / 0        +10.1 / 0        302.2 / 336.9
Detailed route                  61,013  0 markers       not timed        not timed
Final, extracted                61,013  +19.9 / 0       -4.5 / -10.0     279.9 / 309.9
==============================  ======  ==============  ===============  ================

Post-tree repair added 2,179 hold buffers. SLVT cells were 147 (0.24%).
Global route had no overflow at 18.2% usage, and detailed route ended with no
marker after 31 minutes on 8 threads.

3 Causes and fixes
==================

The first tree averaged 358 ps with a 384 ps maximum. The builder padded every
branch to the clock gate of the 160 bank write-data registers, which are
spread around bank 0, and the port's BUFx2 drove the long wire to the root.
Gates whose registers form two groups more than 20 um apart now get a copy
for the smaller group, every gate moves to the median of its registers, and a
BUFx16f sits beside the ``clk`` pin. The SRAM clock pins are joined to the
nearest ungated leaf after the tree. With the builder's delay buffers removed
the tree came to 289 ps mean and 319 ps maximum.

The first detailed route stalled at 10 to 19 markers on macro pins inside the
0.1 um seam strip (``rdata_out[0]`` of each regfile lies 0.048 um above the
south edge, and each bank's ``clk`` pin is within spacing of the north strip).
The strips now open on M3 to M5 over macro pins at the edges. This departs
from the rule that the strip opens only at the chain pins, and the floorplan
check reports it (``seam_M3`` to ``seam_M5``).

4 Open
======

Three hold endpoints miss at FF after extraction by 2.1 to 4.5 ps: the
``wd_in[30]`` pins of both banks, which need 50 ps of hold, and one scan input.
Routed wire used up the 10 ps margin of repair at global route. No sign-off,
drop or DRC run was made on this database, since it is not the chosen design.
