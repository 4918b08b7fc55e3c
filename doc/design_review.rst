.. ===========================================================================
.. design_review.rst    Review findings and their coverage
.. ===========================================================================

=============================
Equalizer slice design review
=============================

1 Review
========

The plan was reviewed against the requirements before design work by
reviewers who had no part in it, and a second review of the plan later added
six cases. Each case was worked through the plan step by step. Every finding
of section 2 is fixed in the Equalizer slice specification (sections given as
"spec") or the Equalizer slice interface ("interface"). A row is closed when
the run that covers it passes. The release 1.2 change, the ``SATURATION`` register
added to release 1.1 as a metal-only ECO, was reviewed the same way against
the requirements and the change's plan (its RTL change, its specification
text and its spare cell netlist). Its rows are T1 to T8. The plan of the
1.1 GHz grade, release 1.2's layout closed at 908 ps and signed off at
1.0 GHz as well, with release 1.2's testbench held unchanged, was reviewed
the same way against the requirements, the released specification, the
grade's plan and its limits. Its rows are G1 to G5 (section 3), whose fixes
are in the grade's limits, constraints, sign-off configurations and design
files, in a proof against release 1.2 and in the README. The grade's change
itself was then reviewed by one reviewer who had no part in its RTL and flow
changes, given the requirements and the change's plan, with the trial build
of run R17 at hand. Its rows are S1 to S6 (section 4).

2 Findings
==========

