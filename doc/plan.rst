.. ===========================================================================
.. plan.rst    Equalizer slice specification
.. ===========================================================================

=============================
Equalizer slice specification
=============================

1 Design
========

The slice ``cdeq_slice`` removes chromatic dispersion from 512 frequency bins
of one polarization and tracks the residual dispersion. It is an ASAP7 hard
macro with two speed grades of one layout, 1.1 GHz and 1.0 GHz (section 9.2).
Bins arrive from the FFT on the west edge, 8 a cycle and one block of 512
bins every 64 cycles. Each bin is multiplied by a coefficient of unit
magnitude whose phase is quadratic in the bin offset, and the equalized bins
leave to the IFFT on the east edge exactly 9 cycles later.

The chip holds 64 slices, 32 for each polarization of a 16,384-point
overlap-save FFT, in four columns of 16 that are joined end to end into one
chain. A correlator in every slice compares the equalized bins with the error
of the downstream equalizer. A partial sum of these correlations travels south
along the chain to the end instance, whose loop filter turns it into a
residual curvature. The residual travels north again as a token. Every slice
then rebuilds its coefficients for the new curvature in a shadow bank and
crossfades to them without a hit.

The slice contains six SRAMs. Two ``fakeram7_64x256`` single-port macros hold
the active and the shadow coefficient bank. Four ``fakeregfile_128x64`` 1R1W
macros form the 512-deep delay buffer of the correlator. A register port on
its own 250 MHz clock sets the curvature, loop gain, error delay, base bin and
role. The ports and registers are specified in the Equalizer slice interface.

The number of correlator lanes is the parameter ``LANES``, legal from 1 to 4.
It is set to 1, the value that brings the placed design nearest 50,000 cells
(section 12.1). Figures in this document are for ``LANES`` = 1. Measured
figures come from the runs named with them, all of which were made at
1.0 GHz. The sign-off levels are ``cdeq_slice_1100`` and ``cdeq_slice`` for
the slice at 1.1 GHz and 1.0 GHz, and ``cdeq_pair_1100`` and ``cdeq_pair``
for the test top (section 13).

2 Number formats
================

The formats below are used throughout. Every signed value is two's
complement, and ``satN`` clamps a value to the bounds of an N-bit signed
number.

=====================  =====  ===============================================
Quantity               Bits   Format
=====================  =====  ===============================================
Bin, error component   10     signed integer, -512 to 511
Coefficient component  10     signed, 511 stands for 1.0
Curvature              32     signed, unit 2^-40 turn per bin squared
Phase                  40     unsigned fraction of a turn, wraps
Table phase ``p``      24     upper 24 bits of the phase, fraction of a turn
Bin offset ``k``       14     signed, -8,192 to 8,191
Local offset ``b``     9      unsigned, 0 to 511
Window accumulator     48     signed, saturating
Chain sum              32     signed, saturating
Loop integrator        40     signed, saturating
Countdown              11     unsigned, clk cycles
Commit number          4      unsigned, wraps
=====================  =====  ===============================================

3 Bin path
==========

3.1 Blocks and cycle index
--------------------------

A cycle in which ``fft_valid`` is high carries 8 bins. A block start is a
cycle in which ``fft_valid`` and ``fft_sop`` are both high, and ``fft_sop`` is
ignored while ``fft_valid`` is low. The cycle index ``i`` (0 to 63) is 0 in a
block start. In any other valid cycle it is the index of the previous valid
cycle plus one, modulo 64. Cycles with ``fft_valid`` low do not advance it,
and a wrap from 63 to 0 without ``fft_sop`` is not a block start. The first
valid cycle after a compute reset has index 0 whether or not it is a block
start.

Bin ``j`` (0 to 7) of a cycle with index ``i`` has the local offset
``b = 8i + j`` and the bin offset ``k = base + b``. Here ``base`` is the live
base bin, a signed 14-bit number whose low 9 bits are zero, so the 512 bins of
a slice never straddle the wrap between 8,191 and -8,192. The index is also
the word address of the coefficient banks.

3.2 Latency
-----------

The bin path is a fixed pipeline with no stall. A bin on the west pins in
cycle ``t`` is on the east pins in cycle ``t + L`` with ``L = 9``, in every
cycle and every state outside reset. The stages are listed below.

=======  ==================  ================================================
Stage    Registers           Work
=======  ==================  ================================================
1        input               capture at the west edge
2 to 3   alignment           wait for the coefficient read
4 to 5   blender             crossfade of the two banks
6 to 8   complex multiplier  partial products, final additions, rounding
9        output              drive the east edge
=======  ==================  ================================================

``ifft_valid`` is ``fft_valid`` delayed by 9 cycles, and ``ifft_sop`` is
``fft_valid & fft_sop`` delayed by 9 cycles. ``ifft_data`` is zero in every
cycle in which ``ifft_valid`` is low.

3.3 Product, rounding and saturation
------------------------------------

Each bin ``x`` is multiplied by its coefficient ``c`` from the blender
(section 4.6)::

   y_I = sat10(rnd9(x_I*c_I - x_Q*c_Q))
   y_Q = sat10(rnd9(x_I*c_Q + x_Q*c_I))
   rnd9(v) = v >= 0 ? (v + 256) >> 9 : -((-v + 256) >> 9)

``rnd9`` divides by 512 and rounds to nearest with ties away from zero.
Because 511 stands for 1.0, a coefficient of full magnitude has a gain of
511/512. Each sum is bounded by 2 x 512 x 511 and fits 21 bits. The rounded
result reaches about 723 for a full-scale bin (-512, -512) rotated onto an
axis, which is why it saturates to 10 bits. While no bank is valid the coefficient is
zero, so ``ifft_data`` is zero while ``ifft_valid`` still follows
``fft_valid``.

4 Coefficients
==============

4.1 Banks
---------

Each bank holds 64 words of 256 bits. Word ``i`` holds the coefficients of
local offsets ``8i`` to ``8i + 7``, coefficient ``j`` in bits
``[20j+19:20j]`` with I in the low 10 bits and Q in the high 10 bits. Bits
``[255:160]`` are written as zero. Outside a crossfade only the active bank is
read, and the regenerator is free to write the shadow bank. During a crossfade
both banks are read every cycle, so the single-port banks cannot be written
then.

4.2 Phase of a bin
------------------

The coefficient of bin offset ``k`` for curvature ``C`` is the unit phasor at
the phase ``C k^2`` in units of 2^-40 turn. The phase is kept as a wrapping
40-bit fraction of a turn, ``phase40(k) = (C*k*k) mod 2^40``, and its upper
24 bits ``p = phase40 >> 16`` are the phase of the coefficient as a wrapping
24-bit fraction of a turn. A curvature of 1 turns the band-edge bin
(``|k| = 2^13``) by 2^-14 turn.

4.3 Sine and cosine table
-------------------------

The sine and cosine come from one quarter-wave table of 512 unsigned 9-bit
entries without interpolation::

   T[m] = round_half_away(511 * sin(2*pi*(m + 0.5)/2048)),  m = 0 .. 511

