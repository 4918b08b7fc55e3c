==============================================
Release 2.0, runs R19 and R20
==============================================

1 Runs
======

Release 2.0 is the slice of release 1.2, closed at the 1.1 GHz grade's
908 ps and signed off at 1.0 GHz on the same layout. Both runs are
``make signoff NUM_THREADS=8`` in a fresh clone of the repository, not moved
while it ran, with ``build/`` a link to an empty folder at the start of R19.

- A first start at commit 83f2556 was stopped before placement, once the
  test top's testbench was found to fail one run at 908 ps (section 6). The
  pending rows were added at commit 48c3320.
- **R19**, commit 48c3320, built the slice from synthesis to its hand-off
  folder in 61 minutes and signed it off at both grades. Both slice runs
  ended ``SIGNOFF FAIL`` on one marker of the routing and DRC checks, an M3
  corner spacing of two nets at (16.98, 89.58) um that the router's own check
  had passed. The run was stopped there, since every later step reads that
  layout.
- **R20**, commit 195d65e, is ``make signoff`` again in the same clone and
  build folder, at the commit that adds the DRC ECO stage (``10_drc``) and
  keeps the release in the nested makes. A stage reruns only when the content
  of its inputs or settings changes, so R20 kept R19's stages up to the
  hold ECO and ran the DRC ECO, fill, final, GDS, views and hand-off, the
  test top and every sign-off run and own check. It started at 07:17 and
  had passed every sign-off run and own check except the seam DRC, which was still running, when this record was written.

R20 is not a run from an empty build folder at its commit. Its earlier stages
are R19's, made from an empty folder at commit 48c3320, whose layout stages
have the same inputs as at 195d65e.

2 Verdicts
==========

The full runs of R20, each with ``--record``, ended as follows.

==================  ==========================================================
Level               Verdict
==================  ==========================================================
cdeq_slice_1100     SIGNOFF PASS, 29 checks
cdeq_slice          SIGNOFF PASS, 29 checks
cdeq_pair_1100      SIGNOFF OPEN, 22 passed, open on pending rows only
cdeq_pair           SIGNOFF OPEN, 26 passed, open on the tool rows only
==================  ==========================================================

On R19 both slice runs had ended SIGNOFF FAIL with 27 passed, on routing
and DRC. The ``--release`` runs were started after R20's full runs and had
not finished when this record was written.

3 Release 1.2 against release 2.0
=================================