The findings, their fixes and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A commanded token launched while the chain swapped on the previous
       one was applied by idle slices and dropped by crossfading ones, so the
       chain split. A slice that applied it while armed crossfaded onto a
       half-written bank.
     - high
     - The end launches only after a full idle block and a fixed spacing,
       and an armed slice counts as busy (spec 4.6, 6.5).
     - ``test=tokens``, with tokens sent during regeneration, the armed
       countdown and the crossfade, and the pair bench's ``test=tokens``,
       in which both slices swap on the same block. Passes.
   * - R2
     - A curvature step of 8,192 units is half a turn at the band edge, so
       the crossfade of the edge bins passed through zero.
     - high
     - At most 1,024 units a regeneration, 0.17 dB of dip, with tokens
       walking to the target. Only the first swap after a reset is unlimited
       (spec 4.5).
     - ``test=regen``, a bulk step of 2^20 checked coefficient by
       coefficient through every crossfade. Passes.
   * - R3
     - Lanes chose bins by a private block count, which the error source
       could not know, so the correlation averaged to zero.
     - high
     - The lane rule depends only on the cycle index within the block
       (spec 5.1).
     - ``test=correlator``, with a known residual curvature. Passes.
   * - R4
     - Writing bulk to 64 slices one by one straddled a periodic token about
       half the time and left two bulk values in the chain.
     - medium
     - Bulk and base are pending until a commit token from the end makes
       them live everywhere (spec 6.6).
     - ``test=commit``, and the pair bench's ``test=commit``. Passes.
   * - R5
     - The stated bin latency of 10 disagreed with the nine registers of the
       stage list.
     - low
     - ``L = 9`` exactly (spec 3.2).
     - every bench run checks the latency of every bin, ``test=workload``
       reports it. Passes.
   * - R6
     - With only ``rst_reg_n`` low, a raw ``reg_req`` crossing into ``clk``
       performed a write, and a requester reset could change the address
       while it was sampled.
     - high
     - ``reg_req`` is registered in ``clk_reg`` by a flop cleared by the
       register reset, and the bundle is held until the acknowledge falls
       (spec 7).
     - ``test=reset_reg``, reset in mid-transfer and with a request pending,
       then an access in the first cycle after. Passes.
   * - R7
     - After a compute reset with ``D`` = 300, the first 300 buffer reads
       returned entries written before the reset, which give false products
       from an all-ones start.
     - high
     - An entry counts only once ``D`` entries have been written since the
       reset (spec 5.2).
     - ``test=correlator`` and ``test=stale``, a compute reset in
       mid-traffic with ``D`` = 300. Passes on the RTL. The gate-level runs
       from random and all-ones starts belong to the full sign-off run.
   * - R8
     - An acknowledge already in the ``clk_reg`` synchronizer rose after
       ``rst_n`` had cleared the compute side, and the read returned zero.
     - medium
     - The ``clk_reg`` copy of ``rst_n`` clears the acknowledge path
       (spec 7, interface 9.1).
     - ``test=reset_compute``, ``rst_n`` during a read, then a read in the
       first cycle after. Passes.
   * - R9
     - At base bin 7,936 the bins of one slice straddled the offset wrap, a
       phase error of ``C x 2^15``.
     - medium
     - The low 9 bits of the base bin are ignored (spec 3.1).
     - ``test=regen``, base bins 0, 7,680, 7,936 and -8,192. Passes.
   * - R10
     - Read registers, blender and write buffer needed about 732 um2 of the
       750 um2 of rows in the channel, before repair, the clock tree and the
       hold buffers of 336 bank inputs.
     - high
     - Only the read registers and the write buffer stay in the channel,
       about 23% of it. Blender and regenerator sit south of its mouth
       (spec 11.3).
     - floorplan check at placement (channel density 17.5% against a 35%
       limit) and global route with no overflow, runs R03 and R04. Closed.
   * - R11
     - With 370 rows a bank flush with the north edge had its pins 0.012 um
       off the M4 tracks, so none could be reached.
     - high
     - The height is a multiple of 8 rows (2.16 um) and every macro origin
       lies on a multiple of 0.048 um (spec 11.1, 11.2).
     - floorplan check at placement (every bank pin on an M4 track, height
       a multiple of 8 rows) and zero router markers in run R04. Closed.
   * - R12
     - Signal wires of abutted slices came 0.028 um apart on M6 or met end
       to end, and wide M8 straps near the edge broke their spacing.
     - high
     - A 0.1 um signal blockage on M2 to M7 along both edges, open only at
       the chain pins, and M8 at least 0.5 um from the edges (spec 11.5,
       11.6).
     - DRC of the pair's GDS with the seam. Since run R06 the rows stop one
       row short of both edges, so the banks and the delay buffer, which
       overlap in x, keep 0.58 um apart across the seam and their pins
       0.79 um. Sign-off's DRC of the pair passed on six random draws,
       which took 21 of the 44 windows along the seam, and the project's
       strip check (``make seam-drc``) found no marker from the abutment
       over the whole seam on runs R10 and R11. Closed.
   * - S1
     - A slice reset alone took a periodic token before software rewrote
       it, spent its one unlimited swap on a bulk of 0, and then needed about
       1,950 limited steps (8 ms) of wrong output.
     - high
     - Tokens are not applied until ``CONTROL.enable`` is set, and the first
       applied token copies the pending registers and swaps without limit
       (spec 6.7).
     - ``test=commit``, tokens forwarded while unconfigured, then one jump
       to the programmed curvature. Passes.
   * - S2
     - After its own reset the end could launch again about 700 cycles after
       its first token, because its own first swap skips the crossfade. The
       other slices were still busy and dropped it, so a commit reached only
       the end.
     - high
     - Launches are at least 2,175 cycles apart, counted independently of
       the end's swap state (spec 6.5).
     - ``test=launch``, an end reset in mid-traffic and a spacing of
       exactly 2,175 cycles. Passes.
   * - S3
     - A commit token lost at a slice in reset never reached the slices to
       its north, and later tokens carried no commit, so they kept the old
       bulk.
     - high
     - Every token carries a 4-bit commit number, and a slice copies its
       pending registers when the number differs from its last (spec 6.6).
     - ``test=commit``, and the pair bench's ``test=reset_head``, a commit
       lost at a slice in reset. Passes.
   * - S4
     - Asynchronous reset assertion reached synchronously reset flops, the
       chain valid flops among them, inside their setup window, and
       ``reg_ack`` could fall inside a running requester's setup window.
       Zero-delay simulation and timing both pass.
     - high
     - Both edges of each reset are synchronized, the compute reset follows
       16 cycles after ``reg_ack`` is blocked, and a minimum pulse is stated
       (spec 8, interface 9.1).
     - ``test=reset_compute`` and ``test=reset_reg``, output edges counted
       from the pins (passes), and the clock-domain crossing check of the
       full sign-off run
   * - S5
     - A commit command written while the end was busy had no defined
       outcome. Queued, it could commit a mixture of old and new bulk.
       Dropped, it committed nothing.
     - medium
     - One command is queued and shown by ``commit_busy``, further commands
       are ignored, and software waits for it to clear (interface 7.2, 8.4).
     - ``test=launch``, a queued command and ``commit_busy``, and
       ``test=regport`` for a command in a slice that is not the end.
       Passes.
   * - S6
     - With the head in reset no wave passed, so windows grew for many
       blocks and could wrap. The first new wave then carried all of them to
       the loop filter as one block.
     - high
     - The first wave after a reset, or one more than 64 cycles after the
       previous, adds zero and opens a new window (spec 5.4).
     - ``test=stale``, wave gaps of 63 to 1,000 cycles and the first wave
       after a reset. Passes.
   * - T1
     - A write of 1 to ``SATURATION`` was performed and cleared ``sum``. A
       register reset started before ``reg_ack`` rose, and the requester held
       ``reg_req`` as interface 9.4 allows. A sum clamped 6 cycles later and
       set ``sum`` again. After the reset the held request was taken as a new
       one and the clear was performed a second time, so the next read
       returned 0 and the clamp was never seen, although interface 8.11 says
       that no clamp is lost to a clear.
     - low
     - Interface 8.11 gives the outcome. A clear performed again from
       a held request clears every bit written as 1, including bits set since
       its first performance. A requester drops a pending ``SATURATION``
       write when the register reset starts, and writes it again only after
       it has read the register.
     - bench: saturation, reset_reg_clear, the failing case once with
       ``reg_req`` held (bit lost as stated) and once with it dropped (bit
       kept), and a register reset alone with every bit set (bits kept).
   * - T2
     - A write of 101 to ``SATURATION`` is performed in cycle ``c``, and the
       sum and the target clamp in cycle ``c``.
     - checked
     - None, the case is handled because a set has priority over a clear
       (interface 8.11). The register reads 011 from cycle ``c + 1``. In the
       spare cells the low ``sum_set_n`` input forces the flag's AOI22 to 1,
       whatever the clear.
     - bench: saturation, set_clear_same_cycle, and equivalence of the ECO
       netlist with the patched RTL's synthesis.
   * - T3
     - A read of address 13 with only ``sum`` set, on the ECO netlist. The
       hold registers have only a QN output, so the address arrives as 0010,
       and the flags are ORed into ``read_data`` bits 0 to 2 after the
       release 1.1 multiplexer.
     - checked
     - None, the case is handled because the decode inverts every QN once.
       It gives ``read_13`` = 1 only for a read of address 13 outside the
       compute reset, and the AO22 then passes the flag, which is the
       inverted QN of its flop. For any other address, and during the reset,
       ``read_13`` is 0 and the old data input passes unchanged. At address
       13 that input is 0.
     - equivalence of the ECO netlist with the patched RTL's synthesis, and
       bench: saturation, read_mux, every address read with all three flags
       set.
   * - T4
     - A ``SATURATION`` clear is performed in mid-traffic with all flags set,
       then ``rst_n`` falls before ``reg_ack`` rises. The held request is
       performed again about two cycles after the compute reset ends, and a
       read of address 13 is raised in the first cycle after it.
     - checked
     - None, the case is handled because the reset clears every flag and no
       clamp can occur before the next access. ``DELAY`` is 0, so every
       window is held at zero and the passing sum gains nothing.
       ``CONTROL.enable`` is 0, so no token is applied, and ``ROLE.end`` is
       0, so no update starts. The read returns 0, and during the reset the
       new read path is blocked by the compute reset like the old one.
     - bench: saturation, reset_compute.
   * - T5
     - ``ROLE`` is written to 0 in the end in the cycle of its 64th block
       start, with gain 0, the integrator at 2^39 - 1 and the residual at 0.
     - checked
     - None, the case is handled as interface 8.11 and spec 6.4 state.
       ``ROLE.end`` is still 1 in that cycle, so the update starts and
       completes. With the block start on the pins in cycle ``b``, the
       residual is registered as 2^31 - 1 by the edge that ends cycle
       ``b + 3`` and ``SATURATION.residual`` is set, with ``ROLE.end``
       already 0.
     - bench: regport+saturation and launch (``ROLE.end`` cleared in the
       cycle of the 64th block start).
   * - T6
     - A slice that is not the head takes a sum of 2^31 - 256 and adds a
       contribution of 255, then one of 256.
     - checked
     - None, the case is handled because only the 33-bit result is tested.
       The first sum is 2^31 - 1 and sets nothing, and the second is 2^31,
       clamped to 2^31 - 1, and sets ``sum``. The target and residual adds
       follow the same rule at both bounds (interface 6).
     - bench: saturation, bounds, each of the three adds at both bounds and
       one beyond.
   * - T7
     - ``hold_wdata`` changes at a ``clk_reg`` capture while the flag flops
       sample in ``clk``.
     - checked
     - None, the case is handled because without a write to address 13 the
       OAI22 of each flag has its write input at 1. That holds its leg at 1
       whatever ``hold_wdata`` does, so no glitch reaches the flop. A write is
       performed at least two ``clk`` edges after the capture, which the
       max delay of one compute period between the clocks covers. The new
       paths fall under the existing qualified crossing of the hold
       registers.
     - the clock-domain crossing check and the ECO timing run in the
       functional mode.
   * - T8
     - The three flag flops join scan chains 4, 5 and 6, each ahead of a
       flop on its own clock leaf, so these chains grow from 667 to 668 flops
       and their scan output is no longer inverted.
     - checked
     - None, the case is handled because each new flop takes the SE net of
       the flop it precedes, and the ECO writes its own chain list with the
       new lengths.
     - scan shift simulation through every chain of the ECO database with
       that list, and hold in the shift mode of the ECO timing run.

