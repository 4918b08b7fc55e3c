.. ===========================================================================
.. interface.rst    Equalizer slice ports and registers
.. ===========================================================================

=========================
Equalizer slice interface
=========================

1 Design
========

Bins enter from the FFT and errors from the downstream equalizer on the west
edge, equalized bins leave to the IFFT on the
east edge, and the chain joins each slice to its neighbours on the north and
south edges. A register port on the west edge runs on its own clock. Every
input is sampled on the rising edge of its clock and every output is driven
from a flop on the rising edge. Data are two's complement with bit 0 the least
significant, and every data output is zero in a cycle in which its valid is
low. Widths are given for ``LANES`` = 1. The function behind the ports is
given in the Equalizer slice specification.

2 Ports
=======

2.1 Clocks and resets
---------------------

The clocks and resets are listed below. Both clocks must run while either
reset is low, because the resets act on clock edges. ``clk_reg`` may stop
while ``reg_req`` and ``reg_ack`` are low and neither reset is low.

==============  =====  ===  =======  ====  ===================================
Port            Width  Dir  Clock    Edge  Meaning
==============  =====  ===  =======  ====  ===================================
``clk``         1      in   none     west  compute clock, 1.0 or 1.1 GHz
``rst_n``       1      in   async    west  compute reset, active low
``clk_reg``     1      in   none     west  register clock, 250 MHz,
                                           asynchronous to ``clk``
``rst_reg_n``   1      in   async    west  register reset, active low
==============  =====  ===  =======  ====  ===================================

2.2 FFT input
-------------

The FFT input carries 8 bins a cycle.

==============  =====  ===  =======  ====  ===================================
Port            Width  Dir  Clock    Edge  Meaning
==============  =====  ===  =======  ====  ===================================
``fft_valid``   1      in   clk      west  the cycle carries 8 bins
``fft_sop``     1      in   clk      west  first cycle of a block, read only
                                           with ``fft_valid``
``fft_data``    160    in   clk      west  bins 0 to 7 of the cycle
==============  =====  ===  =======  ====  ===================================

2.3 Error input
---------------

The error input carries the decision-directed error, the decision minus the
equalized bin (``e = d - y``), of the bins that the lanes sampled ``D`` cycles
earlier.

==============  =====  ===  =======  ====  ===================================
Port            Width  Dir  Clock    Edge  Meaning
==============  =====  ===  =======  ====  ===================================
``err_valid``   1      in   clk      west  the cycle carries an error for
                                           every lane
``err_data``    20     in   clk      west  lane ``l`` in ``[20l+19:20l]``,
                                           20 x ``LANES`` bits
==============  =====  ===  =======  ====  ===================================

2.4 Register port
-----------------

The register port is a four-phase handshake (section 5).

==============  =====  ===  =======  ====  ===================================
Port            Width  Dir  Clock    Edge  Meaning
==============  =====  ===  =======  ====  ===================================
``reg_req``     1      in   clk_reg  west  request
``reg_we``      1      in   clk_reg  west  1 for a write, 0 for a read
``reg_addr``    4      in   clk_reg  west  register address
``reg_wdata``   32     in   clk_reg  west  write data
``reg_ack``     1      out  clk_reg  west  acknowledge
``reg_rdata``   32     out  clk_reg  west  data of the last completed read
==============  =====  ===  =======  ====  ===================================

2.5 IFFT output
---------------

The IFFT output carries the equalized bins 9 cycles after they entered.

==============  =====  ===  =======  ====  ===================================
Port            Width  Dir  Clock    Edge  Meaning
==============  =====  ===  =======  ====  ===================================
``ifft_valid``  1      out  clk      east  ``fft_valid`` of 9 cycles earlier
``ifft_sop``    1      out  clk      east  block start of 9 cycles earlier
``ifft_data``   160    out  clk      east  equalized bins 0 to 7, same packing
==============  =====  ===  =======  ====  ===================================

2.6 Chain south
---------------

The south edge sends partial sums to the slice to the south and receives
tokens from it.

======================  =====  ===  =====  =====  ============================
Port                    Width  Dir  Clock  Edge   Meaning
======================  =====  ===  =====  =====  ============================
``chain_s_sum_valid``   1      out  clk    south  a partial-sum wave
``chain_s_sum``         32     out  clk    south  partial sum, signed
``chain_s_curv_valid``  1      in   clk    south  a token
``chain_s_curv``        32     in   clk    south  residual curvature, signed
``chain_s_count``       11     in   clk    south  countdown in cycles
``chain_s_commit``      4      in   clk    south  commit number
======================  =====  ===  =====  =====  ============================

