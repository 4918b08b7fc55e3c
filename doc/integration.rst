.. ===========================================================================
.. integration.rst    Notes for the top-level owner
.. ===========================================================================

=====================================
Equalizer slice integration notes
=====================================

1 Design
========

``cdeq_slice`` is a hard macro of 198.72 x 99.36 um that equalizes 512 bins
of one polarization at 1.1 GHz or 1.0 GHz. The chip holds 64 copies in four
columns of 16, joined end to end into one chain. Partial sums travel south
along the chain and tokens travel north. Within a column the copies abut north
to south, so the chain joins at each seam without a wire. The function, floorplan and
budgets are given in the Equalizer slice specification, and the ports and
registers in the Equalizer slice interface.

One layout serves two speed grades, 1.1 GHz with ``clk`` at 908 ps and
1.0 GHz with ``clk`` at 1,000 ps (Equalizer slice specification, section
9.2). At its pins the macro is that of release 1.2 at both grades. The
outline, the pins with their positions, layers, widths and order, the ports,
the third of the M7 tracks left to the top, the M8 and M9 grid and the
pairing of the chain pins are unchanged, so an array plan made for release
1.2 takes the macro at either grade. The grades differ only in the
constraints that the top applies. The hand-off files that the top takes for
each grade are listed below (section 10).

=======  ========  =======================================  =================================
Grade    ``clk``   Constraints                              Liberty models
=======  ========  =======================================  =================================
1.1 GHz  908 ps    ``cdeq_slice_1100_<mode>_<corner>.sdc``  ``cdeq_slice_<corner>.lib``,
                                                            ``cdeq_slice_<corner>_early.lib``
1.0 GHz  1,000 ps  ``cdeq_slice_1000_<mode>_<corner>.sdc``  the same models
=======  ========  =======================================  =================================

The abstract, layout, netlist, parasitics and Liberty models are the same
files at both grades (section 9).

Measured figures come from run R24, release 2.2, which is ``make signoff``
from a clean checkout at commit 37533b6 with an empty build folder. R24
builds the slice and its hand-off folder at the 1.1 GHz grade, then the test
top ``cdeq_pair`` from that folder alone, and signs both off at both grades.
Figures that sign-off does not report were measured in OpenROAD, one session
a corner, on the databases of the trial build R23 at commit f22f869. Its final
database, GDS, netlists, views and abstract are the same files as R24's, and
its parasitics and hand-off constraints differ only in their date and commit
lines. A figure is given for each grade where the
grade changes it. Figures that rest on the typical-only SRAM views are marked
as estimates.

2 Placement and abutment
========================

2.1 Column
----------

A column is 16 slices stacked with no gap, 198.72 um wide and 1,589.76 um
tall. Every slice is placed R0. The abstract declares no symmetry, and a
mirrored or rotated slice would move its chain pins off their partners and
its reserved M7 tracks off the column's grid. The origin of every slice must
keep the slice's grids on those of the top, as listed below.

======  =========================  ===========================================
Axis    Origin                     Grids kept
======  =========================  ===========================================
y       multiple of 2.16 um        8 rows of 0.27 um, 45 M4 tracks of 0.048 um
x       multiple of 8.64 um        160 sites of 0.054 um, 180 M5 tracks of
                                   0.048 um, 135 M7 tracks of 0.064 um, 108 M9
                                   tracks of 0.080 um
======  =========================  ===========================================

The slice height is 46 steps of 2.16 um, so every slice in a column keeps the
y grid. It is not a whole number of M6 pitches (1,552.5 of 0.064 um), so the
M6 track grid of each slice is offset by half a pitch from that of the slice
below. For that reason the side pins are on M4, the chain pins on M5 and no
pin is on M6. The rows stop one row (0.27 um) short of the north and south
edges, so no rail, well or cell meets the seam.

2.2 Chain pins
--------------

Each chain pin is a rectangle 0.024 um wide and 0.24 um deep on M5, on the
north or south edge, 81 on each. They run from x = 10 um eastward on M5
tracks clear of the M5 supply straps, 0.384 um apart, with a wider step where
a strap passes. Every north pin has its partner on the south edge at the same
offset, layer and width, so ``chain_s_*`` of one slice lands on ``chain_n_*``
of the slice below. The table below gives the pins of the abstract of run R24
by bus, as runs of evenly spaced pins. Offsets are pin centres from the
slice's west edge.

