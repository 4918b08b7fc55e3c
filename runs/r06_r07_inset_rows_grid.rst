.. ===========================================================================
.. r06_r07_inset_rows_grid.rst    Inset rows, SRAM clock taps, denser grid
.. ===========================================================================

==================================================
R06 and R07 Inset rows, SRAM clock taps and grid
==================================================

1 Purpose
=========

Run R04 left three kinds of miss at sign-off: 30 DRC markers on the via
stacks that joined the edge VSS rails, a static drop of 2.27% (VDD) and
2.36% (VSS) at the delay buffer register files, and 66 ps of clock slew at
the register files' clock pins at TT. R06 changed the floorplan and the
clock tree, and R07 the power grid on top of R06. Both were built to GDS and
views with ``make gds views`` on 8 threads and run through the sign-off
command in full.

2 Changes
=========

R06 starts the rows one row (0.27 um) inside the north and south edges, so
no rail, cell or via stack of the slice meets its abutted copy. The edge-row
blockage and the edge-rail stacks were removed, and the macros moved with
the rows (banks at y = 50.112 um, register files at y = 0.288 um). Each SRAM
clock pin got its own BUFx12 tap, fed from the input net of the nearest
ungated leaf buffer.

R07 added M5 straps at a 2.7 um pitch with a 1.08 um macro grid over the
SRAMs, M6 to M8 stacks on every third free M7 track and M9 straps at a
10.8 um pitch. The pitches came from regridding trials on the routed R05 and
R06 databases, in which the drop sat first in the one or two M5 straps that
fed each register file and then in the stacks.

3 Results
=========

The sign-off figures of the two runs and of R04 follow.

==========================  ===============  ==================  ===============
Figure                      R04              R06                 R07
==========================  ===============  ==================  ===============
Setup slack, SS             +16.0 ps         +47.8 ps (estimate)  +21.8 ps
Hold slack, FF              -7.7 ps          met                 -3.1 ps
Clock slew at TT            66.4 ps          met                 34.5 ps
Static drop VDD / VSS       2.27% / 2.36%    not run             0.72% / 0.63%
DRC                         30 markers       clean (40 windows)  clean (40 windows)
Cells                       50,952           51,019              51,034
==========================  ===============  ==================  ===============

R06's sign-off run could not read its netlist. The SRAM tap buffers and
their nets shared one name, which broke the SPEF and Yosys's reading of the
final netlist, so only timing, clocks and DRC were judged there. The names
were made distinct for R07.

R07 ended ``SIGNOFF FAIL`` with 27 checks passed. The one real miss was hold
at FF, -3.1 ps at ten endpoints from ``chain_s_curv[11]`` and its neighbours
into ``u_chain.token_curv_reg``, 15.1 ps in all, in both modes. The global
route stage had left a 10 ps hold margin on estimated wires, which the
extracted wires of the chain inputs used up. Gate-level simulation,
equivalence, crossings, mutants and coverage passed. Power at TT was
74.0 mW.

4 Follow-up
===========

The hold miss led to the post-route hold ECO stage, which repairs hold on
the extracted parasitics of the routed database (run R08). The test top was
not run on the R07 views to completion.
