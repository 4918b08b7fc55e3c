.. ===========================================================================
.. r08_r10_hold_eco.rst    Post-route hold ECO and the signed-off slice
.. ===========================================================================

==============================================
R08 to R10 Post-route hold ECO and sign-off
==============================================

1 Purpose
=========

Run R07 missed hold at FF by 3.1 ps at ten chain input endpoints, after the
global route stage had repaired hold with a 10 ps margin on estimated wires.
These runs add a post-route hold ECO stage on the extracted parasitics of the
routed database (``flow/eco.tcl``, ``make eco``) and take the slice to a full
sign-off run. Each run was built with ``make`` on 8 threads.

=====  ==========================================================  =========
Run    Content                                                     Reached
=====  ==========================================================  =========
R08    RTL before the read-data reset change, used to develop the   detailed
       ECO stage                                                    route
R09    committed RTL, ECO stage at a 6 ps margin                   views
R10    R09's routed database, ECO stage at a 12 ps margin          sign-off
=====  ==========================================================  =========

2 Developing the stage on R08
=============================

The first version extracted the routed database in the ECO session itself,
repaired hold and ran an incremental detailed route. The router stopped::

   Error: checkConnectivity break, net chain_n_sum[17]
   Segmentation fault

Extraction drops the router's patches from the database in memory, which
the final stage already notes. The extraction now runs in a session of its
own (``flow/extract.tcl``) and the ECO session reads its SPEF.

The next route kept the existing wires and destroyed only those of the
changed nets. It stopped 60% into its first pass on an untouched pin::

   [ERROR DRT-1231] Pin u_equalizer.bin_data\[143\]_reg/SE does not have access point

The flop lies at (143.4, 82.9) um, far from the 20 hold buffers at the chain
inputs near x = 22 um, so two sites of padding around the new cells did not
help. Removing that net's wire and routing again in the same session got past
the pin but left 191 markers, 89 of them shorts on the router's 4 um worker
boundaries. The stage now removes every signal wire and routes the block
again on its guides, which the router finished with no marker in about
10 minutes, the same time as the original detailed route.

3 Margin
========

The table gives the stage reports at FF (hold) and SS (setup), on extracted
parasitics before and after the ECO.

===========================  =========  =========  ========  =======
Database                     Hold WNS   Hold TNS   Setup     Buffers
===========================  =========  =========  ========  =======
R09 detailed route           -3.1 ps    -10.2 ps   +41.1 ps  --
R09 after ECO at 6 ps        -2.4 ps    -2.4 ps    +40.6 ps  13
R10 after ECO at 12 ps       +8.7 ps    0          +39.5 ps  167
===========================  =========  =========  ========  =======

At 6 ps the new route read a write-data pin of bank 1 (``wd_in[24]``, fed
through ``hold4909`` and ``place1292``) 8.4 ps below its repaired value. The
full route moves every wire a little, so the margin must cover that change.
At 12 ps, 180 endpoints were repaired with 167 buffers and none came out
negative.

4 Outline
=========

The register port's read data now clears on a register reset (interface
specification, section 9.3). Synthesis of that RTL gave 5,832.8 um2 of cells
against 5,731.1 um2 before, and the outline stepped from 194.40 x 97.20 um to
198.72 x 99.36 um at 50.99% starting utilization. The height of 97.20 um
would give 53.29%, further from 52%. The floorplan check now passes the one
of the two neighbouring 8-row heights whose utilization lies nearer 52%.

5 Sign-off
==========

``signoff run signoff/cdeq_slice.toml -D build=build/r10 --record`` ended::

   SIGNOFF PASS cdeq_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The main figures follow.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
Setup slack, SS             +39.5 ps (func), +57.1 ps (shift)
Hold slack, FF              +8.7 ps, bank 1 ``wd_in[24]``, both modes
Clock latency at SS         282.5 ps mean (``clk``), 141.9 ps (``clk_reg``)
Port-register skew          11.1 ps (``clk``), 33.8 ps (``clk_reg``) at SS
Clock slew at TT            37.2 ps
Power at TT                 74.5 mW (estimate, typical-only SRAM views)
Static drop                 VDD 0.76%, VSS 0.63%
DRC, LVS                    drc and lvs checks pass, 0 violations
Mutants, coverage           29 of 30 and 19 of 20 (20 of 20 with the
                            later bench); 99.7% lines, 98.8% branches
Synthesized cells           48,405; 52,356 placed after the ECO
==========================  ==================================================

The own checks were run on R10 with ``make own-checks``: the four-state reset
simulation and the scan shift simulation (8 chains of 667 flops) passed,
``check_slvt`` gave 0.28% and ``check_insertion`` 335.5 ps (limit 350 ps),
and the floorplan check passed all 54 items on the routed database before
fill. ``check_views`` fails on the clock-to-output arcs only, as listed in
the pending list.

6 Not done
==========

R08 was not taken past the ECO trials, since its RTL was superseded. The
sign-off run left two mutants alive in the slice bench. The commit flight
constant (mutant 108) is now caught by a check in the ``launch`` run that
``commit_busy`` falls exactly 1,023 cycles after the launch. The read select
of delay buffer bank 3 stuck at 1 (mutant 15) still survives: the extra reads
happen only in cycles whose data the correlator never selects, so no port
shows them. The sign-off command's analysis of unused RAM reads did not set
it aside on this design.
