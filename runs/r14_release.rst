.. ===========================================================================
.. r14_release.rst    Release 1.1, run R14
.. ===========================================================================

=======================
Release 1.1, run R14
=======================

1 Run
=====

Run R14 is ``make signoff NUM_THREADS=8 RELEASE=1.1`` in a fresh clone
beside the project's checkout, with ``build/`` an empty folder. It started at
commit bf09813, and the clone was moved forward four times while it ran, as
listed below. No step changed an input of a layout stage, so every stage ran
on the inputs of bf09813. Release 1.1 is commit 3d75750, the checkout that
the last runs judged.
``make signoff`` took 4 hours, against 59 minutes for R11, because it ran
beside other sign-off runs, the recording of R13 and a CI run on the same
15 cores, and because its last own check, the seam strip DRC, shared them
with the two seam DRC runs of the test top's release run.

=======  ===============================  ====================================
Commit   Changes                          Reached by R14
=======  ===============================  ====================================
bf09813  spare cells, hand-off SDC, ECO,  synthesis to routing
         faults under sign-off
1b6302a  run records, specification       the ECO onwards: hand-off folder,
         text, the slice's sign-off       the slice's sign-off runs, the test
         record renewed from R13          top's build and first full run
be84ff5  the scan shift check counts the  the first own checks, scan shift
         spare flops apart                among them
3235636  the test top's record renewed    the other own checks, the test
         on R14                           top's repeated full run and its
                                          release run
3d75750  the SLVT fault also swaps the    the slice's second release run
         dont_touch spare cells
=======  ===============================  ====================================

The slice came out identical to run R13: its ECO database and its final
netlist compare equal byte for byte. The hand-off folder was assembled from
it, and the test top was built from that folder alone. The manifest begins::

   design  cdeq_slice
   run     cdeq_slice
   commit  1b6302a4fe55c37ddd73b7b0feb6f51e8e9ef95f (clean)
   release 1.1

The release runs followed in the same clone, each with its own folder::

   signoff run signoff/cdeq_slice.toml --release -D build=build/cdeq_slice --out build/signoff/slice_release -j 6
   signoff run signoff/cdeq_pair.toml --release --out build/signoff/pair_release -j 4

The slice's release run started beside the last steps of ``make signoff``
and the test top's beside its repeated full run, which was made with
``signoff run signoff/cdeq_pair.toml -D build=build/cdeq_pair
-D slice=build/cdeq_slice/handoff -j 3``.

The clone lies beside the project's checkout, so its runs compare the locked
limits (``lock`` passes).

2 Verdicts
==========

The verdict lines, as printed, are given below.

=============================  ==============================================================
Run                            Verdict
=============================  ==============================================================
Slice, full                    ``SIGNOFF PASS cdeq_slice: 30 passed; not applicable: frozen,
                               antenna, rebuilt, levels``
Slice, ``--release``           ``SIGNOFF PASS cdeq_slice: 30 passed; not applicable: frozen,
                               antenna, rebuilt, levels`` (second run, at 3d75750)
Test top, first full run       ``SIGNOFF FAIL cdeq_pair (not signed off): 26 passed; failed:
                               record; open: parasitics, slack; not applicable: frozen,
                               antenna, rebuilt, goals, faults``
Test top, second full run      ``SIGNOFF OPEN cdeq_pair (not signed off): 27 passed; open:
                               parasitics, slack; not applicable: frozen,
                               antenna, rebuilt, goals, faults``
Test top, ``--release``        ``SIGNOFF FAIL cdeq_pair (not signed off): 28 passed; failed:
                               parasitics, slack; not applicable: frozen, antenna,
                               rebuilt, goals``
=============================  ==============================================================

The test top's full run inside ``make signoff`` failed its record on one
figure, the hold slack of its tool rows, which had moved from -229.2 to
-193.6 ps with the slices of release 1.1::

   FAIL  record       19 of 20 items passed, 0 s
           fail hold_slack_ns: -0.19359, recorded as -0.22917 (within 0.02)

``signoff run signoff/cdeq_pair.toml --only slack --record`` renewed the
test top's slack figures in the record (commit 3235636), and the full run
and the release run of the test top were made again after it. The slice's
full run passed its record, which R13's recording (commit 1b6302a) had
renewed. ``make signoff`` therefore ended with exit 1, missing in
``pair-signoff`` only.