.. include:: chain_pins.rst

2.3 Seam strip
--------------

A signal routing blockage 0.1 um deep runs along the north and south edges on
M2 to M7, open only at the chain pins. With the inset rows it keeps every
signal wire and every cell of a slice at least 0.2 um from those of its
neighbour, except the chain pins, which meet. The M8 straps stay at least
0.5 um from both edges, and the M9 supply pins run from edge to edge and
continue across the seam.

Sign-off's DRC of the test top runs the platform's deck on a random draw of
97 of the die's 484 windows of 10 um, so it covers only part of the 44
windows along the seam. ``make seam-drc`` covers the whole seam. It runs the
same deck on a strip one window high on each side of the seam and on the
strip's two halves, and fails on any marker of the strip that neither half
repeats, which only the abutment can cause. On the test top of run R24 it
passed, every marker of the seam band being repeated in a half strip.

3 Routing over the slice
========================

The slice routes its signals on M2 to M7 and carries power on M8 and M9. The
layers that the top may use over the slice are read from the obstructions of
the abstract and listed below.

========  ====================================  ===============================
Layer     Open to the top                       Blocked in the abstract
========  ====================================  ===============================
M1 to M6  nothing                               the whole outline
M7        1,035 reserved tracks at              the other tracks
          x = 0.016 + 0.192m um (m = 0 to
          1,034), open 0.048 um either side
          of the track centre, edge to edge
M8        the gaps between the slice's straps   18 bands of 1.6 um, VDD centred
                                                at y = 6.567 + 10.8k um and
                                                VSS at y = 11.583 + 10.8k um
                                                (k = 0 to 8)
M9        everything outside the supply pins    nothing
========  ====================================  ===============================

The reserved tracks are every third M7 track, evenly interleaved, and they
line up through a column and across columns whose origins keep the 8.64 um
grid. The final DEF of run R24 has no M7 wire or via on them and none in the
seam strips, and the abstract leaves them open from edge to edge, so the top
can carry M7 nets across the seams of a column. The test top uses M8 and
M9 over the slices for its own grid (Equalizer slice specification,
section 13.4).

4 Power
=======

4.1 Supply pins
---------------

The supply pins are the slice's M9 straps. They run the full height and
continue across every seam, so the pins of a column form straight lines 16
slices long. Their positions are given below, as offsets of the strap centre
from the slice's west edge.

=====  =====  ========  ========  =======================  =====
Net    Layer  Width um  Pitch um  Centres                  Count
=====  =====  ========  ========  =======================  =====
VDD    M9     1.6       10.8      x = 5.4 + 10.8k um       18
VSS    M9     1.6       10.8      x = 10.8 + 10.8k um      18
=====  =====  ========  ========  =======================  =====

VDD and VSS therefore alternate every 5.4 um. Inside the slice the grid runs
M1 and M2 rails on every row, M5 straps at 2.7 um (1.08 um over the SRAMs),
M6 straps at 5.4 um and M8 straps at 10.8 um for each net, joined to M6 by via
stacks on unreserved M7 tracks. The ends of the rails and of the M6 and M8
straps on the west and east edges appear in the abstract as pin shapes too.
The top connects at M9 only, and the test top keeps its rows 1.08 um clear of
the west and east edges.

4.2 Static drop
---------------

The static drop allowed per rail is 2% of the supply. It is shared between
the levels because their drops add, so the slice takes 1.0% from its M9 pins
and the top keeps 1.0% from its bumps to those pins (Equalizer slice
specification, section 12.5). The shares are the same at both grades. At
1.0 GHz the analysis assumes 5.0 mW for each ``fakeram7_64x256`` and 3.0 mW
for each ``fakeregfile_128x64``, and at 1.1 GHz 5.5 mW and 3.3 mW, since the
SRAM power scales with the clock. The drops that sign-off measured on run
R24 are given below.

=========================  ======  =======  =====  =====
Level                      Share   Grade    VDD    VSS
=========================  ======  =======  =====  =====
Slice, from its M9 pins    1.0%    1.1 GHz  0.83%  0.80%
Slice, from its M9 pins    1.0%    1.0 GHz  0.75%  0.73%
Test top, from its bumps   1.0%    1.1 GHz  0.41%  0.58%
Test top, from its bumps   1.0%    1.0 GHz  0.37%  0.53%
=========================  ======  =======  =====  =====