The table gives release 1.2 at 1.0 GHz (run R16, the ECO's slice) against
release 2.0 at 908 ps and at 1.0 GHz (run R20), from the sign-off reports.
Slack is the worst of the mode at SS for setup and at FF for hold. TNS is 0
wherever the worst slack is positive.

=============================  ===============  ===============  ===============
Figure                         R16, 1.0 GHz     R20, 908 ps      R20, 1.0 GHz
=============================  ===============  ===============  ===============
Setup WNS at SS, func          +18.7 ps         +22.5 ps         +114.5 ps
Setup WNS at SS, shift         +303.7 ps        +204.4 ps        +296.4 ps
Setup TNS at SS                0                0                0
Hold at FF, func and shift     +4.8 ps          +14.4 ps         +14.4 ps
Placed cells                   54,505           53,075           53,075
Cell area                      6,820.0 um2      6,677.8 um2      6,677.8 um2
Power (TT, workload)           74.95 mW         82.99 mW         75.46 mW
Static drop, worst rail        0.71%            0.83%            0.75%
Latest clk arrival at SS       326.0 ps         294.1 ps         294.1 ps
Clock skew                     63.7 ps          62.0 ps          62.0 ps
Port-register skew             32.9 ps          32.4 ps          32.4 ps
Clock slew at TT               36.6 ps          37.8 ps          37.8 ps
SLVT share                     0.30%            1.38%            1.38%
DRC markers                    0                0                0
Run time to hand-off           57 min           61 min (R19)     the same
=============================  ===============  ===============  ===============

4 Flow against sign-off
=======================

The ECO stage's report gives its figures from a fresh extraction after its
route. Beside sign-off's at 908 ps they read as follows.

===================  ==========  ==========
Figure               Flow        Sign-off
===================  ==========  ==========
Setup at SS, func    +22.5 ps    +22.5 ps
Hold at FF           +14.4 ps    +14.4 ps
===================  ==========  ==========

5 Changes of the release
========================

- **Constraints.** One set of mode constraints takes the compute period from
  a grade file (``cdeq_grade_1000.sdc`` or ``cdeq_grade_1100.sdc``), with the
  port budgets, the crossing bounds and the reset bounds as shares of it.
- **Synthesis** maps for the grade's period.
- **Floorplan.** The outline is fixed at release 1.2's 198.72 x 99.36 um.
  The 908 ps netlist starts at 50.21% there.
- **Clock tree.** SLVT buffers, see the trial record.
- **Layout stages** hold ``test_mode`` at 0, and each scan chain ends on the
  flop nearest its ``scan_out`` pin.
- **Post-route ECO.** Nets that the repair changes are estimated on their
  Steiner trees under the extracted wires, so the flow's figures agree with
  sign-off's.
- **DRC ECO stage.** The nets of the listed marker are routed again, every
  other wire kept (``flow/drc_eco_nets.txt``).
- **RTL.** No module changed. ``make prove-equal`` reports 0 modules changed
  against the fold commit 0927473.

A multi-pass version of the hold repair, which re-times the block at the
legal places of the new cells, was tried on run R17's database. It took the
repair's own view within 1.6 ps of sign-off before the route, added two
cells over the single pass, and cost about six more minutes. The release
keeps the single pass.

6 The test top's testbench at 908 ps
====================================

The locked test-top testbench fails ``test=end_north`` at 908 ps with 9,919
mismatches, the first at cycle 287 (``u1 chain_s_sum expected 1/353216274 got
0/0``). Its reference model applies each register write in the ``clk``
cycle where it sees ``reg_ack``. The slice performs the write 14 to 16
cycles earlier, in the cycle that the interface specification names
(sections 5 and 6). In this run the ``ROLE`` write is performed in cycle 270
and acknowledged in 285, and a wave fed from the north in cycles 282 to 284
meets the new roles in the slices and the old ones in the model. At 1.0 ns
the acknowledge lands in cycle 283, one cycle before the wave, so the run
passes at 1.0 GHz with one cycle to spare. The run fails in the same way at
0.9, 0.95, 0.99 and 1.05 ns and passes at 1.01 and 1.2 ns. The slice's
testbench, which models ``ROLE`` writes in their exact access cycle, passes
at 908 ps.

The testbench is locked, so the run, the gate-level runs of it and the
coverage and mutation checks that need every run to pass stay in the pending
list under ``cdeq_pair_1100``. The same RTL and testbench are judged with
coverage and mutants at 1.0 GHz under ``cdeq_pair``.

7 Own checks
============

Every own check of R20 passed except the seam DRC, which had not ended:
reset simulation, scan shift (8 of 8 chains), floorplan (0 of 55 items
failed), spares, SLVT (1.38%), dbuf-reads, and at each grade the views
(within 0.70 ps), insertion (294.1 ps), hand-off SDC (114 group slacks within
1 ps) and the test top's flat timing (func +22.5 ps at 908 ps, +96.3 ps at
1.0 GHz, hold +14.4 ps). ``make prove-equal`` passed with 0 modules changed.

8 Pins against release 1.2
==========================

``scripts/compare_lef_pins.py`` on release 1.2's LEF (run R16) and R20's::

   compare_lef_pins: PASS (size 198.72 x 99.36 um, 602 pins, 600 of them signals, each with the same direction, use, layers and shapes)

On R18's LEF it failed with 522 differences.

9 Misses and what was not checked
=================================

- R19 missed one routing marker, fixed by the DRC ECO stage, and wrote its
  manifest with no release, because the test top's nested make rebuilt it
  without ``RELEASE``. Both are fixed at 195d65e, and R20's manifest names
  release 2.0.
- R20 ran on R19's kept build, not from an empty folder.
- The seam DRC of R20 and the four ``--release`` runs were not finished.
- The test tops type R18's slice power, not R20's.
