diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-23 15:15:53.897369053 +0000
+++ b/doc/interface.rst	2026-12-23 15:42:46.678187540 +0000
@@ -211,8 +211,9 @@
 
 The registers are listed below. Reset values are those after a compute reset.
 A register reset alone leaves every register unchanged. Unused bits and
-reserved addresses (7, 13, 14 and 15) read 0 and ignore writes, and writes to
-read-only registers are ignored.
+reserved addresses (7, 14 and 15) read 0 and ignore writes, and writes to
+read-only registers are ignored. ``SATURATION`` exists from release 1.2. In
+release 1.1 address 13 is reserved and reads 0.
 
 +------+---------------+--------+-------+----------------------------------------------------------+-------+
 | Addr | Name          | Access | Bits  | Field                                                    | Reset |
@@ -259,6 +260,20 @@
 +------+---------------+--------+-------+----------------------------------------------------------+-------+
 | 12   | ``BULK_LIVE`` | RO     | 31:0  | live bulk curvature                                      | 0     |
 +------+---------------+--------+-------+----------------------------------------------------------+-------+
+| 13   | ``SATURATION``| RW1C   | 0     | ``sum``, a southbound sum was clamped (plan section 6.1) | 0     |
++------+---------------+--------+-------+----------------------------------------------------------+-------+
+|      |               |        | 1     | ``target``, a regeneration target was clamped when a     | 0     |
+|      |               |        |       | token was applied (plan section 6.3)                     |       |
++------+---------------+--------+-------+----------------------------------------------------------+-------+
+|      |               |        | 2     | ``residual``, the residual was clamped at a loop-filter  | 0     |
+|      |               |        |       | update (plan section 6.4)                                |       |
++------+---------------+--------+-------+----------------------------------------------------------+-------+
+
+A ``SATURATION`` bit is set by the ``clk`` edge that registers the clamped
+value, so a read performed in the next cycle sees it. A value is clamped when
+the exact result lies outside the 32-bit signed range. A result that equals a
+bound without clamping sets nothing. A bit stays set until software clears it,
+and a write clears each bit written as 1 and leaves the others.
 
 A written value is used at the point given below.
 
@@ -272,6 +287,7 @@
 ``ROLE``       the cycle after the access
 ``CONTROL``    the cycle after the access, for tokens received from then on
 ``COMMAND``    at once, see section 8.4
+``SATURATION`` the cycle after the access, see section 8.11
 =============  ===============================================================
 
 7 Software sequences
@@ -405,6 +421,22 @@
 write of ``CONTROL.enable`` to 0 stops the application of tokens received
 after the access, and a regeneration or swap already started completes.
 
+8.11 Saturation clear against a clamp
+-------------------------------------
+
+A write to ``SATURATION`` is performed in one ``clk`` cycle. If a clamp sets a
+bit on the edge that ends that cycle, and the write clears the same bit, the
+bit stays set, so no clamp is lost to a clear that was issued before the
+register was read. A clamp in any later cycle sets the bit again. A clear
+that a register reset leaves unacknowledged is performed again from the held
+request (section 9.4), and then also clears a bit that a clamp set in between.
+Software that must not lose such a clamp drops its request when a register
+reset starts, and reads ``SATURATION`` before it writes the clear again.
+
+A write of ``ROLE.end`` to 0 does not stop a loop-filter update that has
+already started (plan section 6.4), and that update can still set
+``SATURATION.residual``.
+
 9 Resets
 ========
 
@@ -443,6 +475,7 @@
 are ignored, and ``reg_ack`` is low. From the first cycle after the reset
 ``ifft_valid`` follows ``fft_valid`` 9 cycles later with zero data until the
 first swap, every register reads its reset value and ``reg_rdata`` is zero.
+The compute reset clears ``SATURATION``.
 
 A register request that is open when the compute reset starts, or raised
 while it lasts, waits. It is performed once the compute side leaves reset and
@@ -460,7 +493,7 @@
 sampled high at or before edge ``g`` completes. A write first sampled at edge
 ``g + 1`` may complete or not, and the order is free for that edge alone. No
 later request has any effect until the reset ends. The registers, the bin
-path and the chain run on undisturbed.
+path and the chain run on undisturbed, and ``SATURATION`` keeps its bits.
 
 9.4 First access after a reset
 ------------------------------
diff -ru a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst	2026-12-23 15:15:53.897417632 +0000
+++ b/doc/plan.rst	2026-12-23 15:15:54.215455256 +0000
@@ -355,7 +355,9 @@
 The southbound input on the north pins in cycle ``t`` appears on the south
 pins in cycle ``t + 3``, and the northbound input on the south pins in cycle
 ``t`` appears on the north pins in cycle ``t + 3``. The contribution is that
-of the window which the wave closed (section 5.4).
+of the window which the wave closed (section 5.4). From release 1.2, a
+southbound sum that is clamped sets ``SATURATION.sum`` (interface
+specification, section 6) on the edge that registers it.
 
 6.2 Roles
 ---------
@@ -392,7 +394,8 @@
    commit number differs from ``last_commit``, the pending bulk and base are
    copied to the live registers and ``last_commit`` takes the token's number.
 #. A regeneration starts towards ``sat32(bulk_live + residual_live)``, with
-   the values after step 2.
+   the values after step 2. From release 1.2, a clamped target sets
+   ``SATURATION.target`` on the edge that registers it.
 #. The countdown expires in cycle ``t + n``, and the swap follows as in
    section 4.6.
 
@@ -420,6 +423,12 @@
 blocks (4,096 cycles for contiguous blocks), and 64 sums of at most 2^31 fit
 the integrator.
 
+From release 1.2, a residual that is clamped sets ``SATURATION.residual`` on
+the edge that registers it. Updates start only at a block start in the end
+role, so the bit is set only by them. The residual is registered two cycles
+after the block start, and an update that has started when ``ROLE.end`` is
+cleared completes and can still set the bit.
+
 6.5 Token pacing
 ----------------
 