The slice's sign-off reads 83.90 mW at 1.1 GHz and 76.29 mW at 1.0 GHz on
run R24, estimates on the typical-only SRAM views. The test top's figures are
estimates too, since sign-off applies each slice's power at one node near its
centre, at the slice's figure of its grade from the trial build of the same
layout, run R23 (83.9 and 76.3 mW). Its bumps are 12 um pads, each centred on
one M9 strap of its net, with VDD and VSS alternating along every row and the
rows 24.3 um apart through each slice's centre. A top that feeds a column
must hold its own drop to the M9 pins within 1.0% with every slice drawing
its power at the grade's clock.

5 Clocks
========

5.1 Pins
--------

``clk`` (908 ps at 1.1 GHz, 1,000 ps at 1.0 GHz) and ``clk_reg`` (250 MHz,
asynchronous to ``clk``) enter on the west edge, ``clk`` at its middle, with the resets and test controls near
them. These pins are listed below. Each is 0.024 um wide and 0.24 um deep on
M4, and its capacitance is read from the views of run R24.

=============  ===========  ==================================
Pin            y centre um  Capacitance SS / TT / FF fF
=============  ===========  ==================================
``clk``        49.692       2.56 / 2.76 / 3.06
``rst_n``      69.612       1.15 / 1.18 / 1.23
``test_mode``  73.692       4.52 / 4.75 / 5.12
``scan_en``    73.932       1.28 / 1.37 / 1.50
``rst_reg_n``  74.172       1.05 / 1.09 / 1.13
``clk_reg``    74.412       6.91 / 7.30 / 7.90
=============  ===========  ==================================

5.2 Insertion delay
-------------------

Every slice has the same clock tree. Its insertion delay was measured on the
extracted slice of run R24 in OpenROAD, one session a corner, with the
functional constraints and propagated clocks. The constraints drive each
clock pin from a ``BUFx2_ASAP7_75t_R`` and derate by 5% (early 0.95, late
1.05). The arrivals at the register clock pins are given below in ps. The
mean is the average over the registers of the midpoint between each
register's early and late arrival, and the port budgets of section 6 count
from it. The arrivals do not depend on the grade. The SRAM clock pins rest
on the typical-only SRAM views and are estimates.

======  ===========  =====  ==============  ==============  ==============
Corner  Clock        Mean   Late,           Late,           Early,
                            registers       SRAMs           registers
======  ===========  =====  ==============  ==============  ==============
SS      ``clk``      242.0  232.8 to 278.4  281.6 to 286.4  196.9 to 240.0
TT      ``clk``      192.7  179.4 to 226.3  223.1 to 230.1  153.1 to 195.2
FF      ``clk``      166.6  151.4 to 199.1  191.6 to 201.4  130.2 to 172.2
SS      ``clk_reg``  127.3  106.8 to 171.7  none             90.3 to 143.3
TT      ``clk_reg``   94.1   79.2 to 125.4  none             67.5 to 105.8
FF      ``clk_reg``   77.0   64.9 to 101.5  none             55.8 to  86.4
======  ===========  =====  ==============  ==============  ==============

The ``clk`` tree has 4,868 register sinks and 6 SRAM sinks, and the
``clk_reg`` tree 77 register sinks. The register sinks of ``clk`` include the
116 spare flops of the 58 spare cell clusters (Equalizer slice specification,
section 11.7), which count in the mean and the ranges like any other
register. The latest arrival at SS is 286.4 ps, at an SRAM, against the
specification's 350 ps, a limit that holds at both grades. The latest at a
register is 278.4 ps.

The views carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, the same in the late and the
early view of a corner. They are the earliest early and the latest late
arrival over every register and SRAM clock pin, with an ideal edge at the pin
and no derate. Measured that way on run R24, the arrivals agreed with the
arcs to 0.01 ps. The rise arcs are given below in ps, with the mean arrival
for an ideal edge beside them. The maximum of ``clk`` ends on an SRAM clock
pin at every corner and is an estimate.

======  ===============  ===============  ====================
Corner  ``clk``          ``clk_reg``      Mean, ideal edge
        min / max        min / max        ``clk`` / ``clk_reg``
======  ===============  ===============  ====================
SS      195.4 / 258.0    64.3 / 127.9     228.4 /  93.8
TT      153.3 / 209.5    51.2 /  96.6     183.7 /  72.6
FF      131.2 / 184.9    44.8 /  80.9     160.1 /  62.0
======  ===============  ===============  ====================