3 Findings on the 1.1 GHz grade
===============================

The findings on the grade's plan, their fixes and their coverage are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The testbench reads the period as a plusarg and toggles ``clk`` every
       half period at 1 ps precision. At 909 ps the half period of 454.5 ps
       rounds to 455 ps, so the clock runs at 910 ps while the bench counts
       cycles of 909 ps. A register access planned 18 ``clk_reg`` edges ahead
       (72.2 ns, 79 cycles) drifts by 79 ps, and for 8 of 91 ``clk_reg``
       phases the bench predicts cycle 80 where the access lands in 79, so
       the register-port run fails on its own about 40% of the time.
     - high
     - The grade's period is 908 ps, a whole even number of picoseconds just
       below the 909.09 ps of 1.1 GHz, in its limits, its constraints
       (``cdeq_grade_1100.sdc``) and its design file (spec 9.2).
     - ``signoff run --only lock,design,bench`` of ``cdeq_slice_1100`` in CI,
       mutants and coverage included.
   * - G2
     - Sign-off's ``equiv`` and ``rtl`` compare the netlists with the new RTL
       only, and the reference model accepts ``STATUS.regenerating``
       within 1 to 3 and 512 to 644 cycles after a regeneration starts.
       Registering the worst path's ``target`` one cycle later moves that bit
       by a cycle, and the bench, ``equiv`` and ``rtl`` all pass.
     - medium
     - Every module changed for the grade is proven equal at its ports, cycle
       for cycle from reset, to the module of release 1.2, with the SRAM
       wrappers as black boxes. An undecided proof fails, and a change that
       cannot be proven is not made.
     - the proof of each changed module against release 1.2, seen to fail
       once on an output delayed by a cycle.
   * - G3
     - Both slice runs share one GDS, and ``levels`` takes the newest full
       report of that GDS. ``cdeq_pair_1100`` run after ``cdeq_slice`` reads
       the 1.0 GHz pass even if ``cdeq_slice_1100`` failed.
     - medium
     - Each test-top configuration names its own grade's slice run as the
       macro's ``report``.
     - ``levels`` of ``cdeq_pair_1100`` and ``cdeq_pair`` in the release run.
   * - G4
     - If the slice ends its three attempts at 908 ps short of timing, at
       -15 ps for example, the test top's flat timing at that period times
       the same path and fails. ``make signoff`` then exits 1, and ``levels``
       of ``cdeq_pair_1100`` is open on a row that is not a ``tool:`` row.
     - medium
     - If the grade is not met, the test top's flat timing at 908 ps is
       listed in ``signoff/pending`` under a key of its own with its figure,
       and ``cdeq_pair_1100`` is stated open with its slice.
     - the pending list of the release run, if the grade is not met.
   * - G5
     - Sign-off's ``lock`` compares the project with the locked testbench
       and limits of release 2.0, which commits fd3cc26, 3d75750 and b3fc809
       do not have, so ``make signoff`` at those commits fails ``lock``.
     - low
     - The README rebuilds releases 1.2, 1.1 and 1.0 in a clone outside the
       project's folder, where ``lock`` has nothing to compare.
     - the README's rebuild instructions.

