==============================================
Release 2.1, runs R21 and R22
==============================================

1 Runs
======

Release 2.1 is release 2.0's layout flow on the repaired chain and loop
filter (section 5). Both runs are at 8 threads in fresh clones of the
repository, with ``build/`` a link to an empty folder at the start.

- **R21**, a trial at commit 3635681 (the RTL repair and the flow without
  the DRC ECO stage, on release 2.0's testbench), ran ``make handoff``, the
  test top and the sign-off of both slice grades and both test-top grades.
  The layout stages have the same inputs as at the release commit. Its slice
  runs ended ``SIGNOFF FAIL`` with 28 passed, on ``record``, whose figures
  are new, and on ``faults``, where the proof of equal function at that
  commit still required every module to equal release 1.2's. Its test-top
  runs failed on ``levels`` for that reason and were otherwise open on the
  pending rows only. Its slice power at each grade is the one that the test
  tops type, and its test-top slacks renew the pending rows.
- **R22**, commit 59964e6, is ``make signoff NUM_THREADS=8`` from an empty
  build folder in a clone not moved while it ran. It started at 18:29 and
  ended with exit 0 at 20:09, 100 minutes later: the slice to its hand-off
  folder in 36 minutes, then the test top, the four sign-off runs, every own
  check at each grade, the seam DRC and the proof of equal function. Its
  slice stages equal R21's: the synthesized and final netlists are the same
  files, and the ECO's report is the same line for line.

2 Verdicts
==========

The full runs of R22, each with ``--record``, ended as follows.

==================  ==========================================================
Level               Verdict
==================  ==========================================================
cdeq_slice_1100     SIGNOFF PASS, 29 checks
cdeq_slice          SIGNOFF PASS, 29 checks
cdeq_pair_1100      SIGNOFF OPEN, 22 passed, open on pending rows only
cdeq_pair           SIGNOFF OPEN, 26 passed, open on the tool rows only
==================  ==========================================================

The test tops' ``tool:`` rows fail as at release 2.0, with the figures that
the pending list gives (run R21, equal on R22). The 1.1 GHz test top is also
open on ``test=end_north`` of its locked testbench, with the coverage,
mutation and gate-level runs that need it, for the cause given in the
record of release 2.0, section 6. The run still passes at 1.0 GHz.

The ``--release`` runs were made in the same clone after ``make signoff``
ended. ``cdeq_slice_1100`` and ``cdeq_slice`` each ended ``SIGNOFF PASS``
with 30 checks passed: all 13 faults of the own checks were planted and
caught, and the record equalled R22's figures. The test tops' release runs take no pending list
and ended ``SIGNOFF FAIL`` on their pending items alone. ``cdeq_pair``
passed 28 checks and failed parasitics and slack. ``cdeq_pair_1100`` passed
24 and failed those and the bench, coverage, mutation and gate-level runs of
``test=end_north``. Both planted and caught their two faults, and their
records equalled R22's figures.

3 Release 2.0 against release 2.1
=================================

The table gives release 2.0 (run R20) against release 2.1 (run R22), from
the sign-off reports, at each grade. Slack is the worst of the mode at SS for
setup and at FF for hold. TNS is 0 wherever the worst slack is positive.

=============================  ===============  ===============  ===============  ===============
Figure                         R20, 908 ps      R22, 908 ps      R20, 1.0 GHz     R22, 1.0 GHz
=============================  ===============  ===============  ===============  ===============
Setup WNS at SS, func          +22.5 ps         +21.2 ps         +114.5 ps        +113.2 ps
Setup WNS at SS, shift         +204.4 ps        +177.1 ps        +296.4 ps        +269.1 ps
Hold at FF, func and shift     +14.4 ps         +17.0 ps         +14.4 ps         +17.0 ps
Synthesized cells              46,851           49,132           the same         the same
Placed cells                   53,075           55,244           the same         the same
Cell area                      6,677.8 um2      6,891.7 um2      the same         the same
Power (TT, workload)           82.99 mW         83.76 mW         75.46 mW         76.16 mW
Static drop, worst rail        0.83%            0.85%            0.75%            0.77%
Latest clk arrival at SS       294.1 ps         290.7 ps         the same         the same
Port-register skew, clk        32.4 ps          26.8 ps          the same         the same
Clock slew at TT               37.8 ps          40.6 ps          the same         the same
SLVT share                     1.38%            1.25%            the same         the same
DRC markers                    0 (R20)          0                0                0
Run time to hand-off           61 min (R19)     36 min           the same         the same
=============================  ===============  ===============  ===============  ===============

The run times are from different machines.

The 73 new flops are the sampled head and end roles, the sampled enable, the
32-bit sampled pending bulk and 5-bit base, and the 32-bit sampled sum with
its valid. Sign-off counts 2,281 more synthesized cells (49,132 against 46,851),
and synthesis 2.1% more area. Beyond the 73 flops the growth is the mapper's other choices
across the flat netlist: 731 more NAND2, 335 more AOI21 and 356 more OA21,
against 234 fewer AOI22 and 265 fewer XOR2 of the low-leakage flavour. Both
counts are from ``1_synth.stat`` of the two commits, synthesized on the same
machine.

4 Flow against sign-off
=======================

The ECO stage's report gives its figures from a fresh extraction after its
route. Beside sign-off's at 908 ps they read as follows.

===================  ==========  ==========
Figure               Flow        Sign-off
===================  ==========  ==========
Setup at SS, func    +21.2 ps    +21.2 ps
Hold at FF           +17.1 ps    +17.0 ps
===================  ==========  ==========

5 Changes of the release
========================

- **RTL.** ``cdeq_chain`` selects the head's wave by the head role of the
  wave's pin cycle, and decides a token's apply and pending copy by
  ``enable``, the pending bulk and the pending base of the token's pin cycle,
  each one register behind the register file. ``cdeq_loop_filter`` triggers
  the update by the end role of the block start's pin cycle and adds each
  sum one cycle late, so the sum that leaves the end's hop in the cycle of
  an update's block start opens the next integration. Every other module is
  unchanged, and ``make prove-equal`` proves them equal to release 1.2's
  function with the two modules listed as changed on purpose.
- **Testbench.** The slice testbench gained the ROLE sweep, the ``ROLE.end``
  clear in the cycle of the 64th block start, writes of ``CONTROL.enable``,
  ``BULK`` and ``BASE`` in the cycle of a token with the ``ROLE.end`` and
  ``DELAY`` controls, and the single wave in an update's block start cycle.
  On release 2.0's RTL they fail in the runs chain_roles, commit, launch and
  regport+saturation at both grades, with messages such as::

     cycle 26253: ROLE 1 to 2 written in cycle 26215, wave of cycle 26215 passed 1, expected 0
     cycle 11017: token 0 cycles after the CONTROL.enable write of cycle 10895 applied 1, expected 0
     cycle 17862: token 0 cycles after the BULK write: BULK_LIVE 2202000, expected 2201000
     cycle 39720: first launch carries 1000 count 1020, expected 0 count 1020, the wave leaving in the update's cycle 39646 went into that update

  On release 2.1's RTL the bench passes all 16 items at both grades, and the
  mutants (29 of 30 caught, survivor 15 as before) and coverage checks pass.
- **Flow.** Fill reads the hold ECO's database. The DRC ECO stage
  (``flow/drc_eco.tcl``, ``flow/drc_eco_nets.txt``) stays in the tree outside
  the build. Its net list names the nets of run R19's marker, and it ran in
  release 2.0 at commit 195d65e.
- **Test tops** type the slice power of R21, 83.76 mW at 1.1 GHz and
  76.16 mW at 1.0 GHz, in place of R18's.

6 Own checks
============

Every own check of R22 passed: reset simulation, scan shift (8 of 8
chains, 677 or 678 flops and 77 on ``clk_reg``), floorplan (0 of 55 items
failed), spares (58 clusters, 2.23% of the cell area), SLVT (1.25%),
dbuf-reads (3 of 3 runs), and at each grade the views (within 0.68 ps),
insertion (290.7 ps), hand-off SDC (114 group slacks within 1 ps) and the
test top's flat timing. The seam DRC passed with 18,773 markers in the seam
band, each repeated in a half strip. ``make prove-equal`` printed::

   prove_equal: PASS, 0 modules changed against base 0927473e9cda99c79282370a440e240ace203e73 besides 2 changed on purpose (cdeq_chain cdeq_loop_filter)

The flat timing of the test top read as follows.

=======  ==========  ==========  ==========
Grade    func, SS    shift, SS   hold, FF
=======  ==========  ==========  ==========
908 ps   +21.3 ps    +141.9 ps   +17.2 ps
1.0 ns   +105.5 ps   +233.9 ps   +17.2 ps
=======  ==========  ==========  ==========

7 Pins against release 2.0
==========================

``scripts/compare_lef_pins.py`` on an abstract written from release 2.0's
floorplan database (commit b8e96f8, whose pins and supply straps are those of
its final LEF, which equalled release 1.2's) and R22's LEF::

   compare_lef_pins: PASS (size 198.72 x 99.36 um, 602 pins, 600 of them signals, each with the same direction, use, layers and shapes)

An abstract of R21's own floorplan database gives the same result against
release 2.0's, so the pins do not move after the floorplan. Release 2.0's
final LEF equalled release 1.2's (record of release 2.0, section 8).

8 Misses and what was not checked
=================================

- The test tops are not signed off: the ``tool:`` rows of parasitics and
  slack, and at 1.1 GHz the locked testbench's ``test=end_north``.
- The test tops type R21's slice power. R22's figures are the same.
- The slice testbench's model expects the end's launch one cycle after a
  write that enables it, where the specification now names the cycle after
  that (section 6.5), and it accepts the launch within a window. The launch
  cycle after such a write is therefore not checked to the cycle, and the new
  tests keep clear of it. The model was left as it is because the locked
  test-top testbench imports it.
- The slice's coverage leaves four lines (two in the correlator, two in the
  regeneration) and seven branches uncovered, as the coverage check lists. Mutant 15 survives as before and is caught by
  ``make dbuf-reads``.
- The cell growth beyond the 73 flops (section 3) was read from the cell
  counts only, not traced to its cause.