The insertion grows with the transition at the pin, which the scalar arcs do
not model. At SS the mean of ``clk`` is 242.0 ps behind a ``BUFx2`` and
228.4 ps behind an ideal edge, and that of ``clk_reg``, whose pin load is
6.9 fF, 127.3 against 93.8 ps. The top must drive each clock pin with a strong
buffer close to it and confirm the result in flat timing.

5.3 Balancing the top's tree
----------------------------

The top balances its tree to the slices' clock pins, each slice being a sink
that adds its own insertion behind the pin. Two rules follow from the chain
and the port budgets.

* Neighbouring slices exchange the chain in both directions every cycle. Any
  delay by which the top's clock reaches the capturing slice's pin later than
  the launching slice's pin comes off the hold margin at the seam, and any
  delay the other way comes off the setup margin.
* Top-level registers that face the slice's ports (FFT, error, IFFT and
  register port) must be clocked at the slice's mean register arrival, which
  is the arrival at the slice's pin plus the mean of section 5.2. The port
  budgets of section 6 assume this.

The test top feeds both slices from one ``BUFx12f_ASAP7_75t_R`` root per clock,
4 um from its west edge and halfway between the two pins, without a tree
builder. Its arrivals at the slice pins after extraction are given below,
late at SS and early at FF (run R24). The late arrivals of ``clk`` at FF are
31.8 ps at ``u_north`` and 28.5 ps at ``u_south``.

=============  ===============  ===============
Pin            ``u_north``      ``u_south``
=============  ===============  ===============
``clk``        53.6 / 27.5 ps   50.3 / 24.5 ps
``clk_reg``    78.8 / 41.7 ps   77.4 / 40.5 ps
=============  ===============  ===============

The worst chain paths across its seam in the flat timing of both slices'
netlists and parasitics are given below for each grade (run R24,
``make pair-flat-timing``). Hold does not depend on the grade.

=====================================  ===========  ===========  ==========
Path                                   Setup, SS,   Setup, SS,   Hold, FF
                                       1.1 GHz      1.0 GHz
=====================================  ===========  ===========  ==========
``u_north`` sums south to ``u_south``  +453.4 ps    +545.4 ps    +97.4 ps
``u_south`` tokens north to            +484.8 ps    +576.8 ps    +70.2 ps
``u_north``
=====================================  ===========  ===========  ==========

These figures already hold the spread of the chain registers inside each
slice. At FF the registers behind the chain inputs see ``clk`` 180.0 to
185.2 ps late and those behind the chain outputs 155.6 to 161.1 ps early
(run R24). The northward hold margin of 70.2 ps binds. It was measured with
the test top's own skew between the two pins at FF, the late arrival at
``u_north`` 7.3 ps after the early arrival at ``u_south``, so the margin with
no skew between the pins is 77.5 ps. The rule keeps the measured margin and
leaves that skew in reserve: at FF the late arrival at the ``clk`` pin of
any slice must stay less than 70 ps after the early arrival at the ``clk``
pin of either neighbour. The southward hold margin (+97.4 ps) and setup
leave more room.

6 Port budgets and resets
=========================

6.1 Budgets
-----------

External delays count from the slice's mean register clock arrival
(section 5.2). The constraints add a setup uncertainty of 30 ps on ``clk`` and
100 ps on ``clk_reg``, a hold uncertainty of 8 ps, 5% OCV (10% on the SRAMs),
a ``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output. In
``func`` the maximum external delay of a group on ``clk`` is a share of the
``clk`` period, 45% for the FFT and IFFT bins, 55% for the error bins and 50%
for the chain and scan pins. The register port and scan chain 7 have 2.0 ns
of ``clk_reg``. In ``shift`` every group has 5,000 ps, half the tester
period. The budgets of the ``func`` mode are also the sign-off limits of the
slice at each grade. The external delays are listed below in ps, maximum and
minimum.

=============  ===============================  =======  ===========  ===========  =========
Group          Pins                             Clock    ``func``,    ``func``,    ``shift``
                                                         1.0 GHz      1.1 GHz
=============  ===============================  =======  ===========  ===========  =========
FFT in         ``fft_valid``, ``fft_sop``,      clk      450 / 0      408.6 / 0    5,000 / 0
               ``fft_data``
