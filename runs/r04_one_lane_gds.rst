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
Detailed route                 50,952  0 markers       not timed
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

The first full sign-off run on this layout failed the placement check on
21,400 fillers inside the placement blockages, a crossing entry that matched
nothing, and every gate-level run, because the bench checked ``scan_out``
tied low. After those fixes (commit be2a936) the fill, final and GDS stages
were run again on the routed database of this run, and the sign-off command
was run in full with ``-D build=build/r05 --record``. Its verdict::

   SIGNOFF FAIL cdeq_slice (not signed off): 24 passed; failed: ir, drc,
   slack, clocks

Every other check passed, among them gatesim (24 of 24 on the synthesized and
final netlists from three random starts and all ones), equiv, rtl, crossings,
structure, routing, lvs, grid, electrical, sdc, constrained, exceptions,
mutants and coverage. The main figures follow.

==========================  ===========================================
Figure                      Value
==========================  ===========================================
Setup slack, SS             +16.0 ps (func), +110.0 ps (shift)
Hold slack, FF              -7.7 ps (func and shift), 13 endpoints
Clock latency and skew      282.8 ps mean, 73.1 ps skew, port skew 34.5 ps
Clock slew at TT            66.4 ps at 11 of 4,746 pins (limit 60)
Power at TT                 74.2 mW, of which macros 49.7 mW
Static drop                 VDD 2.27%, VSS 2.36% at the regfiles (limit 1.0%)
DRC                         30 markers in 4 rules, all on edge-rail vias
Placed cells                50,952, utilization 57.1% with taps
==========================  ===========================================

The drop peaks at the delay buffer regfiles, which the grid feeds only
through the M5 straps that cross their M4 supply bars. The DRC markers all sit
on the via stacks that join the edge VSS rails: at the south edge the M4-M5
via pad reaches below the end of the M5 strap (``M5.AUX.3``), and at the north
edge the stacks break via spacing (``V1.S.1``, ``V3.S.1``, ``V4.S.1-2-3``).
Each miss is listed in the pending list with its figure.

5 Own checks
============

The scan shift simulation passed on the routed netlist of this run, with all
eight chains shifting through and matching the chain list. The four-state
reset simulation passed on the RTL. The floorplan check on the routed
database fails four items: the channel density counts the fill cells (98.1%),
and ``seam_M3`` to ``seam_M5`` report the openings of the seam strip over the
edge pins of the banks and regfiles.

