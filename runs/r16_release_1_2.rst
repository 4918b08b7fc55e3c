.. ===========================================================================
.. r16_release_1_2.rst    Release 1.2, run R16
.. ===========================================================================

=======================
Release 1.2, run R16
=======================

1 Run
=====

Run R16 is ``make signoff NUM_THREADS=8`` in a fresh clone beside the
project's checkout, at commit fd3cc26, with ``build/`` an empty folder. The
clone was not moved while it ran. It rebuilt release 1.1 to GDS, signed off
that slice, applied the release 1.2 ECO (the ``SATURATION`` register, run
record "SATURATION register by metal-only ECO, run R15") to the rebuilt
routed database, signed off the ECO's slice, built the test top from the
ECO's hand-off folder, signed it off, and ran every own check. Release 1.2
is commit fd3cc26.

``make signoff`` started at 23:06 and ended at 01:56 with exit 0, after
2 hours 50 minutes, no step having missed. Its steps took:

==========================================  ===========
Step                                        Time
==========================================  ===========
Release 1.1, synthesis to GDS               45 min
Release 1.1, views and hand-off folder      5 min
Release 1.1, full sign-off                  11 min
ECO: patched sources, reference netlist,    12 min
patch, held routing (144 s), final, GDS,
views, hand-off folder
ECO slice, full sign-off                    12 min
Test top from the 1.2 hand-off, to GDS      3 min
Test top, full sign-off                     12 min
Own checks on release 1.1                   17 min
Own checks and net proofs on the ECO        14 min
Test top's flat timing                      4 min
Test top's seam DRC                         35 min
==========================================  ===========

The release runs were made in the same clone, each with its own folder,
the slice's beside the ECO slice's full run and the test top's after its
full run::

   signoff run signoff/cdeq_slice_eco.toml --release -D build=build/cdeq_slice_eco -D base=build/cdeq_slice --out build/signoff/slice_eco_release -j 6
   signoff run signoff/cdeq_pair_eco.toml --release -D build=build/cdeq_pair_eco -D slice=build/cdeq_slice_eco/handoff -D slice_run=build/signoff/slice_eco_full --out build/signoff/pair_eco_release -j 4

The clone lies beside the project's checkout, so its runs compare the locked
limits (``lock`` passes).

2 Verdicts
==========

=============================  ==============================================================
Run                            Verdict
=============================  ==============================================================
Release 1.1 slice, full        ``SIGNOFF PASS cdeq_slice: 30 passed; not applicable: frozen,
                               antenna, rebuilt, levels``
ECO slice, full                ``SIGNOFF PASS cdeq_slice_eco: 31 passed; not applicable:
                               antenna, rebuilt, levels``
ECO slice, ``--release``       ``SIGNOFF PASS cdeq_slice_eco: 31 passed; not applicable:
                               antenna, rebuilt, levels``
Test top, full                 ``SIGNOFF OPEN cdeq_pair_eco (not signed off): 27 passed; open:
                               parasitics, slack; not applicable: frozen, antenna, rebuilt,
                               goals, faults``
Test top, ``--release``        ``SIGNOFF FAIL cdeq_pair_eco (not signed off): 28 passed; failed:
                               parasitics, slack; not applicable: frozen, antenna, rebuilt,
                               goals``
``make signoff``               exit 0, no step missed
=============================  ==============================================================

3 Reproduction
==============