Error in       ``err_valid``, ``err_data``      clk      550 / 0      499.4 / 0    5,000 / 0
IFFT out       ``ifft_valid``, ``ifft_sop``,    clk      450 / 0      408.6 / 0    5,000 / 0
               ``ifft_data``
Chain in       ``chain_n_sum*``,                clk      500 / 0      454 / 0      5,000 / 0
               ``chain_s_curv*``,
               ``chain_s_count*``,
               ``chain_s_commit*``
Chain out      ``chain_s_sum*``,                clk      500 / 0      454 / 0      5,000 / 0
               ``chain_n_curv*``,
               ``chain_n_count*``,
               ``chain_n_commit*``
Register port  ``reg_req``, ``reg_we``,         clk_reg  2,000 / 0    2,000 / 0    5,000 / 0
               ``reg_addr``, ``reg_wdata``,
               ``reg_ack``, ``reg_rdata``
Scan 0 to 6    ``scan_in[6:0]``,                clk      500 / 0      454 / 0      5,000 / 0
               ``scan_out[6:0]``
Scan 7         ``scan_in[7]``, ``scan_out[7]``  clk_reg  2,000 / 0    2,000 / 0    5,000 / 0
=============  ===============================  =======  ===========  ===========  =========

The clock periods are listed below in ps for each grade, with the bound that
the constraints put on the reset pins and on the paths between the clocks.

=======  ========  ============  ============  ==========
Grade    ``clk``,  ``clk_reg``,  Both clocks,  Bound,
         ``func``  ``func``      ``shift``     both modes
=======  ========  ============  ============  ==========
1.0 GHz  1,000     4,000         10,000        1,000
1.1 GHz  908       4,000         10,000        908
=======  ========  ============  ============  ==========

The reset pins get that bound to every register and no hold check. In
``func`` the bound counts from the mean register clock arrival, and in
``shift`` from the tester's edge at the pin. ``scan_en`` and ``test_mode`` are
constants, 0 in ``func`` and 1 in ``shift``. Paths between ``clk`` and
``clk_reg`` end on synchronizers or on words held for a synchronized
handshake, and they take the same bound of one compute period without hold
checks, in ``shift`` as well as in ``func``.

6.2 Resets
----------

``rst_n`` resets the compute domain and ``rst_reg_n`` the register domain.
Both are asynchronous and active low, and each passes a two-flop synchronizer
in its own domain. Each must be held low for at least 32 ``clk`` cycles and
4 ``clk_reg`` cycles, and both clocks must run while either is low. The
interface specification sets no order between them. At power-up they are
asserted together, and they may be released in either order, since a
register request waits until both domains have left reset. The edges are
listed below. Here ``e`` and ``f`` are the first ``clk`` edges that sample
``rst_n`` low and high, and ``g`` and ``h`` the first ``clk_reg`` edges that
sample the pin low and high (Equalizer slice interface, section 9.1).

=============  ======================================  ========================
Pin            Enters reset                            Leaves reset
=============  ======================================  ========================
``rst_n``      ``reg_ack`` low and ``reg_rdata`` zero  ``clk_reg`` side from
               from ``clk_reg`` edge ``g + 2``,        edge ``h + 2``, compute
               compute registers cleared from          side from ``clk`` edge
               ``clk`` edge ``e + 18``                 ``f + 2``
``rst_reg_n``  request flop, ``reg_ack`` and           from ``clk_reg`` edge
               ``reg_rdata`` cleared from ``clk_reg``  ``h + 2``
               edge ``g + 2``
=============  ======================================  ========================

Either reset may be asserted alone in mid-traffic. A compute reset alone
clears every compute register and holds ``reg_ack`` low. While it lasts,
``ifft_valid``, ``ifft_sop``, ``ifft_data`` and every chain output are zero,
and the FFT, error and chain inputs are ignored. A pending register request
waits and is performed after it. Afterwards the slice outputs zero data, with
``ifft_valid`` following ``fft_valid``, until it is configured and has
swapped. Its neighbours see its chain outputs go to zero on a clock edge, the
waves and tokens that reach it are lost, and the chain recovers with the next
token. A register reset alone abandons the handshake. ``reg_ack`` falls, the
request flop is cleared and ``reg_rdata`` reads zero, while the registers,
the bin path and the chain run on undisturbed (Equalizer slice interface,
sections 9.2 and 9.3).

``test_mode`` must be low in functional operation, because it makes the pins
drive the internal resets directly and bypasses their synchronizers.

