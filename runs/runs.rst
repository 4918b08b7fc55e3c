.. ===========================================================================
.. runs.rst    Table of layout runs of cdeq_slice
.. ===========================================================================

==================
cdeq_slice runs
==================

Each row is one run of the flow, with the stage that it reached. Slack is in
ps at SS for setup and at FF for hold, with the specification's 5% derates
and uncertainties. Rows before the clock tree use ideal clocks. Cells count
every placed instance except taps and fill. The R02 and R04 rows after
detailed route use extracted parasitics. The records give the details.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area um2
   * - R01, 2 lanes
     - detailed placement
     - +45.0
     - 0
     - not run
     - 0
     - not run
     - 57,834
     - 7,227.7
   * - R02, 2 lanes
     - detailed route
     - +19.9
     - 0
     - -4.5
     - 0
     - 0 markers
     - 60,992
     - not recorded
   * - R03, 1 lane
     - detailed placement
     - +71.8
     - 0
     - not run
     - not run
     - not run
     - 48,204
     - 6,147.8
   * - R03, 1 lane
     - clock tree
     - -1.9
     - -6.4
     - +4.3
     - not run
     - not run
     - 51,107
     - not recorded
   * - R03, 1 lane
     - global route
     - +5.5
     - 0
     - +10.2
     - 0
     - not run
     - 51,148
     - not recorded
   * - R03, 1 lane
     - detailed route, stopped
     - not run
     - not run
     - not run
     - 0
     - 20 markers
     - 51,148
     - not recorded
   * - R04, 1 lane
     - GDS, views, sign-off
     - +16.0
     - 0
     - -7.7
     - 0
     - 0 markers
     - 50,952
     - not recorded
   * - R06, rows inset
     - GDS, views, sign-off
     - +47.8 (estimate)
     - 0
     - met
     - 0
     - clean (40 windows)
     - 51,019
     - not recorded
   * - R07, denser grid
     - GDS, views, sign-off
     - +21.8
     - 0
     - -3.1
     - 0
     - clean (40 windows)
     - 51,034
     - 6,467.6
   * - R08, ECO trials
     - detailed route
     - +27.1
     - 0
     - +0.3
     - 0
     - 0 markers
     - 51,142
     - not recorded
   * - R09, ECO at 6 ps
     - GDS, views
     - +40.6
     - 0
     - -2.4
     - 0
     - 0 markers
     - 52,202
     - not recorded
   * - R10, ECO at 12 ps
     - GDS, views, sign-off
     - +39.5
     - 0
     - +8.7
     - 0
     - clean
     - 52,356
     - 6,586.9
   * - R11, release 1.0
     - GDS, views, hand-off, sign-off
     - +39.5
     - 0
     - +8.7
     - 0
     - clean
     - 52,356
     - 6,586.9
   * - R12, spare cells
     - GDS, views, sign-off
     - +26.7
     - 0
     - -2.7
     - 0
     - clean
     - 53,590
     - 6,753.0
   * - R13, ECO with slew repair
     - GDS, views, hand-off, sign-off
     - +39.9
     - 0
     - +4.8
     - 0
     - clean
     - 54,505
     - 6,820.0
   * - R14, release 1.1
     - GDS, views, hand-off, sign-off
     - +39.9
     - 0
     - +4.8
     - 0
     - clean
     - 54,505
     - 6,820.0
   * - R15, ECO on R14
     - spare cell patch, held routing, GDS, views, hand-off, sign-off
     - +18.7
     - 0
     - +4.8
     - 0
     - clean
     - 54,505
     - 6,820.0
   * - R16, release 1.2
     - release 1.1 rebuilt, ECO, GDS, views, hand-off, sign-off
     - +18.7
     - 0
     - +4.8
     - 0
     - clean
     - 54,505
     - 6,820.0
   * - R17, 908 ps trial
     - GDS, views, hand-off, sign-off at 908 ps
     - +21.5
     - 0
     - +11.1
     - 0
     - clean
     - 53,028
     - 6,667.2
   * - R18, 908 ps trial
     - GDS, views, hand-off, sign-off at both grades (908 ps figures)
     - +30.3
     - 0
     - +12.9
     - 0
     - clean
     - 52,933
     - 6,659.6
   * - R19, release 2.0
     - GDS, views, hand-off, slice sign-off at both grades (one DRC marker)
     - +22.5
     - 0
     - +14.4
     - 0
     - 1 marker
     - 53,075
     - 6,677.8
   * - R20, release 2.0
     - DRC ECO, GDS, views, hand-off, test top, sign-off at both grades
     - +22.5
     - 0
     - +14.4
     - 0
     - clean
     - 53,075
     - 6,677.8
   * - R21, release 2.1 trial
     - GDS, views, hand-off, test top, sign-off at both grades
     - +21.2
     - 0
     - +17.0
     - 0
     - clean
     - 55,244
     - 6,891.7
   * - R22, release 2.1
     - GDS, views, hand-off, test top, sign-off at both grades, own checks
     - +21.2
     - 0
     - +17.0
     - 0
     - clean
     - 55,244
     - 6,891.7
   * - R23, release 2.2 trial
     - GDS, views, hand-off, test top, sign-off at both grades, own checks
     - +29.4
     - 0
     - +16.4
     - 0
     - clean
     - 55,272
     - 6,905.1
   * - R24, release 2.2
     - GDS, views, hand-off, test top, sign-off at both grades, own checks
     - +29.4
     - 0
     - +16.4
     - 0
     - clean
     - 55,272
     - 6,905.1