2.7 Chain north
---------------

The north edge receives partial sums from the slice to the north and sends
tokens to it. Every north pin lies at the same offset, on the same layer and
with the same width as its partner on the south edge.

======================  =====  ===  =====  =====  ============================
Port                    Width  Dir  Clock  Edge   Meaning
======================  =====  ===  =====  =====  ============================
``chain_n_sum_valid``   1      in   clk    north  a partial-sum wave
``chain_n_sum``         32     in   clk    north  partial sum, signed
``chain_n_curv_valid``  1      out  clk    north  a token
``chain_n_curv``        32     out  clk    north  residual curvature, signed
``chain_n_count``       11     out  clk    north  countdown in cycles
``chain_n_commit``      4      out  clk    north  commit number
======================  =====  ===  =====  =====  ============================

2.8 Scan
--------

The scan ports are listed below. ``scan_out`` is tied low in the RTL and
driven by the last flop of each chain after scan insertion, so its value is
defined only in shift mode.

==============  =====  ===  ==============  ====  ============================
Port            Width  Dir  Clock           Edge  Meaning
==============  =====  ===  ==============  ====  ============================
``scan_en``     1      in   none            west  shift, opens every clock
                                                  gate
``test_mode``   1      in   none            west  pins drive the internal
                                                  resets directly
``scan_in``     8      in   clock of chain  west  chain inputs
``scan_out``    8      out  clock of chain  west  chain outputs
==============  =====  ===  ==============  ====  ============================

3 Bin streams
=============

Bin ``j`` of a cycle occupies ``fft_data[20j+19:20j]``, with I in
``[20j+9:20j]`` and Q in ``[20j+19:20j+10]``. ``ifft_data`` and ``err_data``
use the same packing, lane ``l`` of ``err_data`` taking the place of bin
``l``. A bin on the west pins in cycle ``t`` leaves on the east pins in cycle
``t + 9``. The cycle index that gives each bin its offset follows the rule of
the Equalizer slice specification, section 3.1. A cycle with ``fft_valid`` low
carries no bins and leaves a cycle with ``ifft_valid`` low and zero data 9
cycles later.

The error for the samples on the east pins in cycle ``t`` is expected on
``err_data`` in cycle ``t + D``. Lane ``l`` of that error belongs to bin
``j = (LANES*i + l) mod 8`` of the output cycle with index ``i``.

4 Chain transfers
=================

A partial-sum wave is one cycle with ``chain_n_sum_valid`` high, and a token
is one cycle with ``chain_s_curv_valid`` high. Each crosses the slice in
exactly 3 cycles, a wave from the north pins to the south pins and a token
from the south pins to the north pins. A slice may receive a wave and a token
in the same cycle, and the two directions never interact. The head ignores
``chain_n_sum_valid`` and ``chain_n_sum``, and the end ignores the
``chain_s_curv`` group, so those inputs may be tied low at the ends of a
chain.

5 Handshake
===========

A register access is a four-phase handshake in the following order.

====  ==========  ============================================================
Step  Side        Event
====  ==========  ============================================================
1     requester   sets ``reg_addr``, ``reg_we`` and ``reg_wdata``, then raises
                  ``reg_req``
2     port        samples ``reg_req`` high on a ``clk_reg`` edge and captures
                  address, direction and data
3     slice       performs the access in one ``clk`` cycle, at the same point
                  of the handshake for every address
4     port        raises ``reg_ack``, and for a read ``reg_rdata`` holds the
                  data
5     requester   drops ``reg_req``
6     port        drops ``reg_ack`` after it samples ``reg_req`` low
7     requester   may raise ``reg_req`` again once ``reg_ack`` is low
====  ==========  ============================================================

Address, direction and data must stay stable from step 1 until ``reg_ack`` is
seen high. ``reg_rdata`` keeps the data of the last completed read, and
changes only on the ``clk_reg`` edge that raises ``reg_ack`` for a read or
when a reset clears it (section 9), so it stays stable while ``reg_ack`` is
high and is not changed by a write. A read
returns the value held at the start of the ``clk`` cycle in which the access
is performed. When neither domain is in reset and no abandoned transfer is
open, ``reg_ack`` rises within 8 ``clk_reg`` cycles of the edge that samples
``reg_req`` high, and falls within 8 ``clk_reg`` cycles of the edge that
samples it low. Every request is acknowledged, including one to a reserved
address or a read-only register.

