.. ===========================================================================
.. r12_r13_spares.rst    Spare cells, runs R12 and R13
.. ===========================================================================

==============================
Spare cells, runs R12 and R13
==============================

1 Runs
======

Runs R12 and R13 add the spare-cell stage of the Equalizer slice
specification, section 11.7, to the flow of release 1.0 (run R11). Both are
``make handoff NUM_THREADS=8`` on the slice, with synthesis to scan stitching
equal to R11 (the stitched databases compare equal byte for byte). R12 kept
the post-route ECO of release 1.0. R13 starts from R12's detailed route and
changes only the ECO, as described in section 3.

The spare stage placed 58 clusters, 49 on the grid and 9 added for the grid
distance rule, at the west and east edges and in the gaps of the delay buffer.
Its report begins::

   clusters 58 (49 on the grid, 9 fill-in), cells 1102, area 153.06 um2, 2.44% of 6284.7 um2
   flop master SDFHx1_ASAP7_75t_R

Of the grid clusters, 23 took their grid point, and the others moved at most
5.8 um around macros, halos, channel mouths and tap cells. The fill-in
clusters moved up to 10.0 um from the site that called for them.
``make check-spares`` passed on the final database of both runs::

   check_spares: PASS (58 clusters, 2.26% of the cell area, 2030 tied inputs, 116 clocked flops, 1238 rows within 20 um)

Its planted faults failed it, with these first misses::

   check_spares: FAIL (51 misses, first: spare_01 of the placement stage is missing; 57 clusters, ...)
   check_spares: FAIL (2 misses, first: spare_01_nand2_0 is not dont_touch; ...)   (spare_01_nand2_0/A floats)

Deleting one cluster leaves every site within 20 um of another cluster, so
that fault is caught by the count against the insertion stage and not by the
distance rule.

2 Cost against release 1.0
==========================

The figures below are from the sign-off runs of each build, except the
insertion delay (``make check-insertion``) and the utilization, which is the
placed standard-cell area, taps, fill and ties aside, over the row area.

==========================  ==================  ==================  ==================
Figure                      R11, release 1.0    R12                 R13
==========================  ==================  ==================  ==================
Placed cells                52,356              53,590              54,505
Cell area                   6,586.9 um2         6,753.0 um2         6,820.0 um2
Utilization of the rows     46.0%               47.1%               47.6%
Setup at SS, ``func``       +39.5 ps            +26.7 ps            +39.9 ps
Setup at SS, ``shift``      +360.0 ps           +366.7 ps           +368.5 ps
Hold at FF, both modes      +8.7 ps             -2.7 ps             +4.8 ps
Insertion at SS, mean       282.5 ps            272.6 ps            273.2 ps
Insertion at SS, latest     335.5 ps            325.9 ps            326.0 ps
Clock slew at TT            37.2 ps             36.5 ps             36.6 ps
Port-register skew          33.8 ps             33.0 ps             32.9 ps
Slew over the limit         none                53 pins             none
Power                       74.5 mW             74.8 mW             75.0 mW
Static drop VDD / VSS       0.76% / 0.63%       0.71%               0.71% / 0.63%
DRC                         clean               clean               clean
==========================  ==================  ==================  ==================

The spares take 145.5 um2 of logic cells and 7.6 um2 of ties, and the 116
spare flops are sinks of the ``clk`` tree, which now has 4,791 sinks. The
tree came out about 9 ps faster than R11's, so the insertion limit of 350 ps
keeps 24 ps. R13's further 67 um2 are the ECO's hold buffers. Power rose by
0.3 mW in R12 and 0.45 mW in R13.

The ECO stage, which holds most of the change, took 32 minutes in R13 and
31 minutes in R11. The run time of the whole release run is given in its
record ("Release 1.1, run R14").

3 Closure
=========

R12 failed sign-off on two checks. One SRAM write-data pin missed hold::

   fail hold/func/FF: -0.002708 ns (at least 0), u_equalizer.u_coef_store.g_bank[0].u_bank.wd_in[139]_reg/QN
        to u_equalizer.u_coef_store.g_bank[1].u_bank.u_ram/wd_in[139]; 1 of 10014 endpoints miss

The ECO had repaired it to +12.0 ps on the extracted wires of the first
route, and the route after the repair took 14.7 ps from it. This is the
same class of path as the worst hold path of release 1.0 (+8.7 ps): a write
data register of bank 0 behind a clock gate, whose clock arrives about 48 ps
before the clock of the SRAM that it feeds, with a 50 ps hold requirement at
the SRAM pin.

The other check was slew. One net of 112 loads (``net1678``, driven by
``place1679``, ``BUFx5_ASAP7_75t_L``, which fans out ``active_bank``) read
368 ps at SS on its loads against the 320 ps limit, on 53 pins::

   fail slew/func/SS: 53 pins over; worst _62145_/A1 0.3683 ns (at most 0.32)

The repair at global route had left it under the limit on estimated wires.
The spare clusters lengthened the net by moving its loads a little, and the
extracted wires loaded the buffer more.

The ECO now repairs slew and capacitance with a 10% margin on the extracted
parasitics before it repairs hold, and repairs hold with a margin of 20 ps.
R13 shows the result. The slew repair buffered the one net, and the hold
repair added 1,071 buffers (157 at 12 ps). After the route the worst hold is
+4.8 ps, so the route again took up to 15.2 ps from an endpoint, and the
margin of 20 ps covers it. Setup came out at +39.9 ps on the worst path of
release 1.0 (``last_commit[2]_reg`` to ``u_equalizer.u_regen.target[30]_reg``),
since the slew repair also sped up R12's worst path through the select net. The specification, section 12.6,
gives the margins by run.

4 Unchecked
===========

No metal-only change has been made with the spares yet, so the statement that
the clusters within 20 um of a cone cover about 30 gates and 4 flops rests on
the grid's density, not on a trial.