The half-step offset makes the table symmetric, so ``T[511 - m]`` is the
cosine at the same point and one quarter wave serves all four quadrants. The
table is addressed by the quadrant ``q = p[23:22]`` and ``m = p[21:13]``, and
``p[12:0]`` is not used. The components are selected as follows.

========  ==============  ==============
``q``     ``SIN(p)``      ``COS(p)``
========  ==============  ==============
0         ``T[m]``        ``T[511-m]``
1         ``T[511-m]``    ``-T[m]``
2         ``-T[m]``       ``-T[511-m]``
3         ``-T[511-m]``   ``T[m]``
========  ==============  ==============

``COS(p)`` equals ``SIN(p + 2^22)`` with a 24-bit wrap. The coefficient is
``c_I = COS(p)`` and ``c_Q = SIN(p)``. The table is generated into
``rtl/cdeq_sincos_table.sv`` by ``scripts/gen_sincos_table.py``, and the
reference model computes it with the same formula in double precision.

4.4 Regeneration
----------------

A regeneration fills the shadow bank for a new curvature ``C`` and the live
base ``k0``. It runs a second-order recurrence on 40-bit wrapping values,
seeded for the first bin of the slice::

   phase(k0) = C*k0*k0      mod 2^40
   d(k0)     = C*(2*k0 + 1) mod 2^40
   phase(k+1) = phase(k) + d(k)
   d(k+1)     = d(k) + 2*C

One coefficient is produced each cycle in the order ``b = 0`` to 511, and a
word is written to the shadow bank every 8 coefficients. A regeneration ends
at most 640 cycles after the token that started it is received, seeding and
pipeline included, so a block start 640 or more cycles after the token finds
it done.

4.5 Step limit
--------------

A regeneration moves the curvature of the active bank by at most 1,024 units::

   target = sat32(bulk_live + residual_live)
   C_new  = C_active + clamp(target - C_active, -1024, +1024)

The difference is taken exactly, in 33 bits, before it is clamped. A step of
1,024 units turns the band-edge bin by 1/16 turn. During the crossfade the
blend of two unit phasors that far apart dips by at most ``cos(pi/16)``, which
is 0.17 dB. A step of 8,192 units would be half a turn, and the blend of the
edge bins would pass through zero. Larger changes therefore walk to the target
one token at a time. If no bank is valid, the first regeneration after a
compute reset, ``C_new = target`` and no limit applies.

4.6 Swap and crossfade
----------------------

A token that is applied (section 6.3) starts a regeneration and arms a swap.
The swap happens at the first block start in a cycle at or after the
countdown's expiry at which the regeneration is done. In a consistent chain
that is always the first block start at or after the expiry. If no bank is
valid, the swap makes the shadow bank active at once. The block that starts
then already uses the new bank alone, and bank valid is set. Otherwise the
block that starts then is crossfade block ``n = 1``, and each following block
start advances ``n`` up to 16. At the block start after block 16 the roles of
the banks exchange and the new bank is read alone.

In crossfade block ``n`` the blender forms each component as::

   c = a + rnd4((s - a) * n)

where ``a`` is the active (old) and ``s`` the shadow (new) component and
``rnd4`` divides by 16 and rounds to nearest with ties away from zero. Block
16 gives ``c = s``. A bin takes the step of the block that it belongs to on
the west pins. A crossfade of contiguous blocks takes 1,024 cycles.

The slice is busy while it is regenerating, armed (a token applied and its
swap not yet made) or crossfading, and in the cycle of the block start that
makes the swap or exchanges the banks, so a token on the south pins in that
cycle is not applied.

5 Correlator
============

5.1 Lanes and delay buffer
--------------------------

The correlator samples ``LANES`` equalized bins a cycle at the east edge. In a
cycle with ``ifft_valid`` high and output index ``i``, lane ``l`` samples bin
``j = (LANES*i + l) mod 8``, at local offset ``b = 8i + j``, with the value
``y`` that it has on ``ifft_data``. The output index is derived from
``ifft_valid`` and ``ifft_sop`` by the rule of section 3.1, so it equals the
input index of the same bins. The rule depends only on the cycle index within
the block, which the error source also knows. With one lane it samples 64 of
the 512 bins of every block, one a cycle, spread evenly.

The samples of a cycle, a valid bit and the cycle index are written to the
delay buffer, 512 entries in the four ``fakeregfile_128x64`` macros. An entry
holds ``20 x LANES + 7`` bits, 27 with one lane, and the unused bits of the
64-bit words are written as zero. Three or four lanes exceed 64 bits and need
eight macros.

The buffer holds four banks of 128 entries, and bits [8:7] of an address
select the bank. The entry for the error of cycle ``u`` is read in cycle
``u - 1`` whenever the delay that this error is paired with (section 5.2) is
in range, whether or not ``err_valid`` is high, and never while the compute
domain is in reset. In a cycle with a read, only the macros of the bank that
holds the read address have their read enable (``ren_in``) asserted, and in a
cycle without a read no macro of the buffer is read.

The slice testbench sees only the ports, and an extra macro read changes only
data that no output uses. The rule is therefore checked at the read pins of
the macros by a checker that is bound into the delay buffer while the slice
testbench runs (``make dbuf-reads``). On every clock edge it compares each
``ren_in`` with the read enable and the read address, and it fails when a cycle
breaks the rule or when no read was seen.

5.2 Pairing with the error
--------------------------

The error for the samples on the east pins in cycle ``t`` arrives on
``err_data`` in cycle ``t + D``, lane ``l`` in ``err_data[20l+19:20l]`` with I
in the low 10 bits. ``D`` is the error delay, legal from 4 to 511. A sample
counts only if all of the following hold:

* ``ifft_valid`` was high in cycle ``t``,
* ``err_valid`` is high in cycle ``t + D``,
* ``D`` is in range,
* cycle ``t`` is not earlier than the end of the last compute reset.

The last rule means that an entry is read as valid only after ``D`` entries
have been written since the reset, so stale or power-on contents of the
macros never reach a window. The delay in use is taken from the ``DELAY``
register each time a window opens. While it is below 4 the window accumulator
is held at zero, which also avoids a read and a write of one buffer address in
one cycle.

The buffer is read ahead of the window, so the first errors of a window are
paired before the wave that opens it has arrived. The exact rule follows. The
error of cycle ``u`` is paired with the delay that the last wave on the north
pins in a cycle up to ``u - 3`` loaded. If no wave came in those cycles since
the compute reset ended, or if that wave came 59 or more cycles before ``u``,
the error is paired with the ``DELAY`` register as it stands in cycle
``u - 2``. A write of ``DELAY`` must be performed at least 10 cycles before the
wave that is to load it.

With waves 64 or more cycles apart the rule gives every error of a window the
delay that its opening wave loads. With a wave in cycle ``t`` that follows the
previous one by ``S`` cycles, 8 to 63, the errors of cycles ``t - 5`` to
``min(t + 2, t + 58 - S)`` keep the delay of the window that this wave closes.
A change of ``D`` while waves run less than 64 cycles apart therefore mixes two
delays in the first window after it, and software discards the sums of that
window or changes ``D`` with the waves stopped.