6 Register map
==============

The registers are listed below. Reset values are those after a compute reset.
A register reset alone leaves every register unchanged. Unused bits and
reserved addresses (7, 14 and 15) read 0 and ignore writes, and writes to
read-only registers are ignored. ``SATURATION`` exists from release 1.2. In
release 1.1 address 13 is reserved and reads 0.

+------+---------------+--------+-------+----------------------------------------------------------+-------+
| Addr | Name          | Access | Bits  | Field                                                    | Reset |
+======+===============+========+=======+==========================================================+=======+
| 0    | ``BULK``      | RW     | 31:0  | pending bulk curvature, signed                           | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 1    | ``BASE``      | RW     | 13:9  | pending base bin, upper 5 bits of a signed 14-bit offset | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 2    | ``GAIN``      | RW     | 5:0   | loop gain shift ``g``                                    | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 3    | ``DELAY``     | RW     | 8:0   | error delay ``D``                                        | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 4    | ``ROLE``      | RW     | 0     | head                                                     | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 1     | end                                                      | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 5    | ``CONTROL``   | RW     | 0     | enable (configured)                                      | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 6    | ``COMMAND``   | W      | 0     | commit, end only (reads 0)                               | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 8    | ``STATUS``    | RO     | 0     | active bank                                              | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 5:1   | crossfade step ``n``, 0 when none                        | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 6     | regenerating                                             | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 7     | armed                                                    | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 8     | crossfading                                              | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 9     | bank valid                                               | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 10    | ``delay_range``, ``DELAY`` below 4                       | 1     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 11    | ``commit_busy``                                          | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 15:12 | ``last_commit``                                          | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 9    | ``RESIDUAL``  | RO     | 31:0  | live residual curvature                                  | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 10   | ``DROPPED``   | RO     | 15:0  | dropped tokens, saturates                                | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 11   | ``CURVATURE`` | RO     | 31:0  | curvature of the active bank                             | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 12   | ``BULK_LIVE`` | RO     | 31:0  | live bulk curvature                                      | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
| 13   | ``SATURATION``| RW1C   | 0     | ``sum``, a southbound sum was clamped (plan section 6.1) | 0     |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 1     | ``target``, a regeneration target was clamped when a     | 0     |
|      |               |        |       | token was applied (plan section 6.3)                     |       |
+------+---------------+--------+-------+----------------------------------------------------------+-------+
|      |               |        | 2     | ``residual``, the residual was clamped at a loop-filter  | 0     |
|      |               |        |       | update (plan section 6.4)                                |       |
+------+---------------+--------+-------+----------------------------------------------------------+-------+

A ``SATURATION`` bit is set by the ``clk`` edge that registers the clamped
value, so a read performed in the next cycle sees it. A value is clamped when
the exact result lies outside the 32-bit signed range. A result that equals a
bound without clamping sets nothing. A bit stays set until software clears it,
and a write clears each bit written as 1 and leaves the others.

A written value is used at the point given below.

==============  ===============================================================
Register        Used from
==============  ===============================================================
``BULK``        the next token that copies the pending registers
``BASE``        the next token that copies the pending registers
``GAIN``        the next update whose block start follows the access
``DELAY``       the next window that opens
``ROLE``        the cycle after the access
``CONTROL``     the cycle after the access, for tokens received from then on
``COMMAND``     at once, see section 8.4
``SATURATION``  the cycle after the access, see section 8.11
==============  ===============================================================

7 Software sequences
====================

7.1 Configuration
-----------------

After a compute reset a slice outputs zero data and applies no token until it
is configured. Software writes ``BULK``, ``BASE``, ``GAIN``, ``DELAY`` and
``ROLE``, and then writes 1 to ``CONTROL.enable``. The first token that the
slice then receives copies the pending values and moves it straight to the
programmed curvature. A slice that is reset alone is given the values that the
other slices hold live. When the whole chain starts together, every slice is
configured before the end's first periodic token, which it launches at its
64th block start and not within 2,111 cycles of its reset.

7.2 Commit
----------

A new bulk curvature or base bin is made live in every slice as follows:

#. Read ``STATUS`` of the end until ``commit_busy`` is 0.
#. Write ``BULK`` and ``BASE`` in every slice.
#. Write 1 to ``COMMAND.commit`` of the end.
#. Read ``STATUS`` of the end until ``commit_busy`` is 0 before the next
   change.

``BULK``, ``BASE`` and ``COMMAND`` must not be written in any slice while
``commit_busy`` is 1. The curvature of the banks then walks to the new target
by at most 1,024 units a token. After a reset of any slice during steps 1 to 3
the sequence is repeated.

8 Requests that meet
====================

8.1 Bulk or base write against a token
--------------------------------------

A write to ``BULK`` or ``BASE`` only changes the pending register. A slice
that copies its pending registers takes the values they hold at the start of
the cycle in which it applies the token, and a write performed in that same
cycle stays pending for the next copy. Slices apply a token 3 cycles apart per
hop, so a write while ``commit_busy`` is 1 may be copied in some slices and
not in others, which is why the sequence of section 7.2 forbids it. A
periodic token carries the commit number of the last commit and copies
nothing, except in a slice whose first token after a compute reset it is, or
after a reset of the end, whose commit number restarts at 0.

8.2 Token against a busy receiver
---------------------------------

A token that reaches a configured slice while it is regenerating, armed or
crossfading is forwarded north with its count reduced by 3 but is not
applied, and ``DROPPED`` increments, saturating at 65,535. The next token
carries the absolute residual and makes good the loss. With the pacing of
the end this does not happen in a consistent chain.

8.3 Token against an unconfigured receiver
------------------------------------------

A token that reaches a slice with ``CONTROL.enable`` at 0 is forwarded and not
applied, and ``DROPPED`` does not change. The first token applied after the
slice is configured copies the pending registers, and if no bank is valid it
regenerates for the full target and swaps without a crossfade.

8.4 Command against a queued or in-flight commit
------------------------------------------------

A write of 1 to ``COMMAND.commit`` of the end is accepted when
``commit_busy`` is 0 in the cycle in which the access is performed. It queues one commit and sets ``commit_busy``, which a
read performed after the write returns as 1. While ``commit_busy`` is 1 a
further command is acknowledged and ignored, and no second commit is queued.
``commit_busy`` returns to 0 1,023 cycles after the launch that served the
commit. A periodic token that is due together with a queued commit is served
by the same launch, which carries the new commit number. A write of 0 has no
effect.

8.5 Command in a slice that is not the end
------------------------------------------

A write to ``COMMAND`` in a slice whose ``ROLE.end`` is 0 is acknowledged and
ignored, and its ``commit_busy`` stays 0. ``ROLE`` must not be changed while
``commit_busy`` is 1.

8.6 Token against a slice in reset
----------------------------------

A token or wave that reaches a slice whose compute domain is in reset is
neither applied nor forwarded, because the chain outputs stay zero. Slices
beyond it receive the next token, whose commit number differs from theirs if
the lost token carried a commit, so they then copy their pending registers.

8.7 Error delay out of range
----------------------------

``DELAY`` values 0 to 3 are out of range. ``STATUS.delay_range`` is 1 while
``DELAY`` holds such a value, from the cycle after the write. While the delay
in use is out of range the window accumulator is held at zero, so the slice
adds zero to every passing sum. The delay in use changes only when a window
opens, so a write of ``DELAY`` changes the pairing from the next window on.
When waves run less than 64 cycles apart, the first errors of that window keep
the old delay, as the Equalizer slice specification gives in section 5.2. The
reset value of 0 is out of range.

8.8 Gaps in fft_valid
---------------------

A cycle with ``fft_valid`` low does not advance the cycle index, carries no
bins and gives a cycle with ``ifft_valid`` low 9 cycles later. ``fft_sop``
with ``fft_valid`` low is not a block start. A block start before index 63
restarts the index at 0, and index 63 followed by a valid cycle without
``fft_sop`` wraps to 0 without a block start. Swaps, crossfade steps, head
waves and loop-filter updates advance only on block starts. A block that takes
more than 64 cycles at the head makes the next window of every slice stale, so
that wave carries zero from each of them.

8.9 Gaps in err_valid
---------------------

The error in cycle ``u`` is always paired with the samples of cycle
``u - D``, where ``D`` is the delay that applies to that error. A cycle with ``err_valid`` low drops those samples and does not
shift the pairing of later errors. Samples from a cycle with ``ifft_valid``
low are never counted, whatever arrives ``D`` cycles later.