A smaller point was fixed with them. The ``shift`` constraints bounded the
clock crossings and the reset pins by a literal 1 ns, while the grade's limit
on the longest ``set_max_delay``, 908 ps, holds in every mode. The bound of
both modes is now one compute period, taken from the grade's constraints
(spec 9.1), and sign-off of ``cdeq_slice_1100`` holds it to that limit in
the ``shift`` mode.

4 Findings on the grade's change
================================

The findings of the review of the change, their fixes and their coverage are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The flow freed ``test_mode`` as well as ``scan_en`` after reading the
       functional constraints. That opened the reset bypass into the compute
       reset tree and held it to the functional reset bound, counted from the
       mean register arrival. At global route of run R17 the three worst
       setup paths were ``rst_n`` into ``u_loop_filter.integrator`` at
       -80.2 ps before repair, a path that sign-off never times in ``func``
       and that leaves about +240 ps in ``shift``. Repair spent SLVT cells
       on it, and the flow could not agree with sign-off.
     - high
     - The flow holds ``test_mode`` at 0 in every stage and frees
       ``scan_en`` alone.
     - run R18, whose global-route report has no ``rst_*`` path among its
       worst and whose post-route figures agree with sign-off's.
   * - S2
     - Chains were cut from one serpentine over the whole core, so each
       ``scan_out`` pin was fed from the end of its band, often across the
       core. The test top's worst flat path at 1.0 GHz was ``scan_u0_out[0]``
       at +9.8 ps, about -36 ps at 908 ps, while the slice alone passes.
     - high
     - Each chain ends on the flop nearest its ``scan_out`` pin, and no chain
       ends on a synchronizer's first stage.
     - the test top's flat timing in ``func`` at SS at 908 ps in the release
       run, and the scan shift simulation through every chain.
   * - S3
     - The integration notes quoted the room for a turn route between array
       columns as +466.4 ps of seam setup, measured at 1.0 GHz. At 908 ps the
       room is about 92 ps less, so a turn planned to the old figure misses.
     - medium
     - The integration notes give the seam room at each grade from the
       release's flat timing of the test top.
     - the test top's flat timing at both periods in the release run.
   * - S4
     - Every layout stage hashed the grade file that ``GRADE`` names, so a
       check started with ``GRADE=1000`` on a target with layout
       prerequisites rebuilt the slice at 1,000 ps in the same build folder.
     - medium
     - The layout stages read the 1.1 GHz grade's file by a fixed name,
       whatever ``GRADE`` is. ``GRADE`` selects only the sign-off runs and
       the own checks.
     - the release run, whose 1.0 GHz own checks run beside the 1.1 GHz
       ones on the same build, and ``make -n own-checks GRADE=1000`` on it,
       which lists no layout stage.
   * - S5
     - The test tops typed the slice's power as 74.5 mW (release 1.0) and
       82.0 mW, so their drop checks ran on figures from another layout.
     - low
     - Each test-top configuration types the slice's sign-off power of its
       own grade from the closing trial, run R18.
     - the test tops' ``ir`` checks in the release run, with the slice runs'
       power figures given beside them in the run record.
   * - S6
     - The interface specification stated that the compute reset takes
       effect at least 17 ns after ``rst_n`` falls. At 908 ps that is
       15.4 ns.
     - low
     - The figure is stated as 17 ``clk`` periods, 17 ns at 1.0 GHz and
       15.4 ns at 1.1 GHz (interface, section 9.1).
     - the testbench's ``test=reset_compute`` at 0.908 ns in the release
       run.


