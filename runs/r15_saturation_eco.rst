.. ===========================================================================
.. r15_saturation_eco.rst    SATURATION register by metal-only ECO, run R15
.. ===========================================================================

====================================================
SATURATION register by metal-only ECO, run R15
====================================================

1 Run
=====

Run R15 applies the release 1.2 change to the routed and filled database of
release 1.1 (run R14, commit 3d75750). It was made in the project's checkout
with ``make eco-handoff NUM_THREADS=8`` and release 1.1's build as
``BUILD_DIR``, so that the release 1.1 flow did not run again. The change
adds register 13, ``SATURATION`` (interface specification, section 6), whose
three bits record a clamped sum in the southbound hop, a clamped regeneration
target and a clamped residual. It was made with 31 spare cells and new metal
alone. No cell was added, removed, moved or resized, fill included.

The stages, with their times on 8 threads, were:

==========================  ===============================  ============
Stage                       Result                           Time
==========================  ===============================  ============
``eco-src``, ``eco-synth``  patched sources, reference       2 min
                            netlist of the patched RTL
``12_patch``                spare cells connected, 75 nets   10 s
                            changed, chain list
``13_route``                changed nets routed, every       5.5 min
                            other wire held
final, GDS                  DEF, netlist, SPEF, GDS          4 min
views, hand-off SDC         Liberty at SS, TT, FF, LEF,      14 min
                            six SDCs, MANIFEST
==========================  ===============================  ============

2 Mapping
=========

No tool computed the patch. Each new register's next-state function was
written out by hand in the table ``eco/saturation.eco``, and every input was
mapped onto a net of release 1.1. Those nets were found by
``eco/prove_nets.py``, which ranks every net of the netlist by random
simulation and proves each candidate equal or complementary to the needed
signal by SAT, with every flop output free. ``make eco-prove`` repeats the 14
proofs of the nets used (all pass). The signals that release 1.1 lacks are
built from spares.

The new signals and what carries them are listed below.

====================  ============================  ======================  ===========
Signal                Function                      Carried by              Cluster
====================  ============================  ======================  ===========
``write``             ``access & hold_we``          ``_19505_``             existing
``read``              ``access & ~hold_we``         ``_19202_``             existing
``~rst``              compute reset, inverted       ``_19181_``             existing
``rst``               compute reset                 ``net1114``,            existing
                                                    ``net1117``
address_13            ``hold_addr == 13``           INV, 2 NOR2, NAND2,     spare_54
                                                    INV
write_13_n            ``~(write & address_13)``     NAND2                   spare_54
read_13               ``read & ~rst & address_13``  NAND2, NOR2             spare_56
sum set               ``wave & sum clamp``          2 NAND2, INV            spare_20
target set            ``apply & target clamp``      INV, 2 NAND2            spare_34
residual set          ``update_shifted &            2 NAND2                 spare_13
                      residual clamp``
flag ``sum``          flop, keep, next state,       SDFH, INV, OAI22,       spare_54
                      read OR                       AOI22, AO22
flag ``target``       as above                      as above                spare_34
flag ``residual``     as above                      as above                spare_56
====================  ============================  ======================  ===========

The clamp terms come from nets of release 1.1. The southbound sum's positive
clamp exists only gated with the wave and the reset (``_24667_``, inverted)
and its negative clamp only ungated (``_24839_``), so the set is their OR
with the negative term gated by the wave (``net1145``). The regeneration
target's clamps exist as ``_14410_`` (positive, inverted) and ``_14308_``
(negative), and ``net1078`` is ``apply``. The residual's clamp exists in no
single net, but its in-range condition is the AND of ``net1048`` (bit 39
equal to bit 40 of the exact sum) and ``_23409_`` (bits 38 to 31 equal to
bit 40), which a NAND2 turns into the clamp. ``_45118_`` is
``update_shifted``.

Each flag is ``s = ~rst & (set | s & ~(write_13 & wdata))``, built as an
OAI22 (keep) and an AOI22 (next state) around the flop's QN. A read of
address 13 read 0 in release 1.1, so each flag is ORed into the D input of
``read_data`` bits 0 to 2 by the cluster's AO22, gated by ``read_13``.

3 Spare cells used
==================

The spares used are counted below by cluster and kind.

==========  ==========  ====  ====  ====  =====  =====  ====  ====  =====
Cluster     At (um)     INV   NAND  NOR   AOI22  OAI22  AO22  SDFH  Total
==========  ==========  ====  ====  ====  =====  =====  ====  ====  =====
spare_54    2.3, 53.7   3     2     2     1      1      1     1     11
spare_34    9.1, 69.7   2     2     0     1      1      1     1     8
spare_56    2.3, 80.7   1     1     1     1      1      1     1     7
spare_20    9.1, 42.7   1     2     0     0      0      0     0     3
spare_13    25.2, 29.2  0     2     0     0      0      0     0     2
Total                   7     9     3     3      3      3     3     31
==========  ==========  ====  ====  ====  =====  =====  ====  ====  =====

INV counts both the INVx4 and the INVx2 of the cluster's mux. The three
flops joined the scan chains by metal, each ahead of the nearest chain flop
on ``clk``, with that flop's SE net and its old SI net: chain 4 ahead of
``u_equalizer.u_bin_input.input_data[98]_reg``, chain 5 ahead of
``bulk_live[14]_reg`` and chain 6 ahead of
``u_reset_stretch.stretch[12]_reg``. Those chains grew from 667 to 668
flops, and the block stays full scan.

4 Routing
=========