8.10 Register access against a state change
-------------------------------------------

A read returns the state at the start of the ``clk`` cycle of the access, so a
swap, a token or a counter change in that cycle is seen by the next read. A
write of ``CONTROL.enable`` to 0 stops the application of tokens received
after the access, and a regeneration or swap already started completes.

8.11 Saturation clear against a clamp
-------------------------------------

A write to ``SATURATION`` is performed in one ``clk`` cycle. If a clamp sets a
bit on the edge that ends that cycle, and the write clears the same bit, the
bit stays set, so no clamp is lost to a clear that was issued before the
register was read. A clamp in any later cycle sets the bit again. A clear
that a register reset leaves unacknowledged is performed again from the held
request (section 9.4), and then also clears a bit that a clamp set in between.
Software that must not lose such a clamp drops its request when a register
reset starts, and reads ``SATURATION`` before it writes the clear again.

A write of ``ROLE.end`` to 0 does not stop a loop-filter update that has
already started (plan section 6.4), and that update can still set
``SATURATION.residual``.

9 Resets
========

9.1 Pulse and edges
-------------------

Each reset pin must be held low for at least 32 ``clk`` cycles and at least
4 ``clk_reg`` cycles. The pins are asynchronous, and both edges pass through
two-flop synchronizers, so the edges below are counted from the first clock
edge that samples the pin at its new level. With ``test_mode`` high the pins
drive the internal resets directly and these counts do not apply.

==============  =======================================  =====================
Pin             Enters reset                             Leaves reset
==============  =======================================  =====================
``rst_n``       ``reg_ack`` low and ``reg_rdata`` zero   ``clk_reg`` side runs
                from ``clk_reg`` edge ``g + 2``,         from edge ``h + 2``,
                compute registers cleared from ``clk``   compute side from
                edge ``e + 18``                          ``clk`` edge ``f + 2``
``rst_reg_n``   request flop, ``reg_ack`` and            runs from ``clk_reg``
                ``reg_rdata`` cleared from ``clk_reg``   edge ``h + 2``
                edge ``g + 2``
==============  =======================================  =====================

Here ``e`` and ``f`` are the first ``clk`` edges that sample ``rst_n`` low and
high, and ``g`` and ``h`` the first ``clk_reg`` edges that sample the pin low
and high. ``e + 18`` is at least 17 ``clk`` periods after ``rst_n`` falls
(17 ns at 1.0 GHz, 15.4 ns at 1.1 GHz) and ``g + 2`` at most 12 ns after, so
``reg_ack`` is always low before any compute register changes.

9.2 Compute reset alone
-----------------------

While the compute domain is in reset ``ifft_valid``, ``ifft_sop``,
``ifft_data`` and every chain output are zero, the FFT, error and chain inputs
are ignored, and ``reg_ack`` is low. From the first cycle after the reset
``ifft_valid`` follows ``fft_valid`` 9 cycles later with zero data until the
first swap, every register reads its reset value and ``reg_rdata`` is zero.
The compute reset clears ``SATURATION``.

A register request that is open when the compute reset starts, or raised
while it lasts, waits. It is performed once the compute side leaves reset and
acknowledged once the ``clk_reg`` side has left it too. A write that was
performed before the reset but not yet acknowledged is lost to the reset and
is performed again from the held request. If ``reg_ack`` had already risen,
it falls with the reset, and a ``reg_req`` still high when the reset ends is
taken as a new request and performed again.

9.3 Register reset alone
------------------------

A register reset abandons the handshake. ``reg_ack`` falls, the request flop
is cleared and ``reg_rdata`` is zero. A write whose ``reg_req`` was first
sampled high at or before edge ``g`` completes. A write first sampled at edge
``g + 1`` may complete or not, and the order is free for that edge alone. No
later request has any effect until the reset ends. The registers, the bin
path and the chain run on undisturbed, and ``SATURATION`` keeps its bits.

9.4 First access after a reset
------------------------------

A request raised in the first ``clk_reg`` cycle after ``rst_n`` rises is
accepted normally, performed once the compute reset has ended and
acknowledged after the ``clk_reg`` side has left reset. A ``reg_req`` that is
high during a register reset, or raised in the first cycle after it, is
sampled at edge ``h + 2`` and handled as a new request. If the compute side is
still closing a transfer abandoned by the register reset, the new request is
acknowledged after that transfer has closed. The new access is performed
exactly once in either case.