5.3 Products
------------

Each counted sample gives::

   s = e_Q*y_I - e_I*y_Q       (21 bits)
   w = (k*k) >> 10             (k = base + b, w up to 65,536)
   product = s*w

The base is the live base held in the cycle of the error. A token applied
from the south pins in cycle ``t`` makes its base live from cycle ``t + 2``.

The products are added into a 48-bit window accumulator that saturates. A
lane adds at most 2^35 a cycle, so a 64-cycle window with one lane stays
below 2^41, 6 bits inside the accumulator.

5.4 Windows
-----------

A window closes when a partial-sum wave passes. A wave on the north pins in
cycle ``t`` (or the head's own wave, section 6.2) closes the window, which
then holds exactly the products of errors that were on the ``err`` pins in
cycles up to ``t - 6`` and not yet counted. Errors of cycle ``t - 5`` and
later go to the next window, so no product is counted twice or lost. The
closed window adds ``sat32(window >>> 12)`` (arithmetic shift, toward minus
infinity) into the passing sum.

A window is stale, and adds zero, if no wave has closed a window since the
compute reset ended or if the previous wave passed more than 64 cycles before
this one. A stale window still closes and the next one opens as usual. A wave
therefore carries at most one block of correlation from each slice, even when
waves stop for a while. Note that a block longer than 64 cycles at the head
(a gap in ``fft_valid``) makes the next window of every slice stale.

6 Chain, loop filter and tokens
===============================

6.1 Hops
--------

Both chain directions take exactly 3 cycles pin to pin: an input register at
the edge, one operation, and an output register at the other edge. The 64
hops each way sit inside the tracking loop, so the hop cannot grow. The two
directions are described below.

==========  ===========================================  ===================
Direction   Operation                                    Valid low in
==========  ===========================================  ===================
South       ``sum_out = sat32(sum_in + contribution)``   all outputs zero
North       curvature and commit copied,                 all outputs zero
            ``count_out = max(count_in - 3, 0)``
==========  ===========================================  ===================

The southbound input on the north pins in cycle ``t`` appears on the south
pins in cycle ``t + 3``, and the northbound input on the south pins in cycle
``t`` appears on the north pins in cycle ``t + 3``. The contribution is that
of the window which the wave closed (section 5.4). From release 1.2, a
southbound sum that is clamped sets ``SATURATION.sum`` (interface
specification, section 6) on the edge that registers it.

6.2 Roles
---------

The two bits of the role register make a slice the head, the end, both or
neither. The head is the north end of the chain and the end is the south end.

=======  =================================================================
Role     Behaviour
=======  =================================================================
Head     Ignores ``chain_n_sum`` and acts as if a wave of sum 0 were on its
         north pins in every block-start cycle, and no wave otherwise.
End      Ignores the ``chain_s_curv`` group and acts as if its own tokens
         were on its south pins in their launch cycle, with count 1,023.
         Runs the loop filter.
Both     Head and end at once, a chain of one slice.
Neither  Passes sums south and tokens north.
=======  =================================================================

A role change takes effect in the cycle after the register write is
performed.

6.3 Receiving a token
---------------------

A token is received in the cycle ``t`` in which it is on the south pins, or
acts as if it were, with count ``n``. It is always forwarded. It is applied
only if the slice is configured (section 6.7) and not busy. A token that a
configured slice does not apply because it is busy increments the dropped
count, which saturates at 65,535. Applying a token does the following:

#. ``residual_live`` takes the token's curvature.
#. If this is the first token applied since the compute reset, or the token's
   commit number differs from ``last_commit``, the pending bulk and base are
   copied to the live registers and ``last_commit`` takes the token's number.
#. A regeneration starts towards ``sat32(bulk_live + residual_live)``, with
   the values after step 2. From release 1.2, a clamped target sets
   ``SATURATION.target`` on the edge that registers it.
#. The countdown expires in cycle ``t + n``, and the swap follows as in
   section 4.6.

The slice ``h`` hops north of the end receives a token launched in cycle
``T`` in cycle ``T + 3h`` with count ``1023 - 3h``, so every countdown expires
in cycle ``T + 1,023``. Slices of one polarization share block starts, so
they all swap on the same block. The countdown covers 63 hops (189 cycles)
and the 640-cycle regeneration with 194 cycles to spare. A token carries the
absolute residual, so a lost token is made good by the next one.

6.4 Loop filter
---------------

The end adds every sum that leaves its own hop with valid high, its own
contribution included, into a 40-bit integrator that saturates. It counts its
block starts from the compute reset, the first being 1. At every block start
whose count is a multiple of 64 it updates::

   residual = sat32(residual + rshift_round(integrator, gain))
   rshift_round(x, g) = g == 0 ? x : sign(x) * ((|x| + 2^(g-1)) >> g)

clears the integrator and marks a periodic token due. A sum that leaves the
hop in the same cycle goes into the cleared integrator. The residual of an
update whose block start is on the pins in cycle ``b`` is registered by the
edge that ends cycle ``b + 3``. The gain ``g`` is 0 to
63. A new gain is used from the first update whose block start is on the
pins after the cycle in which its write was performed, so a write performed
in cycle ``b`` takes effect one update later. One update period is 64
blocks (4,096 cycles for contiguous blocks), and 64 sums of at most 2^31 fit
the integrator.

From release 1.2, a residual that is clamped sets ``SATURATION.residual`` on
the edge that registers it. Updates start only at a block start in the end
role, so the bit is set only by them. An update that has started when
``ROLE.end`` is cleared completes and can still set the bit.

6.5 Token pacing
----------------

The end launches one token in the first cycle ``T`` for which all of the
following hold:

* a token was due in cycle ``T - 1``, a periodic token from the fourth cycle
  after its update's block start and a queued commit from the second cycle
  after its command was performed,
* the end was configured in cycle ``T - 1``,
* it was not busy in cycles ``T - 65`` to ``T - 2``,
* at least 2,111 cycles have passed since its compute reset ended, counted
  from the cycle that ``clk`` edge ``f + 2`` ends (interface, section 9.1),
* at least 2,175 cycles have passed since its previous launch, counted
  independently of its own swap state.

The token carries count 1,023, the commit number and the residual held in
cycle ``T - 1``. A token launched in cycles ``b + 1`` to ``b + 4`` of an
update whose block start is on the pins in cycle ``b`` therefore carries the
previous residual, and the update's periodic token stays due. One launch
clears both the periodic due and a queued commit. The end receives its own
token in the launch cycle like any other slice.

The figures are derived as follows. The last slice to swap does so at the
first block start at or after ``T + 1,023``, which is at most 63 cycles later,
and its crossfade takes 1,024 cycles, so every receiver of a token launched
in cycle ``T`` is idle from ``T + 2,111`` (1,023 + 64 + 1,024). The spacing of
2,175 cycles adds one idle block, the same block that the end requires of
itself, and it does not depend on the end, whose first swap after a reset
skips the crossfade. The wait of 2,111 cycles after the end's own reset lets
every slice finish with a token launched before that reset. The update period
of 4,096 cycles is longer than the spacing, so periodic tokens are not
delayed in steady state. Every receiver is therefore idle when a token
arrives, and the dropped count stays at zero in a consistent chain.

A chain is consistent when every slice receives a block start every 64
cycles, and the slices of one polarization in the same cycle. A slice whose
blocks run longer can still be crossfading when the next token arrives, and
drops it (interface, section 8.2). If that token carried a commit, the slice
copies its pending registers at the next token that it applies.

6.6 Pending registers and commit number
---------------------------------------

Bulk curvature and base bin are written to pending registers. They become
live in a slice when it applies a token whose commit number differs from the
last one it applied, or its first token after a compute reset. In a
consistent chain (section 6.5) every slice therefore copies the same values
from one token and swaps to them on the same block, so the bin path never
runs on two bulk values.

A write of 1 to the commit bit of the command register of the end queues a
commit, when none is queued or in flight, and sets ``commit_busy``. The launch
that serves it increments the 4-bit commit number of the end, modulo 16.
``commit_busy`` stays set until 1,023 cycles after that launch, when every
slice has received the token. The commit number of the end resets to 0, and
every token carries it. A slice that missed a commit token (in reset, or
unconfigured) therefore copies its pending registers at the next token it
applies. Note that a reset of the end also makes the next token differ from
``last_commit`` in most slices, so the pending registers must always hold the
values meant to be live. The register sequences are given in the Equalizer
slice interface, section 7.

6.7 Configured bit
------------------

The enable bit of the control register marks the slice configured. It resets
to 0, and software sets it after the other registers. While it is 0 every
token is forwarded but none is applied, the dropped count does not move and
the bin path keeps its state. After a compute reset the slice therefore
outputs zero data until it is configured. The first token it then applies
copies the pending registers and regenerates for the full target, and its
first swap is immediate (section 4.6).

7 Register port
===============

The register port is a four-phase request and acknowledge handshake on
``clk_reg``, and the registers live in the ``clk`` domain. A request flop in
``clk_reg``, cleared by the register reset, registers ``reg_req``, and the
address, direction and data are captured when it rises and held until the
acknowledge falls. That flop, not the pin, crosses into ``clk`` through a
two-flop synchronizer, and the held bundle is sampled behind it. The
acknowledge returns through a two-flop synchronizer into ``clk_reg``. A copy
of ``rst_n`` synchronized into ``clk_reg`` clears the acknowledge path, so
``reg_ack`` falls on a ``clk_reg`` edge before the compute logic enters reset.
Read data is captured in ``clk_reg`` and held while ``reg_ack`` is high. The
handshake and the register map are given in the Equalizer slice interface,
sections 5 and 6.

8 Reset
=======

``rst_n`` resets the compute domain and ``rst_reg_n`` the register domain.
Both pins are asynchronous, and each passes through a plain two-flop
synchronizer in its own domain, so both edges reach the logic on a clock edge.
Every register uses the synchronized reset synchronously or has no reset. The
compute reset is delayed by 16 ``clk`` cycles after its synchronizer, so the
acknowledge path in ``clk_reg`` is blocked before any compute register
changes. With ``test_mode`` high the pins drive the internal resets directly.
The exact edges and the minimum pulse are given in the Equalizer slice
interface, section 9.

A reset of the compute domain alone does the following:

* it clears every compute register, among them the registers of the port,
  the pending and live values, the swap state, both window accumulators, the
  integrator and every counter,
* it marks both banks invalid, so the bin path outputs zero data, with
  ``ifft_valid`` following ``fft_valid``, until the first swap,
* it drops every valid output, and the chain outputs stay zero and the chain
  inputs are ignored while it lasts,
* it holds ``reg_ack`` low, and a pending request waits and is performed after
  the reset ends.

A reset of the register domain alone abandons the handshake. ``reg_ack`` goes
low and the request flop is cleared. A write whose request the compute domain
had already seen completes, and no other does. The compute domain, the bin
path and the chain run on undisturbed.

9 Clocking
==========

9.1 Clocks
----------

The compute clock ``clk`` runs at the period of the speed grade, and the
register clock ``clk_reg`` at 250 MHz, asynchronous to it. Both enter at the
middle of the west edge. The only crossings are the request, acknowledge and
reset synchronizers of section 7. The address, data and read-data bundles are
sampled only behind a synchronized control bit, so their paths are bounded by
a maximum delay of one compute period instead of a setup check. The reset
pins get the same bound to every register. The modes are ``func`` and
``shift``. In the ``shift`` mode both clocks run at 100 MHz from the tester,
and the bound stays at one compute period of the grade.

9.2 Speed grades
----------------

One layout serves two speed grades. It is closed at the period of the
1.1 GHz grade and signed off at both grades, from one routed database and one
hand-off folder. The grades differ only in the ``clk`` period and the figures
derived from it, which are listed below with the levels that sign them off.
The port budgets of each grade are given in section 12.3. Every other limit
of this specification holds at both.

==============================  ========================  ========================
Item                            1.0 GHz grade             1.1 GHz grade
==============================  ========================  ========================
Slice level                     ``cdeq_slice``            ``cdeq_slice_1100``
Test top level                  ``cdeq_pair``             ``cdeq_pair_1100``
Grade constraints               ``cdeq_grade_1000.sdc``   ``cdeq_grade_1100.sdc``
``clk`` in ``func``             1,000 ps                  908 ps
``clk_reg`` in ``func``         4 ns                      4 ns
Both clocks in ``shift``        10 ns                     10 ns
Crossing and reset bound        1,000 ps                  908 ps
SRAM power, 64x256 / 128x64     5.0 / 3.0 mW              5.5 / 3.3 mW
==============================  ========================  ========================

The period of 1.1 GHz is 909.09 ps. The grade takes 908 ps, the nearest whole
even number of picoseconds below it, because the testbench toggles ``clk``
every half period at 1 ps precision and counts cycles with the period that it
is given. A half period of 454.5 ps would round to 455 ps, and the clock would
drift against the count.

The period is set once, in ``constraints/cdeq_grade_1000.sdc`` or
``constraints/cdeq_grade_1100.sdc``, which is read ahead of the constraints of
each mode. The mode constraints take the ``clk`` period, the port budgets and
the bound of section 9.1 from it, so both grades share one set of mode
constraints and every timing exception keeps its reason at both.

At its pins the macro is that of release 1.2 at both grades. The outline of
198.72 x 99.36 um, the pins with their positions, layers, widths and order,
the ports, the third of the M7 tracks left to the top, the M8 and M9 grid and
the pairing of the chain pins at the seam are unchanged, so an array plan or
test top made for release 1.2 takes the macro at either grade. The register
map and the function at the ports are those of release 1.2, cycle for cycle.

10 Scan and clock gating
========================

Full scan uses ``SDFHx*`` flops. They have no reset, which is one reason the
design uses synchronous reset. Eight chains are stitched by placement. Each
chain holds flops of one clock only, so the flops of ``clk_reg`` form one
chain of their own and the other seven carry ``clk``. A chain holds at most
about 1,000 flops. No chain ends on the first stage of a synchronizer, to
avoid a scan output driven by a node that can go metastable. ``test_mode``
bypasses the reset synchronizers and the 16-cycle delay, so ``rst_n`` and
``rst_reg_n`` drive the internal resets directly during test.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells, reached only through the wrapper
``cdeq_clock_gate``, with SE driven by ``scan_en`` so every gate is open
during shift. Synthesis inserts them on enable groups ahead of flop mapping,
mainly in the regenerator, correlator, chain and register groups.

11 Floorplan
============

11.1 Outline
------------

The outline is a rectangle twice as wide as tall, sized so that cells and
macros fill 52% of it at the start. The die spans the full outline, so copies
abut and pins sit on the die edge. The rows stop one row (0.27 um) short of
the north and south edges. No rail, well or cell therefore meets the abutted
copy at the seam, the outermost rows hold no cells whose pins would reach into
the seam blockage of section 11.5, and the macros against the outer rows keep
their edge pins more than 0.3 um from the seam. The height is a multiple of
8 rows of 0.27 um, that is of 2.16 um, the shortest height that is a whole
number of M4 pitches (45 of 0.048 um), so every slice in a column starts on
the same M4 track.

The outline was computed from the cell area of the synthesized netlist at
the 1.0 GHz grade, with the height rounded to the nearest multiple of
2.16 um. Since the height moves in steps of 8 rows, the utilization moves in
steps of about 2%, and the outline is the one of the two neighbouring heights
whose utilization lies nearer 52%. The table gives the plan's first estimate
beside the values of the one-lane netlist in run R03 and of the signed-off
netlist in run R10. From release 2.0 the floorplan script fixes this outline
of 198.72 x 99.36 um, so that both grades drop into the same array. The
netlist synthesized for 908 ps is smaller than release 1.2's, and its
starting utilization is reported by the floorplan check.

==============================  ====================  ====================  ====================
Item                            First estimate        Run R03               Run R10
==============================  ====================  ====================  ====================
Cell area                       6,200 um2             5,731.1 um2           5,832.8 um2
Macro area                      4,236 um2             4,235.8 um2           4,235.8 um2
Core area at 52%                20,069 um2            19,166 um2            19,363 um2
Height for width = 2 x height   100.17 um             97.89 um              98.39 um
Height, rounded                 101.52 um (376 rows)  97.20 um (360 rows)   99.36 um (368 rows)
Width                           203.04 um             194.40 um             198.72 um
Starting utilization            50.6%                 52.75%                50.99%
==============================  ====================  ====================  ====================

In run R10 the lower height of 97.20 um would give 53.29%, further from 52%.
The height of 99.36 um is 46 groups of 8 rows, a whole number of M4 tracks
(2,070) but not of M6 tracks, so the side pins are on M4 only (section 11.4).
The rows run from y = 0.27 to 99.09 um (366 rows).

11.2 Macros
-----------

The floorplan follows the bin flow from west to east. The register port, the
chain unit, the loop filter, the input registers and the correlator sit in the
west part, the banks in the middle against the north edge, and the eight
complex multipliers with the output registers in the east part. Macros are
placed by a script that finds them by query. The places in run R10 are given
below (origins in um from the south-west corner).

==================  ======  ====================  ============================
Macro               Orient  Origin (x, y)         Pins face
==================  ======  ====================  ============================
Bank 0              MY      47.088, 52.272        east, into the channel
Bank 1              R0      100.656, 52.272       west, into the channel
Delay buffer 0      MY      50.976, 0.288         east
Delay buffer 1      MY      66.096, 0.288         east
Delay buffer 2      MY      81.216, 0.288         east
Delay buffer 3      MY      96.336, 0.288         east
==================  ======  ====================  ============================

Both banks stand against the top row and the delay buffer on the bottom row,
east of the last chain pin, so the chain pins do not crowd against the regfile
pins. Every origin lies on a multiple of 0.048 um, so every macro pin is on an
M4 track. The banks leave a channel of 20.318 um. Every macro has a halo of
2.16 um by 1.08 um, and soft blockages close the channel mouth and the gaps
between the regfiles. The banks (x = 47.1 to 133.9 um) and the delay buffer
(x = 51.0 to 104.7 um) overlap in x, so in an abutted column a regfile of one
slice faces a bank of the next across the seam. Their edges stay 0.576 um
apart and their nearest pins (``rdata_out[0]`` of a regfile, 0.048 um above
its origin, and ``clk`` of a bank, 0.17 um below its top) 0.79 um apart, with
the 0.1 um seam blockage of each slice between them.

11.3 Channel
------------

The banks face each other across a channel of 20 um, which holds only the
read registers of both banks and the write buffer of the regenerator. After
the halos it has about 750 um2 of rows, and these registers fill about 23% of
them. The rest is left for the hold buffers that the 50 ps input hold of the
banks needs on their 336 input nets. The blender sits in the band under the
banks just south of the channel mouth, with the regenerator beside it outside
the channel. The blended coefficients run south-east to the multipliers and
the bins run east under the banks. Equalized lane bins return west along the
south edge to the delay buffer.

11.4 Pins
---------

The pins are placed by edge as listed below.

=======  =====  =============================================  ===========
Edge     Pins   Groups                                         Layers
=======  =====  =============================================  ===========
West     276    clocks and resets, ``fft``, ``err``, ``reg``,  M4
                ``scan``
East     162    ``ifft``, level with their ``fft`` partners    M4
North    81     ``chain_n``                                    M5
South    81     ``chain_s``                                    M5
=======  =====  =============================================  ===========

The west pins stand 0.24 um apart, five M4 tracks, with ``clk`` at the middle
of the edge. Each ``ifft`` pin sits level with its ``fft`` pin. Chain pins sit
from x = 10 um eastward on M5 tracks clear of the M5 straps. Every north pin
has its partner on the south edge at the same offset, layer and width, so
``chain_s_sum`` of one slice meets ``chain_n_sum`` of the slice to its south
at the seam, and ``chain_n_curv`` meets ``chain_s_curv`` of the slice to its
north.

11.5 Routing layers and seam
----------------------------

Signals route on M2 to M7, and M8 and M9 carry power. On M7, which runs north
to south, every third track is blocked in the slice and left to top-level
nets. The reserved tracks are those at x = 0.016 + 0.192m um, one in three of
the 0.064 um pitch and evenly interleaved. A signal routing blockage 0.1 um
deep runs along the north and south edges on M2 to M7, open only at the chain
pins, so no wire comes near a neighbour's wire at the seam.

11.6 Power grid
---------------

The grid has the following layers.

========  =========================  =========================================
Layer     Shape                      Rule
========  =========================  =========================================
M1, M2    rails on every row         end one row short of the seam
M5        straps, 2.7 um pitch       1.08 um pitch over the macros, where they
                                     meet the M4 supply bars
M6        straps, 5.4 um pitch       joined to M5 at every crossing
M8        straps, east to west       at least 0.5 um from the north and south
                                     edges
M9        straps, north to south     full height, same x in every slice
========  =========================  =========================================

M8 and M9 join M6 through via stacks placed only on M7 tracks that are not
reserved. The M8 straps keep 0.5 um from the edges because wide metal near the
seam breaks its spacing to the neighbour. The M9 straps run from edge to edge
and continue across an abutted seam, and they are the supply pins of the
slice. The M8 and M9 pitch is set in the grid script and held to the static
drop budget of section 12.5.

11.7 Spare cells
----------------

Spare cells let a later functional change be made in metal alone. They stand
in clusters, and every cluster holds the cells listed below, all RVT like most
of the logic. The gates have a drive of 2 and the buffers and inverters a
drive of 4, so that a spare can drive a few hundred um of wire.

==================  ===========================  =====  ============================
Function            Master                       Count  Use
==================  ===========================  =====  ============================
Inverter            ``INVx4_ASAP7_75t_R``        2
Buffer              ``BUFx4_ASAP7_75t_R``        2
NAND2               ``NAND2x2_ASAP7_75t_R``      2
NOR2                ``NOR2x2_ASAP7_75t_R``       2
AOI22               ``AOI22x1_ASAP7_75t_R``      1
OAI22               ``OAI22x1_ASAP7_75t_R``      1
XOR2                ``XOR2x2_ASAP7_75t_R``       1
XNOR2               ``XNOR2x2_ASAP7_75t_R``      1
Multiplexer         ``AO22x2_ASAP7_75t_R``       1      with the select inverter
Select inverter     ``INVx2_ASAP7_75t_R``        1      for the multiplexer
Flip-flop           ``SDFHx1_ASAP7_75t_R``       2      the design's register master
Tie low             ``TIELOx1_ASAP7_75t_R``      3      12 inputs each at most
==================  ===========================  =====  ============================

The library has no two-input multiplexer, so the AO22 and its select inverter
serve as one. A cluster holds 19 cells and 2.64 um2, packed into two rows of
at most 5 um, or into three or six narrower rows where two rows do not fit.

The clusters stand on a staggered grid, 13.5 um between grid rows and 27 um
along them, with every other grid row shifted by 13.5 um. No point is then
more than 13.5 um (Manhattan) from a grid point. Each cluster takes the free
place nearest its grid point, within 6 um. Clusters are then added wherever a
standard-cell site would otherwise lie more than 20 um from the bounding box
of every cluster, which the grid leaves at the west and east edges and in the
gaps of the delay buffer. The clusters must hold at least 1.5% of the
placed standard-cell area. Run R12 placed 58 clusters, 49 on the grid and 9
added, with 1,102 cells and 153 um2, 2.4% of the standard-cell area at that
stage and 2.26% of the routed block's (run R14). Around any cone of logic a few um across, the clusters within 20 um
hold about five times the cells of one cluster, which covers a change of
some 30 gates and 4 flops.

No cluster stands in a macro halo, in the soft blockages at the channel mouth
and the delay buffer gaps, within 2.16 um of a die edge, where the pins are,
or in the chain strips, 5.4 um deep along the north and south edges from 5 um
west of the first chain pin to 5 um east of the last. The channel between the
banks takes clusters, since its rows hold logic as well.

The clusters are inserted after global placement and scan stitching, and
before repair and the clock tree. They are fixed and dont_touch, so repair,
the tree, hold repair and detailed placement neither move, resize nor remove
them. Every input is tied low by a tie cell of its own cluster, and every
output is left open. The flops have D, SI and SE tied low and their clock pin
on ``clk``, so the tree builder gives them leaves of the register tree and a
spare flop needs no new clock branch. The flops take dont_touch only once the
tree is built, since the tree builder cannot connect a dont_touch sink. The
spare flops are kept off the scan chains, because a flop with no function
adds a shift cycle and nothing to test, and because a later change can then
rewire D, SI and SE without reordering a chain that test patterns rely on.

A later change is made on the routed database of a release as a scripted
ECO stage. The change takes the spares nearest the changed cone, disconnects
their inputs from the tie net and connects them to the logic, and connects
their outputs to the loads. The nets that it touches are routed again
incrementally, then fill and the final stage run again. Only the wiring on
M2 to M7 and the vias V1 to V6 may change. The cells, M1 and everything below
it, the M8 and M9 grid, the pins and the outline stay as they are. A used
spare flop stays off the chains unless the change also stitches it in, and
``make check-spares`` checks the clusters of every build against the grid,
the keep-outs and the places of the insertion stage.

12 Budgets
==========

12.1 Cells
----------

The plan's estimate by unit and the cells measured by the first synthesis
are given below. The per-unit figures were mapped unit by unit at two lanes,
which inflates them by about 22% against the flat netlist, so they serve only
to compare units.

========================================  ===========  ==================
Unit                                      Plan         Measured, 2 lanes
========================================  ===========  ==================
8 complex multipliers with rounding       14,000       25,248
Blender and both read registers           3,500        13,970
Input, alignment and output registers     2,000        2,372
Regenerator with sine and cosine          4,000        5,033
Correlator with delay buffer              6,000        15,978
Chain unit and loop filter                1,500        5,939
Register port and synchronizers           1,200        982
Total, flat netlist                       32,200       57,166
========================================  ===========  ==================

The flat netlist at two lanes placed at 57,834 cells and grew to 60,992 with
the clock tree and hold repair (runs R01 and R02). One lane saves about 10,000
cells, so ``LANES`` = 1 is the value nearest 50,000 placed cells. At one lane
the netlist holds 47,378 cells and placement gives 48,204, and 51,148 after
the clock tree and repair at global route (run R03).

12.2 Stage timing
-----------------

A ``clk`` stage at SS (0.63 V, 100 C) has one period of the grade, less 30 ps
of setup uncertainty. The SS library gives an ``SDFHx1`` clock-to-output of
about 95 ps and a setup of about 35 ps at normal slew and load. With the data
path derated by 5%, ``(1,000 - 30 - 35) / 1.05 - 95`` leaves about 795 ps of
logic and wire a stage at 1.0 GHz, some 25 to 30 gate levels, and
``(908 - 30 - 35) / 1.05 - 95`` leaves about 708 ps at 1.1 GHz, some three
gate levels fewer. Hold is checked at FF with 8 ps of uncertainty.

12.3 Ports
----------

The external delay of each port group on ``clk`` is a share of the period, so
it scales with the grade, and that of the register port is 2.0 ns of
``clk_reg`` at both grades. The budget left inside the slice is the period
less the external delay and the uncertainty. Both are listed below for each
grade. External delays are counted from the mean clock arrival at the slice's
flops.

================  ====  ===========  ========  ===========  ================  ================
Group             Dir   Clock        External  Uncertainty  1.0 GHz,          1.1 GHz,
                                     delay                  outside / inside  outside / inside
================  ====  ===========  ========  ===========  ================  ================
``fft``           in    ``clk``      45%       30 ps        450 / 520 ps      408.6 / 469.4 ps
``err``           in    ``clk``      55%       30 ps        550 / 420 ps      499.4 / 378.6 ps
``ifft``          out   ``clk``      45%       30 ps        450 / 520 ps      408.6 / 469.4 ps
``chain``         both  ``clk``      50%       30 ps        500 / 470 ps      454.0 / 424.0 ps
``scan`` 0 to 6   both  ``clk``      50%       30 ps        500 / 470 ps      454.0 / 424.0 ps
``reg``           both  ``clk_reg``  2.0 ns    100 ps       2.0 / 1.9 ns      2.0 / 1.9 ns
``scan`` 7        both  ``clk_reg``  2.0 ns    100 ps       2.0 / 1.9 ns      2.0 / 1.9 ns
================  ====  ===========  ========  ===========  ================  ================

In the ``shift`` mode every port has half the tester period, 5 ns, outside
the slice at both grades.

Every port is registered next to its pin, so the inside path is a wire and
one flop. Skew at the port registers is checked at sign-off.

12.4 Clock tree
---------------

The tree is built for an insertion delay of at most 350 ps at SS, a limit
that holds at both grades. Abutted slices have identical trees, so at the
chain their insertion delays differ only by OCV, and 5% on each side of
350 ps costs at most 35 ps of a chain path.

12.5 Threshold mix and static drop
----------------------------------

SLVT cells are kept out of synthesis and used by repair on critical paths
only, up to 32% of the cells at both grades. The static drop allowed per rail
is 2%, shared between the levels because their drops add. The slice has 1.0%
from its M9 pins and the pair or top level 1.0% from its bumps, at both
grades. At 1.0 GHz the analysis assumes 5.0 mW for each ``fakeram7_64x256``
and 3.0 mW for each ``fakeregfile_128x64``, 22 mW in all. The SRAM power
scales with the clock, so at 1.1 GHz it assumes 5.5 mW and 3.3 mW, 24.2 mW in
all. The cells take the activity of the sustained workload at the grade's
clock.

12.6 Hold closure
-----------------

Hold is repaired after the clock tree and again at global route with a
margin of 10 ps, on estimated wires. The extracted wires of the routed block
read some paths shorter, most of all the chain inputs, whose port budgets
leave the least hold room, and load a few high-fanout nets more than the
global route did. A post-route stage therefore extracts the routed block,
repairs slew and capacitance with a margin of 10%, and repairs hold at FF
with a margin of 20 ps, on those parasitics. The stage legalizes only the new
cells and routes every signal net again on its guides, since a detailed route
that kept the old wires stopped on pins without an access point. That route
moves the wires a little, so the margins must cover the change as well as the
block's hold in the test top's flat timing.

The margins follow from the runs listed below. With the spare cells of
section 11.7 the route moved one SRAM write-data pin by 14.7 ps, and one net
of 112 loads went over the slew limit after the route.

=====  ===========  ===========  ======================  ==================
Run    Hold margin  Slew repair  Hold after the route    Hold buffers added
=====  ===========  ===========  ======================  ==================
R09    6 ps         no           -2.4 ps                 not recorded
R10    12 ps        no           +8.7 ps                 167
R12    12 ps        no           -2.7 ps, 53 slew pins   157
R13    20 ps        10%          +4.8 ps                 1,071
=====  ===========  ===========  ======================  ==================

12.7 Timing views
-----------------

Each corner (SS, TT and FF) has two Liberty models of the slice, written from
the extracted routed block in an OpenROAD session of their own. The late
model serves setup and the top reads it as its library. The early model
serves hold and the top reads it as its min library
(``read_liberty -min``). The two differ only in their clock-to-output arcs,
since the early and late arrivals at an output differ by 15 to 31 ps at SS
with the cell library's pin capacitance ranges. Every port arc of the pair
of models must lie within 10 ps of the extracted block, early and late, at
both grades, which ``make check-views`` measures. The models are written once
from the one routed block and serve both grades, since none of their arcs
depends on the clock period. A tool that reads one model a corner takes the
late one at SS and TT and the early one at FF, where hold binds.

13 Test top
===========

The test top ``cdeq_pair`` holds the instances ``u_north`` and ``u_south``
abutted north to south with no gap, so the chain nets join at the seam. Its
ports keep the slice prefixes with the instance after them, ``u0`` for
``u_north`` and ``u1`` for ``u_south`` (``fft_u0_data``, ``reg_u1_req``,
``rst_u0_n``). The clocks and the test controls ``scan_en`` and
``test_mode`` are shared. The pair's own ``chain_n_*`` ports are the north
ports of ``u_north`` and its ``chain_s_*`` ports the south ports of
``u_south``. A ring of rows around the pair holds its port buffers and clock
roots. Its testbench runs the upper instance as head and the lower as end.
Flat timing of the pair reads the final netlists and parasitics of both
slices. The pair is built once from the slice's hand-off folder and signed off
at both grades, as ``cdeq_pair`` and ``cdeq_pair_1100``, and its flat timing
must pass at 1,000 and at 908 ps.

13.1 Floorplan and ring
-----------------------

Both slices are placed R0 and read as hard macros from their abstract. The
ring is 8.64 um wide on every side. That width is the smallest that keeps both
slice origins on the grids of section 11 and of the integration notes: it is
160 placement sites, a whole number of M5, M7 and M9 pitches, and four groups
of 8 rows. The cells need far less, since 1,034 buffers take 76 um2 of the
6,060 um2 of free rows, so the width is set by the grids and by one supply
strap pair in each side ring. The resulting outline is given below.

==========================  ====================================
Item                        Value
==========================  ====================================
Die                         216.00 x 216.00 um
``u_south`` origin          (8.64, 8.64) um
``u_north`` origin          (8.64, 108.00) um
Seam                        y = 108.00 um
Core                        die less 0.54 um at north and south
Row halo at the slices      0.54 um north and south, 1.08 um
                            west and east
Taps                        240 taps and 1,592 end caps
==========================  ====================================

The core stops two rows short of the north and south die edges so that the
outermost rails get vias. The halo keeps the ring's rails and cells off the
slices' edge rails and leaves the side pins to the router.

13.2 Pins
---------

Each port that feeds one slice pin takes that pin's layer, width and offset on
the facing die edge, so every port net runs straight across the ring through
one buffer. The positions are read from the slice abstract. The edges are
listed below.

============================================  ======  ==========================
Ports                                         Layer   Position on the die edge
============================================  ======  ==========================
``fft``, ``err``, ``reg``, ``rst``, ``scan``  M4      west, level with the slice
                                                      pin fed
``clk``                                       M4      west, on the M4 track at
                                                      the seam
``scan_en``, ``test_mode``                    M4      west, 0.48 and 0.96 um
                                                      above ``clk``
``clk_reg``                                   M4      west, 0.96 um below
                                                      ``clk``
``ifft``                                      M4      east, level with the slice
                                                      pin
``chain_n_*``                                 M5      north, at the x of
                                                      ``u_north``'s pins
``chain_s_*``                                 M5      south, at the x of
                                                      ``u_south``'s pins
============================================  ======  ==========================

Every port has one ``BUFx2_ASAP7_75t_R`` in the ring, 1,032 in all, and
``scan_en`` and ``test_mode`` each drive both slices from one buffer. The 81
chain nets at the seam have no wire. ``u_north``'s south pins land on
``u_south``'s north pins, and the flow stops if any of them does not abut.

13.3 Clock
----------

Each clock has one sink pin in each slice, and the two pins of a clock lie at
the same height in their slices. One ``BUFx12f_ASAP7_75t_R`` root per clock
sits 4 um from the west edge, halfway between its two pins, and drives both.
For ``clk`` that point is the seam (pins at y = 58.332 and 157.692 um), and
for ``clk_reg`` it is y = 132.732 um (pins at 83.052 and 182.412 um). No tree
builder runs, since it would buffer the two branches differently. The
arrivals at the slice pins after extraction in the pair of run R10 are given
below, late at SS and early at FF.

=============  ===============  ===============
Pin            ``u_north``      ``u_south``
=============  ===============  ===============
``clk``        53.4 / 27.3 ps   50.1 / 24.3 ps
``clk_reg``    78.7 / 41.5 ps   77.3 / 40.3 ps
=============  ===============  ===============

The chain paths across the seam see the 3.3 ps difference of ``clk`` in
addition to the slices' own insertion delays, which are equal by section
12.4.

13.4 Power grid and bumps
-------------------------

The pair's grid feeds the ring rows and joins the slices' M9 supply pins. It
has the layers below.

=======  ========================  =========  =======  =====================
Layer    Shape                     Width      Pitch    Extent
=======  ========================  =========  =======  =====================
M1, M2   rails                     0.018 um   0.54 um  ring rows
M5       straps, north to south    0.12 um    5.4 um   ring
M6       straps, east to west      0.288 um   5.4 um   ring
M7       straps, north to south    0.544 um   10.8 um  ring
M8       straps, east to west      1.6 um     10.8 um  each slice and the
                                                       side rings, VDD
M8       straps, east to west      1.28 um    10.8 um  each slice and the
                                                       side rings, VSS
M9       one strap a pin           2.0 um     5.4 um   full height
=======  ========================  =========  =======  =====================

Each M9 supply pin of a slice gets one 2.0 um pair strap over it. The slice's
pins alternate VDD and VSS every 5.4 um, which leaves no room for the groups
of three straps that the slices before run R07, with pins every 10.8 um,
could take. The deck allows no M9 wider than 2.0 um. The pattern continues
into the side rings, which adds a VSS strap in the west ring and a VDD strap
in the east ring. The M8 straps lie in the gaps between the slice's own M8
straps, each as wide as the 1.0 um spacing of wide M8 allows, and are joined
by vias to every M9 strap and slice M9 pin of their net that they cross. The
slice is 99.36 um tall, not a whole number of the 10.8 um M8 period, so each
slice gets M8 straps of its own in its gaps, and the side rings straps in
the ring's phase. Both positions are read from the slice abstract.

The pair is fed from bumps with 12 um pads, each centred on one M9 strap of
its net. VDD and VSS pads alternate along every row, 27.0 um and 16.2 um
apart, and the rows run through each slice's centre, 24.3 um apart about it,
with one at the seam. The pads are given below, in die coordinates.

=====  ============================  ==========================================
Net    x of the pad centres          y of the rows
=====  ============================  ==========================================
VDD    14.04 + 43.2k um, k = 0..4    9.72, 34.02, 58.32, 82.62, 108.00,
                                     133.38, 157.68, 181.98, 206.28 um
VSS    41.04 + 43.2k um, k = 0..3    the same rows
=====  ============================  ==========================================

That gives 45 VDD and 36 VSS bumps. Sign-off feeds each net at 5 points along
the strap under each pad, 2.5 um apart, and applies each slice's power, at
its recorded 74.5 mW, at one node near the slice's centre. A row of either
net therefore passes close to that node. With the pair of run R10, sign-off
reads a static drop of 0.37% on VDD and 0.52% on VSS, within the pair's 1.0%
share of section 12.5. The earlier map, with rows of one net 48.6 um apart
and 16 um pads, put the VSS rows through the slice centres and the VDD rows
24.3 um from them, and read 1.28% on VDD and 0.50% on VSS. The figures are
estimates, since the slice's power rests on the typical-only SRAM views and
is applied at one node.

13.5 Flow
---------

Each stage is an OpenROAD script of its own that saves a database, driven by
``flow/pair/pair.mk``. The slice comes from its hand-off folder
(``make handoff``, named by ``PAIR_SLICE``), the same files that a top-level
owner receives. The stages are listed below.

==================  ===================  ====================================
Target              Result               Work
==================  ===================  ====================================
``pair-synth``      ``1_synth.v``        Yosys, the slice as a Liberty cell
``pair-floorplan``  ``2_floorplan.odb``  outline, slices, rows, taps, pins
                                         and grid
``pair-place``      ``3_place.odb``      port buffers, placement
``pair-cts``        ``4_cts.odb``        clock roots
``pair-groute``     ``5_groute.odb``     global route, electrical repair
``pair-droute``     ``6_droute.odb``     detailed route on M2 to M7
``pair-final``      ``final.odb``        fill, DEF, netlist, extraction
``pair-gds``        ``final.gds``        GDS with the slice layout merged in
``pair-signoff``                         ``signoff run`` on the final layout
==================  ===================  ====================================

13.6 Timing at the seam and the ports
-------------------------------------

The chain paths across the seam are timed flat, from both slices' netlists
and parasitics with the extracted pair wiring (``make pair-flat-timing``).
Their worst slacks at 1.0 GHz in the pair built on the early and late views
of run R10's database are given below, each read from the worst path through
its seam driver.

============================================  ==========  =========
Path                                          Setup, SS   Hold, FF
============================================  ==========  =========
``u_north`` ``chain_s_sum*`` to ``u_south``   +500.0 ps   +81.0 ps
``u_south`` ``chain_n_c*`` to ``u_north``     +571.8 ps   +60.4 ps
============================================  ==========  =========

Flat timing of the whole pair meets setup at SS and hold at FF in both modes
(``func`` +25.1 and +8.7 ps, ``shift`` +329.9 and +8.7 ps, at 1.0 GHz). In
``shift`` mode the reset pins' bound of one compute period counts from the
tester's edge at the pin at both levels, since the tester holds the resets
steady while it shifts.

The southbound paths carry the partial sum and the northbound ones the
curvature, count and commit bits of the token.

The port budgets of the pair are those of the slice. The pair has no
registers of its own, so sign-off counts its port delays from the ideal clock
edge rather than from the slices' registers, which lie some 180 ps (FF) to
280 ps (SS) later. Input hold and output setup then read that insertion delay
as a miss at every clocked port, and no buffering in the ring can recover it.

Sign-off's DRC of the pair of run R10 found no marker outside the classes
that stock blocks break, on 97 of the die's 484 windows of 10 um drawn at
random. Six such draws took 21 of the 44 windows along the seam. The whole
seam is checked by ``make seam-drc``, which runs the platform's deck on a
strip one window high on each side of the seam and on its two halves, and
fails on any marker that only the joined strip shows. The slices' rows stop one row short of the seam since run R06, so
the edge-rail via stacks that broke four rules at the seam in run R04 are
gone.