The hand-off folders of release 1.1 and of the ECO were also built at the
earlier commits of the misses below (section 7). Their GDS, LEF, netlist
and Liberty files have the same SHA-256 checksums as R16's, and release
1.1's final netlist compares equal byte for byte. The SPEF files differ
only in their date line and the hand-off SDCs only in the commit line of
their header. Every figure of the three full sign-off runs (release 1.1's
slice, the ECO's slice and the test top) equals the one recorded from R14
and R15 in ``runs/signoff.csv`` to every recorded digit, and ``record``
passed in each.

The ECO's manifest begins::

   design  cdeq_slice
   run     cdeq_slice_eco
   commit  fd3cc26f23628a6d89cdf26604c1676d827510c6 (clean)
   release 1.2
   base    1.1, the routed database of build/cdeq_slice

4 Figures
=========

The ECO's figures, from the full sign-off of R16, beside release 1.1's
rebuilt slice in the same run:

=================================  ===============  ===============
Figure                             Release 1.1      Release 1.2
=================================  ===============  ===============
Cells added, removed, moved,       (base)           0, 0, 0, 0
resized
Nets rerouted                      (base)           75 (goal: at most 75)
Spare cells used                   none             31 in 5 clusters
Masks changed                      (base)           M1 to M5, V1 to V4
Setup at SS, ``func``              +39.9 ps         +18.7 ps
Setup at SS, ``shift``             +368.5 ps        +303.7 ps
Hold at FF, ``func`` and           +4.8 ps          +4.8 ps
``shift``
Hold at TT / SS, ``func``          +19.3 / +40.6    +19.3 / +40.6
Power (TT, workload)               74.95 mW         74.95 mW
Static drop, VDD / VSS             0.71% / 0.63%    0.71% / 0.63%
Clock slew at TT                   36.6 ps          36.6 ps
Port skew at SS, ``clk``           10.6 ps          10.6 ps
DRC (40 of 200 windows)            pass             pass
Routing markers                    0                0
=================================  ===============  ===============

The worst setup path in ``func`` stays the one into
``u_regen.target[30]``, which loses 21.2 ps to the load that the target
clamp's spare NAND2 puts on its source (run record "SATURATION register by
metal-only ECO, run R15", section 5). The worst ``shift`` setup path is now
the register port's address into ``read_data[1]``, whose last cell is the
AO22 of spare_34 that ORs in the ``target`` flag, within the 1 ns bound of
the clock crossing. The mapping, the spares and the changed masks are those
of R15 (same record, sections 2 to 4).

5 Own checks
============

``make signoff`` ran every own check, first on release 1.1's rebuilt slice
and then on the ECO (``make eco-checks``, with the simulations on the patched
sources), and the flat timing and seam DRC of the test top built from the
release 1.2 hand-off folder. The result lines of the ECO's checks are given
below; release 1.1's are those of R14 (run record "Release 1.1, run R14",
section 5), line for line.

::

   xprop_reset: PASS
   scan_shift: PASS (8 of 8 chains shift and match the list)
   dbuf_reads: PASS (3 of 3 runs)
   check_floorplan: 0 of 54 items failed
   check_views: PASS (port arcs within 10 ps of the extracted netlist at SS TT FF)
   check_slvt: PASS (165 of 54505 placed standard cells SLVT, 0.30 %, limit 32 %)
   check_insertion: PASS (326.0 ps on clk, late arrival at SS, limit 350 ps)
   check_spares: PASS (58 clusters, 2.26% of the cell area, 1954 tied inputs, 113 clocked flops, 1238 rows within 20 um)
   check_handoff_sdc: PASS (114 group slacks of the hand-off SDC within 1 ps of the project SDC, modes func shift at SS TT FF)
   prove_saturation_nets: chain_sum_clamp PASS (result    3 nets proved, 0 candidates undecided, 9.0 s, exit 0)
   prove_saturation_nets: chain_target_clamp PASS (result    3 nets proved, 0 candidates undecided, 9.7 s, exit 0)
   prove_saturation_nets: regport_access PASS (result    5 nets proved, 0 candidates undecided, 6.8 s, exit 0)
   prove_saturation_nets: residual_clamp PASS (result    3 nets proved, 0 candidates undecided, 8.8 s, exit 0)
   pair_flat_timing: PASS (setup at SS and hold at FF met in func/SS func/FF shift/SS shift/FF)
   seam_drc: PASS (every marker of the seam band repeats in a half strip)