The slice's first release run, at commit 1b6302a, ended
``SIGNOFF FAIL ... failed: faults``. Ten of its eleven planted faults were
caught, and the build of the SLVT fault stopped on the first spare cell,
which is dont_touch::

   ERROR faults       10 of 11 items passed, 2765 s
           error slvt_share: the fault's build failed, which is no catch ...:
           [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_22_inv_1

The fault was written on release 1.0, which had no spare cells. It now
clears dont_touch before each swap (commit 3d75750), and the release run was
made again.

The tool rows of the test top were tried again with sign-off 1.6d and fail
as before, on the same cause: sign-off finds no register at a top whose
registers all sit inside the slices, so it counts the port budgets from the
ideal edge, and it reads the 81 seam nets, joined by abutment without a
wire, as unextracted. The flat timing of both slices stands in for them and
passes (section 5).

3 Figures
=========

The slice's figures are those of R13 (run record "Spare cells, runs R12 and
R13"). Setup slack is +39.9 ps at SS in ``func`` and +368.5 ps in ``shift``,
hold slack +4.8 ps at FF in both. The outline goal reads 19,744.8 um2
against at most 19,745. The static drop is 0.71% (VDD) and 0.63% (VSS),
power 75.0 mW, clock slew 36.6 ps at TT and port skew 32.9 ps on
``clk_reg``. The test top reads 0.37% and 0.53% of drop, 149.5 mW and a
clean DRC on its default draw.


4 Worst paths
=============

The worst paths of the slice in each mode are given below, setup at SS and
hold at FF. The ``func`` excerpts are printed by ``make worst-paths`` on the
R14 database (R13's, which is identical). That script's ``shift`` sessions
leave every register behind a clock gate untimed, because OpenSTA passes no
edge through an ``ICGx1`` whose SE is held at 1, so the ``shift`` paths are
taken from sign-off's own reports of the full run
(``timing/shift/SS/setup.rpt`` and ``timing/shift/FF/hold.rpt``).

Setup at SS, ``func``, +39.9 ps. The path runs from the chain's commit number
in the top level into the regenerator, launched from the register tree and
captured behind a clock gate whose branch arrives 70.2 ps earlier. That skew
costs the path more than its 48.7 ps of wire::

   func setup SS  slack +39.9 ps
     from  last_commit[2]_reg (CLK, late clock arrival 298.3 ps, no clock gate, 8 buffers)
     to    u_equalizer.u_regen.target[30]_reg (D; CLK early arrival 228.1 ps,
           behind clock gate _89391_ (ICGx1_ASAP7_75t_R, enable net1078), 6 buffers)
     units top level -> u_equalizer.u_regen
     data  cells 776.5 ps (clock to output 96.8 ps), wires 48.7 ps, 18 cell levels
     skew  capture - launch = -70.2 ps

Hold at FF, ``func`` and ``shift``, +4.8 ps. A write-data register of bank 0,
behind the copy of the coefficient clock gate, feeds its own SRAM. The SRAM's
clock tap arrives 72.2 ps after the register's clock, against the SRAM's
50 ps hold requirement, and three ECO hold buffers, an inverter and a
placement buffer make up the rest::

   func hold FF  slack +4.8 ps
     from  u_equalizer.u_coef_store.g_bank[0].u_bank.wd_in[150]_reg (CLK, early clock arrival 136.5 ps,
           behind clock gate _89387__split (ICGx1_ASAP7_75t_R, enable u_equalizer.u_regen.coefficient_valid), 6 buffers)
     to    u_equalizer.u_coef_store.g_bank[0].u_bank.u_ram (wd_in[150]; clk late arrival 208.7 ps, no clock gate, 8 buffers)
     units u_equalizer.u_coef_store.g_bank[0].u_bank
     data  cells 123.9 ps (clock to output 33.1 ps), wires 8.0 ps, 5 cell levels
     skew  capture - launch = +72.2 ps

Sign-off's ``shift`` hold report ends on the same path with the same slack.

Setup at SS, ``shift``, +368.5 ps. The register port's held address, on
``clk_reg``, reaches the read-data register on ``clk`` within the 1,000 ps
bound of the clock crossing, which counts no clock latency. The path stays in
the register port, with 607.6 ps of data and a 22-load buffer at 81.9 ps::

   Startpoint: u_regport.hold_addr[0]_reg (rising edge-triggered flip-flop clocked by clk_reg)
   Endpoint: u_regport.read_data[14]_reg (rising edge-triggered flip-flop clocked by clk)
      22   23.8760    0.1567    0.0819    0.3854 ^ place1107/Y (BUFx2_ASAP7_75t_L)
                                          0.6076   data arrival time
                                1.0000    1.0000   max_delay
                                          0.3685   slack (MET)

The worst seam path of the test top at SS, from the flat timing of both
slices' netlists and parasitics (``make pair-flat-timing``), runs south from
the chain output register of ``u_north`` to the chain input register of
``u_south``, +466.4 ps. Its launch clock arrives 345.4 ps after the pair's
clock pin and its capture clock 297.7 ps after it, 47.7 ps earlier. The
427.7 ps of data cross an inverter and two buffers in ``u_north`` and three
ECO hold buffers, an input buffer and an AND2 in ``u_south``. The hold
buffers come from the post-route ECO, whose margin rose from 12 to 20 ps.
Release 1.0's worst southward seam path had +500.0 ps, 33.6 ps more::

   Startpoint: u_north/chain_s_sum_valid_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_south/u_chain.sum_in_valid_reg (rising edge-triggered flip-flop clocked by clk)
      0.21  345.39 ^ u_north/chain_s_sum_valid_reg/CLK (SDFHx1_ASAP7_75t_R)
     91.98  437.37 v u_north/chain_s_sum_valid_reg/QN (SDFHx1_ASAP7_75t_R)
     41.53  621.72 ^ u_north/output3280/Y (BUFx2_ASAP7_75t_L)
     24.88  646.60 ^ u_south/hold5936/Y (BUFx2_ASAP7_75t_R)
     33.43  729.51 ^ u_south/input2919/Y (BUFx2_ASAP7_75t_L)
     43.52  773.03 ^ u_south/_89372_/Y (AND2x2_ASAP7_75t_R)
            773.06   data arrival time
      0.31 1297.66 ^ u_south/u_chain.sum_in_valid_reg/CLK (SDFHx1_ASAP7_75t_R)
            1239.44   data required time
            466.38   slack (MET)

Northward, the tokens leave +554.3 ps of setup. Hold at FF across the seam
is +90.8 ps southward and +65.7 ps northward.

5 Own checks
============

``make signoff`` ran every own check on R14's builds. Each result line is
given below.

::

   xprop_reset: PASS
   scan_shift: PASS (8 of 8 chains shift and match the list)
   dbuf_reads: PASS (3 of 3 runs)
   check_floorplan: 0 of 54 items failed
   check_views: PASS (port arcs within 10 ps of the extracted netlist at SS TT FF)
   check_slvt: PASS (165 of 54505 placed standard cells SLVT, 0.30 %, limit 32 %)
   check_insertion: PASS (326.0 ps on clk, late arrival at SS, limit 350 ps)
   check_spares: PASS (58 clusters, 2.26% of the cell area, 2030 tied inputs, 116 clocked flops, 1238 rows within 20 um)
   check_handoff_sdc: PASS (114 group slacks of the hand-off SDC within 1 ps of the project SDC, modes func shift at SS TT FF)
   pair_flat_timing: PASS (setup at SS and hold at FF met in func/SS func/FF shift/SS shift/FF)
   seam_drc: PASS (every marker of the seam band repeats in a half strip)

The scan shift simulation lists the 116 spare flops apart from the 4,746
flops of the chains::

   scan_shift: build/cdeq_slice/final.odb, 4746 scan flops in 8 chains, 116 spare flops off them, iverilog

6 Planted faults
================

The planted fault of every own check is a ``[[fault]]`` of the sign-off
configuration of its level. Sign-off plants each one in a copy of the project
and its build, runs the check on a clean copy and on the planted one, and
requires the planted run to fail and print the stated line. The full runs
plant the three quick faults, and the release runs all of them.

The slice's release run caught all eleven of its faults, as listed below
with the line that each planted run printed.

==========================  ==============================================  ==============================================
Fault                       Planted                                         Line printed
==========================  ==============================================  ==============================================
xprop_reg_rdata_reset       ``reg_rdata`` without its compute reset (RTL)   ``xprop: FAIL reg_rdata``
dbuf_bank3_read_select      read select of bank 3 stuck at 1 (RTL)          ``DBUF_CHECK violation``
scan_chain_swap             SI pins of chains 0 and 1 swapped               ``scan_shift: FAIL (6 of 8 chains pass)``
scan_chain_cut              chain 4 cut at its 200th flop                   ``scan_shift: chain 4 FAIL``
floorplan_bank_orientation  west bank turned from MY to R0                  ``FAIL  bank_orientation``
views_setup_arc             one setup arc of the SS view raised by 25 ps    ``at chain_n_sum[0] (rise), 1 over 10 ps``
slvt_share                  every logic cell swapped to SLVT                ``placed standard cells SLVT, 100.00 %``
insertion_clock_root        50 kohm added on the ``clk`` pin's net          ``check_insertion: FAIL (``
spare_cluster_deleted       cluster ``spare_01`` deleted                    ``spare_01 of the placement stage is missing``
spare_input_floated         one input of ``spare_01_nand2_0`` opened        ``spare_01_nand2_0/A floats``
handoff_sdc_budget          FFT input budget of ``func`` at SS +10 ps       ``func SS: fft input setup off by``
==========================  ==============================================  ==============================================

The test top's release run caught both of its faults (``PASS  faults  2 of
2 items passed``): 1.5 ns on the southbound seam nets failed the flat timing
(``seam north to south setup slack``), and two M3 line ends 10 nm apart
across the seam failed the strip DRC (``rules fail at the seam: M3.S.1``).