R06 inset the rows one row from the seam and gave each SRAM its own clock
tap; its sign-off run could not read the netlist because the tap buffers and
their nets shared names, so only timing, clocks and DRC were judged (all met).
R07 added M5 straps at 2.7 um, 1.08 um over the macros, M6-M8 stacks on every
third free M7 track and M9 straps at 10.8 um: static drop fell from 2.27% and
2.36% (R04) to 0.72% and 0.63%.
R08 to R10 added the post-route hold ECO stage. R09 rebuilt the slice from
the RTL whose read data clears on a register reset, which stepped the outline
to 198.72 x 99.36 um. R10 is R09's routed database with the ECO at a 12 ps
margin and the first run to end SIGNOFF PASS.

``make signoff`` was then run from a fresh clone at commit 934d39e, in an
empty build folder on 8 threads, in 60 minutes. The slice's ECO report and
final netlist came out identical to those of R10, and its sign-off ended
SIGNOFF PASS with 29 checks passed, the record among them. The pair at that
commit, with the earlier bump map, ended SIGNOFF OPEN with 26 passed (IR,
parasitics and slack open). Of the own checks, the reset, scan shift,
floorplan, SLVT and insertion checks passed, and check_views and the pair's
flat timing failed as in the pending list, so the target ended with an error.

R11 is release 1.0: ``make signoff`` from a clean checkout at commit b3fc809
with an empty build folder, on 8 threads. It rebuilt the slice identical to
R10 (the same final netlist and ECO report), wrote the early and late views
and the hand-off folder, and built the test top from that folder. Its record
is "Release 1.0, run R11".

R12 added the spare-cell clusters after scan stitching and failed sign-off
on one hold endpoint and on the slew of one 112-load net after the route.
R13 is R12's detailed route with an ECO that also repairs slew and repairs
hold with a 20 ps margin. Its sign-off passed every check but the record,
whose cell area had moved by 3.5%. Their record is "Spare cells, runs R12 and
R13".

R14 is release 1.1: ``make signoff RELEASE=1.1`` from a clean checkout with
an empty build folder, on 8 threads. It rebuilt the slice identical to R13
and built the test top from its hand-off folder. Its record is "Release 1.1,
run R14".

R15 adds the ``SATURATION`` register of release 1.2 to R14's routed and
filled database with 31 spare cells and new metal, rerouting 75 nets with
every other wire held. Its record is "SATURATION register by metal-only ECO,
run R15".

R16 is release 1.2: ``make signoff NUM_THREADS=8`` from a clean checkout
with an empty build folder, at commit fd3cc26. It rebuilt release 1.1, made
the ECO of R15 on it with the same result, and built the test top from the
ECO's hand-off folder. Two earlier starts stopped on faults of the project
that only a clean checkout shows, and were fixed first. Its record is
"Release 1.2, run R16".

R17 and R18 are the trials of the 1.1 GHz grade at 908 ps on release 1.2's
function, folded into the sources. R17 ran release 1.2's flow with the
grade's constraints alone. R18 held ``test_mode`` at 0 in the layout stages
and ended each scan chain beside its ``scan_out`` pin. Both came out on an
outline smaller than release 1.2's, which the floorplan now fixes, and R18's
clock tree reached 344.1 ps of the 350 ps insertion limit, which led to the
SLVT tree. Their record is "1.1 GHz grade, trial runs R17 and R18".

R19 and R20 are release 2.0. R19 ran ``make signoff`` from an empty build
folder at commit 48c3320 and stopped after the slices' sign-off on one M3
corner-spacing marker. R20 ran it again at commit 195d65e in the same build,
which adds the DRC ECO stage. Their record is "Release 2.0, runs R19 and R20".


R21 and R22 are release 2.1, the repaired chain and loop filter. R21 is a
trial at commit 3635681 that built the slice, its hand-off folder and the
test top, and signed both off at both grades. R22 is ``make signoff
NUM_THREADS=8`` from an empty build folder at commit 59964e6, and its slice
equals R21's. Their record is "Release 2.1, runs R21 and R22".

R23 and R24 are release 2.2, the loop filter that takes the gain and
``commit_busy`` of the access cycle. R23 is a trial at commit f22f869 that
ran ``make signoff`` on release 2.1's testbench. R24 is ``make signoff
NUM_THREADS=8`` from an empty build folder at commit 37533b6, and its slice
equals R23's. Their record is "Release 2.2, runs R23 and R24".
