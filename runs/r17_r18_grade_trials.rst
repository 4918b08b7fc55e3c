==============================================
1.1 GHz grade, trial runs R17 and R18
==============================================

1 Runs
======

Both trials built the slice from synthesis to GDS at the 1.1 GHz grade's
908 ps period, on 8 threads, with release 1.2's function folded into the
sources (commit 0927473). They differ as follows.

=====  ==========================================================================
Run    Flow
=====  ==========================================================================
R17    release 1.2's flow with the grade file only: synthesis targets 908 ps,
       and every mode constraint takes its period, budgets and bounds from it
R18    R17 with ``test_mode`` held at 0 in every layout stage and each scan chain
       ending on the flop nearest its ``scan_out`` pin (commit 4f84fa4)
=====  ==========================================================================

Both runs were signed off as ``cdeq_slice_1100`` with the folded bench, and
R18 as ``cdeq_slice`` too. The sign-off runs of R17 and R18 at 908 ps and of
R18 at 1.0 GHz ended as follows.

=========================  ==============  ==============  ==============
Figure                     R17, 908 ps     R18, 908 ps     R18, 1.0 GHz
=========================  ==============  ==============  ==============
Verdict                    FAIL (record)   PASS, 29        PASS, 29
Setup at SS                +21.5 ps        +30.3 ps        +120.6 ps
Hold at FF                 +11.1 ps        +12.9 ps        +12.9 ps
Power                      81.83 mW        81.84 mW        74.41 mW
Cell area                  6,667.2 um2     6,659.6 um2     6,659.6 um2
Synthesized cells          46,851          46,851          46,851
Die                        18,895.7 um2    18,895.7 um2    18,895.7 um2
=========================  ==============  ==============  ==============

R17's only failed check was ``record``, which had no row for the new level
yet.

2 Where the 92 ps came from
===========================

The release 1.1 flow stopped repairing at +5 ps of margin, so at 1.0 GHz its
worst path kept +39.9 ps and nothing more was asked of synthesis or
placement. At 908 ps synthesis maps for the shorter period, placement is
driven by it, and the repair stages work to the new target. No clock tree,
floorplan or RTL change was needed for setup. The failing endpoints at each
stage were sorted by class.

- After the clock tree of R17, every register path met 908 ps on the
  placement estimate (+5.3 ps after repair, hold +6.7 ps).
- At global route of R17, before repair, the worst setup slack was
  -80.2 ps (TNS -6,337 ps). The three worst paths ran from ``rst_n`` through
  the test-mode reset bypass into ``u_loop_filter.integrator``. The flow
  freed ``test_mode`` after reading the functional constraints, so it timed
  that bypass against the functional reset bound, counted from the mean
  register arrival. Sign-off never times the bypass in ``func``, and in
  ``shift`` it leaves about 240 ps. After repair they were still the only
  misses (-16.8 ps), with the first register path at +5.3 ps.
- The register paths that failed at global route before repair fell into
  two classes, both mended by the stage's own repair: a select of high
  fanout (``active_bank_reg`` into the crossfade's ``active_data``, -53.8 ps
  in R18, five buffer levels and a capture branch 45 ps early) and logic
  depth (``u_chain.token_commit[2]_reg`` into ``u_regen.target``, -36.2 ps,
  release 1.1's worst path). No endpoint failed on wire across the macros
  or on an SRAM pin.

R18 holds ``test_mode`` at 0 in every stage, which leaves the bypass to the
``shift`` mode's bound, and its global-route repair ended at +5.3 ps with no
``rst_*`` path among the worst::

   R17 9_groute  setup_wns_SS  -16.8 ps  setup_tns_SS  -174.1 ps   (rst_n -> u_loop_filter.integrator[12])
   R18 9_groute  setup_wns_SS   +5.3 ps  setup_tns_SS     0.0 ps   (g_cmul[1] total -> limited)

3 Findings of the trials
========================

3.1 Outline
-----------

The floorplan script sized the outline from the synthesized cell area. The
netlist synthesized for 908 ps is smaller than release 1.2's, so both trials
came out at 194.40 x 97.20 um (18,895.7 um2) instead of release 1.2's
198.72 x 99.36 um, and every pin moved. The macro would not have dropped into
the array. The floorplan script now fixes release 1.2's outline, and the
floorplan check compares the outline with it. On R18's placed database the
check fails on exactly that item::

   FAIL  utilization  outline 194.40 x 97.20 um, release 1.2's 198.72 x 99.36 um, 52.46 % at floorplan ...
   check_floorplan: 1 of 54 items failed

``scripts/compare_lef_pins.py`` compares the pins of two LEF views. On R18's
LEF against release 1.2's (run R16) it reports 522 differences and fails.

3.2 Insertion delay
-------------------

The own insertion check read 353.5 ps on R17 and 344.1 ps on R18 against the
limit of 350 ps at SS::

   check_insertion: clk       4780 sinks, late  272.0 to  344.1 ps, early  229.8 to  298.7 ps
   check_insertion: PASS (344.1 ps on clk, late arrival at SS, within the limit of 350 ps)

The tree is now built of SLVT buffers (``BUFx12``, root ``BUFx24``, port
buffer ``BUFx16f``). The clock tree stage alone, run on R18's placement,
took the latest ``clk`` arrival at SS from 302.6 to 264.9 ps, the mean from
285.2 to 247.0 ps and the spread from 51.4 to 41.6 ps. The 540 clock buffers
raise the SLVT share to about 1.3% of the placed cells.

3.3 Scan outputs of the test top
--------------------------------

On R17's hand-off, the test top's flat timing at 908 ps failed ``func`` at
SS by -0.70 ps, from ``u_north`` ``g_cmul[3]`` ``limited[7]_reg`` to
``scan_u0_out[0]``, whose budget is half the period. The chain ended where
its band ended, across the core from the pin. R18 ends each chain on the
flop nearest its ``scan_out`` pin.

4 The flow's timing view
========================

Run R15 found that the post-route hold repair timed a net split by a buffer
with the old net's whole extracted wire. The ECO stage now keeps the
placement estimate under the extracted parasitics, so that the resizer
estimates each net that it changes on its Steiner tree while every other net
stays as extracted. The flow's figures after the ECO route, from a fresh
extraction, and sign-off's agree within 0.1 ps on both trials.

====================  ===============  ===============
Figure                R17              R18
====================  ===============  ===============
Flow, setup at SS     +21.5 ps         +30.3 ps
Sign-off, setup SS    +21.47 ps        +30.26 ps
Flow, hold at FF      +11.1 ps         +12.9 ps
Sign-off, hold FF     +11.10 ps        +12.95 ps
ECO cells added       1,104            1,026
====================  ===============  ===============

The hold repair works to a 20 ps margin in both modes at once. The ECO route
moves the wires of the repaired nets, which left 124 (R17) and 48 (R18)
endpoints under that margin after the route, all above zero.

5 Not checked on the trials
===========================

The test tops were not signed off on the trials, and the own checks other
than insertion, views, hand-off SDC and flat timing were not run on them.
