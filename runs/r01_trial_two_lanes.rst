.. ===========================================================================
.. r01_trial_two_lanes.rst    Trial netlist and placement at two lanes
.. ===========================================================================

=========================================
R01 Trial netlist and placement, 2 lanes
=========================================

1 Purpose
=========

The first synthesis of the full RTL at the planned ``LANES`` = 2 measured
the cell count and set the outline. The design was then taken through the
flow to detailed placement and timed at SS with ideal clocks, scan flops,
clock gates, 5% derates and the specification's uncertainty in place. The
result decides the lane count.

2 Results
=========

The table lists the figures read from ``1_synth.stat`` and ``7_report.txt``
of the run. The netlist is the first full RTL at two lanes, synthesized
shortly before commit c4d8ec9, and the placement scripts are those of commit
5cc8e74.

=================================  ==================================
Figure                             Value
=================================  ==================================
Synthesized cells                  57,166 (2,009 buffers and ties)
Standard-cell area                 6,809.2 um2
Macro area (LEF)                   4,235.8 um2
Flops                              4,944, all scan after replacement
Outline                            207.36 x 103.68 um, 384 rows
Utilization                        51.4% at floorplan, 53.8% placed
Placed cells after repair          57,834 plus 3,422 taps
Worst setup slack, func, SS        +45.0 ps, TNS 0
Global route overflow              0, 17% usage
=================================  ==================================

The worst endpoints were the blended coefficient registers
(``u_equalizer.coefficient[48]_reg``, +45.0 ps). In an earlier placement with
the same scripts the correlator's score registers led with +21.9 ps, so the
order of the nearest paths moves between runs.

3 Decision
==========

The plan expected 32,200 synthesized cells and about 40% growth to 50,000
placed cells. The measured netlist is 57,166 cells, and placement repair
added only 1.2%. A tree and hold repair run on this placement (R02) reached
60,992 cells. The correlator accounts for about 10,000 cells at two lanes,
so ``LANES`` = 1 brings the placed design nearest 50,000 cells. A synthesis
at one lane gave 47,378 cells and 9,866.7 um2 with the macros.

4 Problems found and fixed
==========================

* ``scan_en`` was left unbuffered because the case analysis of the func
  constraints hid its 4,950 loads from repair (73 ns slew). Repair now lifts
  the case analysis on ``scan_en`` and ``test_mode``.
* One tie cell of each kind drove every constant (2.1 ns slew).
  ``repair_tie_fanout`` now gives 523 ties.
* The south chain pins overflowed next to the delay buffer, so the regfiles
  now start east of the last chain pin.
* FastRoute counts the 0.1 um seam strip on M3, M5 and M7 as closed gcell
  edges and reported 208 false overflows on the south edge. The congestion
  estimate lifts those strips in its own session only.
* The VSS rails on the north and south edges had no vias, so rows 0 and 383
  had no ground. The grid script now drops a stack from every M5 VSS strap to
  both edge rails.

5 Not checked
=============

Hold, the clock tree, the fast corner and IR drop were outside this run. The
SRAM timing rests on their typical-only views, so those paths are estimates.
