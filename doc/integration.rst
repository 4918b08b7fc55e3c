.. ===========================================================================
.. integration.rst    Notes for the top-level owner
.. ===========================================================================

=====================================
Equalizer slice integration notes
=====================================

1 Design
========

``cdeq_slice`` is delivered as a hard macro for an array of 64 copies in four
columns of 16, joined end to end into one chain. The function, floorplan and
budgets are given in the Equalizer slice specification, and the ports and
registers in the Equalizer slice interface. Figures below are targets of the
specification unless they are stated as measured. Figures that rest on the
abstract SRAM models are estimates.

2 Hand-off views
================

The Makefile builds every view from the routed database. The views are listed
below.

===========  ================================================================
View         Contents
===========  ================================================================
GDS          layout of the slice with its SRAMs
LEF          abstract with pins, obstructions and the M7 reservation
Liberty      timing models at SS, TT and FF, port arcs within 10 ps of the
             extracted macro
Netlist      final Verilog netlist
SPEF         extracted parasitics of the slice
SDC          constraints of the ``func`` and ``shift`` modes
===========  ================================================================

3 Placement and abutment
========================

Slices of a column abut north to south with no gap and in the same
orientation (R0), so the chain pins of one slice meet those of the next at the
seam without wires. Every north chain pin has its partner on the south edge
at the same offset, layer and width. The M1 and M2 rails and the M9 supply
straps also continue across the seam. Mirroring or rotating a slice breaks
the pin match and is not allowed.

Slice origins must keep the slice's grids on the top's. The y origin of a
column is a multiple of 2.16 um (8 rows, also a whole number of M4 pitches),
and the x origin a multiple of 8.64 um, which is a whole number of placement
sites (0.054 um) and of the M5 (0.048 um), M7 (0.064 um) and M9 (0.080 um)
pitches. Note that the slice height is not a whole number of M6 pitches
(0.064 um), so the M6 track grid of each slice in a column is offset by a
further 0.016 um from that of the slice below. For that reason the side pins
are on M4 and the chain pins on M5, and no pin lies on M6.

4 Routing and power
===================

The slice routes signals on M2 to M7. On M7 every third track, at
x = 0.016 + 0.192m um from the slice's west edge, is left free for top-level
nets that cross the array north to south. These tracks line up through a
whole column. M8 and M9 carry power. The M9 straps are the supply pins and
run from edge to edge, so a column can be fed from its ends or from bumps
above any slice. The M8 straps stay 0.5 um inside the north and south edges.
A signal blockage 0.1 um deep on M2 to M7 runs along both edges, open only at
the chain pins.

Static drop is shared between the levels. The slice keeps within 1.0% of the
supply measured from its M9 pins, which leaves 1.0% of the 2% per rail to the
top from its bumps to those pins.

5 Clocks and resets
===================

``clk`` (1.0 GHz) and ``clk_reg`` (250 MHz, asynchronous) enter at the middle
of the west edge. The slice's tree is built for an insertion delay of at most
350 ps at SS, the same in every copy, so the top balances the clock to the
``clk`` pins of neighbouring slices. The port budgets assume the external
delays of the specification, section 12.3, counted from the mean clock arrival.

Both reset pins are asynchronous and active low, and both clocks must run
while they are low. Each pin must stay low for at least 32 ``clk`` cycles and
4 ``clk_reg`` cycles. A reset of one slice alone is allowed in mid-traffic.
Its neighbours see its chain outputs go to zero on a clock edge, and the
chain recovers with the next token. ``test_mode`` must be low in functional
operation because it bypasses the reset synchronizers.

6 Chain
=======

The partial sums travel south from the head and the tokens travel north from
the end. The ``ROLE`` register of the slice at the north end of the chain is
set to head, and that of the slice at the south end to end. Every other slice
is neither. The tie-offs at the two ends are listed below.

==============  =========================================  ==================
Slice           Port group                                 Connection
==============  =========================================  ==================
Head            ``chain_n_sum_valid``, ``chain_n_sum``     tied low
Head            ``chain_n_curv_valid``, ``chain_n_curv``,  left open
                ``chain_n_count``, ``chain_n_commit``
End             ``chain_s_curv_valid``, ``chain_s_curv``,  tied low
                ``chain_s_count``, ``chain_s_commit``
End             ``chain_s_sum_valid``, ``chain_s_sum``     left open
==============  =========================================  ==================

The slice ignores the tied inputs in those roles. Within a column the chain
joins by abutment. Where the chain turns from the bottom of one column to the
top of the next, it is a top-level wire. Its delay and the port paths of the
two slices from their Liberty models must fit one ``clk`` period with the
30 ps uncertainty. A register there would delay the tokens without lowering
their count, and the slices beyond it would then no longer count down to the
same cycle. Slices of one polarization must receive their block
starts in the same cycle so that they swap on the same block.

7 Software
==========

Every slice is configured after reset by writing ``BULK``, ``BASE``, ``GAIN``,
``DELAY`` and ``ROLE`` and then setting ``CONTROL.enable``. A new bulk
curvature or base bin is made live by the commit sequence of the Equalizer
slice interface, section 7.2, which waits for ``commit_busy`` of the end
before and after writing the pending registers and the command. A slice that
is reset alone is reconfigured with the values that the others hold live, and
it outputs zero data until its first token after configuration.