5 Findings on pin-cycle timing
==============================

Five faults of one cause were found by simulation at the ports of the
slice, P1 to P3 in release 2.0 and P4 and P5 in release 2.1, at both grades.
Logic that acts on the registered copy of a pin event (a block start, a wave,
a token or the command pulse of a register access) used the register values,
state and chain outputs of the cycle after that event. P1 to P3 are repaired
in release 2.1 and P4 and P5 in release 2.2. Each case fails on the RTL of
the release before its repair in the testbench run named below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A ``ROLE`` write that changes both bits switched the head's waves in
       the cycle of the write and the end's tokens in the cycle after it.
       With the write performed in the cycle of the end's 64th block start,
       the update of that block start did not start, against spec 6.2 and
       interface 8.11.
     - medium
     - The head's wave select and the update trigger take the role of the
       pin cycle of the block start or wave, one register behind the role
       register (spec 6.2).
     - bench: chain_roles (ROLE sweep with a wave and a token every cycle),
       regport+saturation and launch (``ROLE.end`` cleared in the cycle of
       the update's block start).
   * - P2
     - A token on the south pins in the cycle of a ``CONTROL.enable`` write
       was applied, and one in the cycle of a ``BULK`` or ``BASE`` write
       copied the new value, against interface 6 and 8.1.
     - medium
     - The apply decision and the pending copy take ``enable``, the pending
       bulk and the pending base of the token's pin cycle (spec 6.3).
     - bench: commit (tokens at offsets from the write, with the
       ``ROLE.end`` control), delay_change (the ``DELAY`` control).
   * - P3
     - A sum that left the end's hop in the cycle of an update's block start
       was counted in that update, not in the cleared integrator. In a
       contiguous chain of 64 hops every head wave leaves the end's hop in
       such a cycle.
     - high
     - The integrator adds the sum of the cycle before, so the update that
       its registered block start triggers clears the integrator ahead of
       the sum of the block start's own cycle (spec 6.4).
     - bench: launch (one wave leaving in the update's cycle, the first
       token carrying 0).
   * - P4
     - A ``GAIN`` write performed in the cycle of an update's block start
       was used by that update, one update early, against interface 6 and
       spec 6.4.
     - low
     - The update takes the gain of its block start's pin cycle, one
       register behind the gain register (spec 6.4).
     - bench: regport+saturation (``GAIN`` written in the block-start cycle of an
       update and in the cycle before it).
   * - P5
     - A ``COMMAND`` performed in the last cycle of ``commit_busy``, 1,022
       cycles after the launch, was accepted and queued a commit, against
       interface 8.4.
     - low
     - The command pulse is judged on ``commit_busy`` and ``ROLE.end`` of
       the access cycle, one register behind (interface 8.4).
     - bench: commit (``COMMAND`` performed 1,022 and 1,023 cycles after the
       launch).