The 75 changed nets are the 31 new nets, 14 tie nets that lost pins, the 13
existing signal nets and 7 hold register outputs that gained pins, the three
old ``read_data`` D nets, and 3 SI and 3 SE nets of the chains, counted by
their kind. ``eco/route_held.tcl`` routed them in a session read from DEF, in
which every other net was special wiring with its shapes copied from the
database, and copied their new wires back. The router needed 1 iteration
(19 violations in iteration 0, none after). It left no marker on a changed
net and no antenna violation, and ``eco/compare_wires.tcl`` found no
unlisted net, cell or pin changed.

The ECO routes were capped at M4. The shapes added and removed, by layer,
are given below. M5 and V4 lost shapes of the old routes of changed nets, so
the masks of M1 to M5 and V1 to V4 change, and those of V0, M6 to M9 and V5
to V9 do not. Sign-off's ``frozen`` check holds the latter.

=====  =====  =======
Layer  Added  Removed
=====  =====  =======
M1     238    209
M2     2090   1586
M3     2494   1569
M4     747    319
M5     0      27
V1     238    209
V2     1066   756
V3     481    180
V4     0      17
=====  =====  =======

5 Timing
========

``eco/timing.sh`` times every endpoint in one session a mode and corner,
with the extracted parasitics, the libraries of that corner only, and the
specification's derates and uncertainties. On release 1.1 it read sign-off's
figures at every endpoint within 0.01 ps. The flow's own hold ECO of release
1.1 had read 20 ps where sign-off later read +4.8 ps. A hold buffer inserted
behind a flop split the flop's net, and the half that kept the name kept the
whole extracted wire of the old net, so the flop was timed driving 7.5 fF
instead of 0.6 fF and its clock-to-output read 20.5 ps slow.

The figures after the ECO, in ps, are listed below beside release 1.1 and
sign-off's partial run of R15.

=========================  ============  ===============  ==============
Figure                     Release 1.1   ``eco/timing``   Sign-off
=========================  ============  ===============  ==============
setup, func, SS            +39.9         +18.7            +18.7
setup, shift, SS           +368.5        +303.7           +303.7
hold, func, FF             +4.8          +4.8             +4.8
hold, shift, FF            +4.8          +4.8             +4.8
hold, func, TT             +19.3         +19.3            +19.3
hold, func, SS             +40.6         +40.6            +40.6
=========================  ============  ===============  ==============

The worst setup path stays the one into ``u_regen.target[30]``. It lost
21.2 ps, because the target clamp is taken from the NAND3 before its
buffers, which now also drives a NAND2 of spare_34, 7 um away. The
buffered copies arrive 77 ps later and would leave the new target flag
with no slack. The first mapping took the clamps to a cluster 21 um away
and lost 31.6 ps there, and took the reset from the root of its tree,
which cost the reset paths 67 ps. The second mapping, which R15 is, moved
the logic and took the reset from leaf buffers.

The new paths have the slacks below, in ps.

==========================  =========  =========
Endpoint                    Setup SS   Hold FF
==========================  =========  =========
``spare_54_flop_0/D``       +118.5     +56.7
``spare_34_flop_0/D``       +78.6      +61.4
``spare_56_flop_0/D``       +44.5      +59.6
``spare_*_flop_0/SI``       +733.6     +20.6
``read_data[0..2]/D``       +303.7     +49.1
==========================  =========  =========

The ``read_data`` setup figure is that of the 1 ns limit between
``clk_reg`` and ``clk``, since the address comes from the hold registers.

6 Sign-off and checks
=====================

The full sign-off run of the ECO's configuration on R15 (with ``--record``)
ended ``SIGNOFF PASS`` with 30 checks passed; antenna (no rules in the kit),
rebuilt and levels had nothing to judge, and record wrote the figures. Among
the checks:

- ``equiv`` proved the 4,749 registers, 276 outputs and 1,114 macro inputs of
  the routed netlist equal to the patched RTL's synthesis.
- ``frozen`` found no change to the base layers, pins, pin order, outline,
  ports, clock tree or the masks of V0, M6 to M9 and V5 to V9, and its
  figures met the change's goals: ``cells_added``, ``cells_removed``,
  ``cells_moved`` and ``cells_resized`` of 0 and ``nets_rerouted`` of 75, the
  count that the mapping plans.
- ``bench`` passed its twelve runs, the saturation run joined to the register
  port's, and measured 8 bins a cycle and 3-cycle hops. ``coverage`` read
  99.7% of lines and 99.2% of branches. ``mutants`` caught 29 of 30 (the
  survivor is mutant 15 of release 1.1, caught by ``make dbuf-reads``) and 20
  of 20 control mutants.
- ``slack``, ``drc``, ``lvs``, ``crossings``, ``ir`` (0.71%) and ``power``
  (74.95 mW) passed.
- ``faults`` caught its three quick faults. The eight that need a routed
  build are planted by the ``--release`` run.

Every own check passes on R15 (README, Status). The floorplan check reads
release 1.1's database before fill, because fill removes the placement
blockages whose channel rule it checks, so it fails on any filled database,
release 1.1's included. The ECO moves no cell.

7 Misses on the way
===================

- The first mapping put the target clamp logic 21 um from its source and
  took the reset from the root of its buffer tree. Timing read +8.3 ps of
  setup at SS (32 ps lost) and 67 ps lost on the reset paths. The second
  mapping, in this record, fixed both by another choice of spare cells and
  nets.
- The first patch stopped on ODB-0370 and ODB-0372, since the spares and
  their tie nets are dont_touch. The script clears dont_touch around each
  connection and sets it again.
- ``check_floorplan`` failed its channel rule on the ECO's database, as it
  does on release 1.1's filled database (see section 6).