Chains 4 to 6 shift 668 flops each, the new flag flops among them, and the
other five chains are those of release 1.1. The spare check counts the 31
used spares apart and checks the other 1,071 as before (1,954 tied inputs
and 113 clocked flops, against 2,030 and 116 on release 1.1). The floorplan
check reads release 1.1's database before fill, since fill removes the
placement blockages that it reads, and the ECO moves no cell.

The test top's flat timing reads +9.8 ps of setup at SS and +4.8 ps of hold
at FF in ``func``, and +303.7 ps and +4.8 ps in ``shift``: the slices' own
worst paths. Across the seam, setup at SS is +466.7 ps southward and +554.3
ps northward, and hold at FF +90.7 ps and +65.7 ps, as in release 1.1.

6 Planted faults
================

The ECO slice's release run planted all eleven faults of its configuration
in copies of the project and of R16's build, and each check failed on its
fault with the stated line (``PASS  faults  11 of 11 items passed``, 1,318
s). The faults are those of release 1.1 (run record "Release 1.1, run R14",
section 6), adapted to the ECO: the reset and delay-buffer faults are
planted in the patched sources, the scan faults in release 1.1's stitched
database and the floorplan fault in its database before fill.

==========================  ===================================================
Fault                       Line printed by the planted run
==========================  ===================================================
xprop_reg_rdata_reset       ``xprop: FAIL reg_rdata``
dbuf_bank3_read_select      ``DBUF_CHECK violation``
scan_chain_swap             ``scan_shift: FAIL (6 of 8 chains pass)``
scan_chain_cut              ``scan_shift: chain 4 FAIL``
floorplan_bank_orientation  ``FAIL  bank_orientation``
views_setup_arc             ``at chain_n_sum[0] (rise), 1 over 10 ps``
slvt_share                  ``placed standard cells SLVT, 100.00 %``
insertion_clock_root        ``check_insertion: FAIL (``
spare_cluster_deleted       ``spare_01 of the placement stage is missing``
spare_input_floated         ``spare_01_nand2_0/A floats``
handoff_sdc_budget          ``func SS: fft input setup off by``
==========================  ===================================================

The test top's release run caught both of its faults (``PASS  faults  2 of
2 items passed``): the seam delay failed the flat timing and the M3 line
ends across the seam failed the strip DRC, as at release 1.1. It failed on
parasitics and slack only, the ``tool:`` rows of ``signoff/pending``, which
a release run does not take as open; the test top is not signed off, as at
release 1.1, and its flat timing stands in for those rows and passes.

7 Misses on the way
===================

Two earlier starts of ``make signoff`` for release 1.2 failed, each on a
fault in the project that a clean checkout shows and a reused build folder
did not. Each was fixed, and the run was started again from an empty
``build/`` at the fixed commit.

- At commit ad38a3b the ECO slice's sign-off found no design file
  (``error run: design: there is no file
  build/cdeq_slice_eco/src/designs/cdeq_slice_eco.json``) and failed every
  check but ``lock``. ``make eco-handoff`` builds the layout alone, and the
  patched sources and their reference netlist had been built by hand in
  R15's folder. ``make signoff`` now runs ``make eco-synth eco-handoff``
  (commit ee18c8b).
- The steps of that start after the ECO were then run by hand in its clone,
  and two of its release runs were made there. The delay-buffer read check
  of the ECO (``make eco-checks``) failed with ``dbuf_reads: FAIL (C++
  build timed out after 900 s ...)``, and so did the clean run of its
  planted fault in the ECO slice's release run. Release 1.2's bench makes a
  12 MB C++ file, which gcc did not compile at -O1 within the check's 15
  minutes; R15's own checks had run on an earlier draft of the bench. The
  check now compiles at -O0 (commit fd3cc26): 78 s for the ECO's bench and
  24 s for release 1.1's, and its planted fault still fails. Sign-off's own
  bench build also compiles that file without optimization.