7 Chain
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
joins by abutment. Where it turns from the bottom of one column to the top of
the next, it is a top-level route that may hold buffers but no register. A
register there would delay the tokens without lowering their count, and the
slices beyond it would then no longer count down to the same cycle. The
route's delay, the two slices' port arcs from their views and the skew
between their ``clk`` pins must fit one ``clk`` period of the grade with the
30 ps uncertainty. At a seam the worst of these paths leaves +453.4 ps of
setup slack at SS at 1.1 GHz and +545.4 ps at 1.0 GHz (section 5.3, the
southward sums), which is the room left for the route's delay and the skew
between the two ``clk`` pins at that grade. Their hold follows the rule of
section 5.3. Slices of one polarization must receive
their block starts in the same cycle so that they swap on the same block.

8 Software
==========

Every slice is configured after reset by writing ``BULK``, ``BASE``, ``GAIN``,
``DELAY`` and ``ROLE`` and then setting ``CONTROL.enable``. A new bulk
curvature or base bin is made live by the commit sequence, which waits for
``commit_busy`` of the end before and after writing the pending registers and
the command. A slice that is reset alone is reconfigured with the values that
the others hold live, and it outputs zero data until its first token after
configuration. The handshake, the register map and the sequences are given in
the Equalizer slice interface, sections 5, 6 and 7.

9 Timing views
==============

Each corner has two Liberty models of the slice, one for each side of the
analysis, as listed below. The corners are SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C).

=================================  ========  =====================  ======
Model                              Arrivals  Read with              Serves
=================================  ========  =====================  ======
``cdeq_slice_<corner>.lib``        late      ``read_liberty``       setup
``cdeq_slice_<corner>_early.lib``  early     ``read_liberty -min``  hold
=================================  ========  =====================  ======

The models are written once from the routed slice and serve both grades,
since none of their arcs depends on the clock period. Their port arcs must
lie within 10 ps of the extracted slice at each grade.

The setup, hold and clock tree arcs of the two models are the same. The early
model's clock-to-output arcs are the late ones moved by the difference of the
early and late arrival at each output, since a model holds one arc an edge
and the two arrivals differ by 8 to 21 ps at SS. Against the extracted slice
of run R24 the clock-to-output arcs agree within 0.72 ps at SS, 0.69 ps at TT
and 0.70 ps at FF, and the setup and hold arcs within 0.01 ps, at both
grades, as measured by ``make check-views``. The models are written without derates, output loads
or input drivers, so the top applies its own OCV and its real loads and
drivers to them.

Sign-off reads one Liberty a corner, so the test top's configuration gives
it the late model at SS and TT and the early model at FF, where hold binds.
Its hold at SS and its setup at FF are then optimistic by up to the early and
late spread, which flat timing of the slices' netlists covers. Every port is
registered next to its pin, so no port arc passes through an SRAM. Only the
clock tree arcs of section 5.2 rest on the typical-only SRAM views.

10 Hand-off folder
==================

``make handoff`` builds one folder with the views of the slice for both
grades, listed below.

=========================================  =====================================
File                                       Contents
=========================================  =====================================
``cdeq_slice.gds``                         layout with the kit's standard
                                           cells, in which the six SRAM cells
                                           are empty, since the kit holds no
                                           layout for them
``cdeq_slice.lef``                         abstract with pins, the obstructions
                                           of section 3 and the M9 supply pins
``cdeq_slice_SS.lib``                      late model at SS
``cdeq_slice_SS_early.lib``                early model at SS
``cdeq_slice_TT.lib``                      late model at TT
``cdeq_slice_TT_early.lib``                early model at TT
``cdeq_slice_FF.lib``                      late model at FF
``cdeq_slice_FF_early.lib``                early model at FF
``cdeq_slice.v``                           final netlist without fill and tap
                                           cells
``cdeq_slice.spef``                        parasitics extracted from the routed
                                           slice, one RC corner for every
                                           corner
``cdeq_slice_1100_func_<corner>.sdc``      constraints of the ``func`` mode at
                                           1.1 GHz, one file for each of SS,
                                           TT and FF
``cdeq_slice_1100_shift_<corner>.sdc``     constraints of the ``shift`` mode at
                                           1.1 GHz, one file for each corner
``cdeq_slice_1000_func_<corner>.sdc``      constraints of the ``func`` mode at
                                           1.0 GHz, one file for each corner
``cdeq_slice_1000_shift_<corner>.sdc``     constraints of the ``shift`` mode at
                                           1.0 GHz, one file for each corner
``MANIFEST``                               design, run, commit and release of
                                           the folder, its base release and
                                           grades, and the checksum of every
                                           file in it
=========================================  =====================================

The top reads the constraints of the grade that the chip runs at. The
twelve SDC files are self-contained. The project's own constraints of each
mode count the port budgets from the clock arrival at the register nearest
the mean of section 5.2, which a procedure of the sign-off command finds, so
they stay out of the folder. ``make handoff-sdc`` writes one hand-off file a
grade, mode and corner, each in an OpenROAD session of its own, from the
project's constraints of that grade on the routed slice and its extracted
parasitics at that corner. Every port delay holds the reference register's
arrival as a number, added at inputs and subtracted at outputs, the late
arrival on ``-max`` and the early one on ``-min``. No file sources a
procedure, sets a variable or names a reference pin. The header of each file
names the run and commit that it was made from and lists its reference
registers.

The folder of release 2.2 was assembled by run R24 at commit 37533b6, which
its ``MANIFEST`` names with a clean tree and the lines ``release 2.2`` and
``base 2.1``. The reference arrivals of its SDC files are listed below in ps,
early / late. They are the same in the files of both grades.

=========  ======  ===================  ===================
Mode       Corner  ``clk``              ``clk_reg``
=========  ======  ===================  ===================
``func``   SS      222.45 / 261.57       92.09 / 109.31
``func``   TT      179.23 / 206.25       69.44 /  81.96
``func``   FF      155.09 / 178.13       57.99 /  67.83
``shift``  SS      226.47 / 261.91       91.52 / 108.51
``shift``  TT      181.46 / 209.42       68.82 /  81.10
``shift``  FF      157.81 / 181.29       57.28 /  66.89
=========  ======  ===================  ===================

``make check-handoff-sdc`` times the extracted slice under each hand-off file
and under the project's constraints of the same grade, mode and corner, and
requires the worst slack of every port group to agree within 1 ps. On the
slice of run R24, all 114 group slacks of the two modes at SS, TT and FF
agree within 0.01 ps at each grade.

11 Open items
=============

The slice of run R24 is signed off at both grades, with ``SIGNOFF PASS`` on
29 checks in each run. The test top built on it is not: its full runs
ended ``SIGNOFF OPEN`` at both grades, on the items listed below. The first
three are faults of the sign-off command at a level whose registers all sit
inside hardened slices. They have the same cause with sign-off 1.6d on run
R24 as before, and the test top's flat timing stands in for them.

===========================  ====================  ===================================
Item                         Figure                Cause
===========================  ====================  ===================================
Test top, output setup,      -213.2 ps (SS),       The pair's port budgets count from
``func``                     -33.9 ps (TT) at      the ideal edge, because sign-off
                             1.1 GHz, -167.2 ps    finds no register at the pair, so
                             (SS) at 1.0 GHz       the slices' insertion reads as a
                                                   miss.
Test top, hold, ``func``     -172.2 ps (SS),       The same cause, at the pair's
and ``shift`` at SS, TT      -142.8 ps (TT),       clocked inputs.
and FF                       -139.6 ps (FF), in
                             each mode and grade
Test top, parasitics at SS,  81 seam nets          The seam nets are joined by
TT and FF                                          abutment and have no wire, which
                                                   reads as unextracted. The routing
                                                   check finds no open.
Test top at 1.1 GHz,         9,919 bins differ     The test top's testbench applies a
``test=end_north`` with its                        ``ROLE`` write in the cycle where
coverage, mutation and                             it sees ``reg_ack``, while the
gate-level runs                                    slice performs it 14 to 16 cycles
                                                   earlier, as the interface allows.
                                                   The run passes at 1.0 GHz.
===========================  ====================  ===================================

The test top's flat timing passes in both modes at both grades. Setup at SS
is +29.4 ps in ``func`` and +159.8 ps in ``shift`` at 1.1 GHz, and +111.4 ps
and +251.8 ps at 1.0 GHz. Hold at FF is +16.5 ps in both modes (run R24). It
counts the pair's port budgets from the slices' mean register arrival at the
pair's ports, 283.8 ps for ``clk`` and 180.0 ps for ``clk_reg`` at SS. The
views pass the comparison with the extracted slice at every corner
(section 9).
