===================================
Reuss-FEC design review findings
===================================

The table lists the faults found in the plan by working concrete cases
through it, first before design work (R rows) and then in a second
reading of the plan (S rows; S4 came up while the model was written).
S5 to S7 answer the three survivors of the mutants check, which no test
within the interface specification can catch. Each row gives the failing
case, its severity, the fix or the reason for none, and the bench run or
flow run that covers it. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back frames with a single flag register in the update:
       the last beats of each frame are raised with the next frame's
       flags, because the register is reloaded while they are still
       being raised.
     - serious
     - A frame's flags travel with its first beat. The syndrome unit
       writes them into that beat's decision record entry, and the
       update loads its flag register when the entry arrives.
     - ``alternate`` (frames alternating clean and unclean RS
       codewords, bit-exact)
   * - R2
     - An aborted frame between two clean frames is raised with the
       earlier frame's flags, or clearing them at the abort strips the
       earlier frame's last beats.
     - serious
     - As R1. Record entries start with zero flags, so an aborted frame
       keeps zeros however soon the next frame starts.
     - ``aborts`` (aborted frames of 1, 20 and 67 beats, one-beat
       frames, a frame right after an abort)
   * - R3
     - Reset with ``west_hold`` high: the hold copies load 1, the stage
       clock gates stay closed and the synchronous reset never reaches
       the gated valid bits.
     - serious
     - Hold copies reset to 0, and every gate enable is the inverted
       hold copy OR the synchronized reset.
     - ``resets`` (hold high through a reset, hold on alternate cycles
       in a minimum-length reset); four-state simulation
   * - R4
     - Hold in the cycle after a buffer read: the macro output goes
       unknown at that edge and both beats of the pair are lost.
     - serious
     - Both beats are captured in the cycle after every read whatever
       the hold. The macro model drives unknown after a cycle with
       ``ce_in`` low and returns old data on a write.
     - ``hold_after_read``
   * - R5
     - If the DSP fills the rate gap with ``west_valid`` low, every
       frame aborts after a few beats and no codeword is ever clean.
     - serious
     - The interface specification states that the gap is filled with
       ``west_hold`` and that ``west_valid`` low is a break.
     - ``lanerate`` (85 beats in 108 cycles; ABORTED stays 0, CLEAN
       counts)
   * - R6
     - After reset, datapath flops and unwritten buffer entries reach
       the east port, so its value differs between random starts.
     - moderate
     - East port flops are reset and load zeros for an invalid beat; a
       held cycle shows the frozen beat with ``east_valid`` low.
     - every run checks the east port in every cycle; the four-state
       check; gate-level runs from random and all-ones starts (pass on
       the synthesized and the route-1 netlist)
   * - R7
     - ``rst_n`` alone after a threshold write returns the ``clk`` copy
       to its reset value with no transfer to follow.
     - moderate
     - The threshold is resent whenever the crossing is idle, within 16
       ``ring_clk`` cycles.
     - ``ring_resets``
   * - R8
     - A ring reset in mid-packet leaves the node counting bytes out of
       step, so a data byte can be taken as a hop count.
     - moderate
     - Packets are framed by ``ring_in_valid``; a cut packet is dropped
       and a node leaving reset waits for a low cycle.
     - ``ring_resets`` (ring reset at each byte of a packet, then a
       read)
   * - R9
     - An early macro clock branch sized at SS gives only about 26 ps
       of advance at FF against the macro's 50 ps hold, so about 1,580
       SRAM inputs need delay cells.
     - moderate
     - The macro clock pins count in the 80 ps skew, which leaves no
       room for 45 ps of advance at FF. Each branch is set 15 to 40 ps
       ahead at SS, and hold repair pads the SRAM inputs that need it.
     - own clock check at SS and FF: skew over every ``clk`` sink, SRAM
       advance and hold cells on SRAM inputs (global route of run
       final-12: 13.1 to 28.0 ps ahead at FF, no hold cell on SRAM
       inputs)
   * - R10
     - An 80 ps skew target lets port registers sit 45 to 55 ps from
       the mean arrival, beyond sign-off's 44 ps window.
     - moderate
     - Port registers are held to 30 ps of the mean at each corner, and
       the ungated hold copies are balanced to the gated depth.
     - own skew script after the tree; port skew of the sign-off run
       (open: route-1 has 4 port registers of the LLR buffer's staging
       56 to 58 ps from the mean)
   * - R11
     - The size table left out the read capture, half the staging, the
       pass-2 magnitudes and the counter snapshots.
     - moderate
     - Size table corrected (now also with the buffer's wait and output
       registers); the outline and the Chase depth come from the first
       synthesis.
     - cell and flop counts of the first synthesis in the run records
       (46,019 cells and 14,100 flops synthesized, 48,245 cells placed)
   * - S1
     - ``rst_n`` pulsed in mid-traffic: the block starts a frame at
       whatever beat follows the reset, so every later frame spans two
       real frames and the outer feedback is lost for good.
     - serious
     - After a ``clk``-domain reset the block stays unaligned until an
       enabled cycle with ``west_valid`` low. The DSP sends that cycle
       after each reset and then starts a frame.
     - ``resets`` (stream continuing mid-frame after a reset, then a low
       cycle and clean frames)
   * - S2
     - A hold in the cycle after a read lets the capture registers take
       the next pair over the newer beat of the previous pair, which
       has not moved on yet.
     - serious
     - A wait register, frozen by hold, takes the newer beat in the
       enabled cycle in which the older one moves on. Added to the size
       table.
     - ``hold_after_read``, ``random_hold``
   * - S3
     - A counter read soon after a snapshot returns the previous
       snapshot, or bytes that change while being read, with no way to
       tell.
     - moderate
     - ``SNAPSHOT`` bit 0 reads as busy until the copy has landed, the
       snapshot has its own crossing, and counters read 0 while busy.
     - ``ring``, ``cross_resets``
   * - S4
     - The ``INVALID`` counter, defined as codewords whose every Chase
       pattern is invalid, can never count: pattern 1 always has the
       other parity from pattern 0 and ends in a correction.
     - minor
     - ``INVALID`` counts codewords whose hard decision is invalid
       (nonzero syndrome, even parity).
     - counter checks of ``lanerate``, ``alternate`` and ``aborts``
   * - S5
     - Mutant survivor 90: the synchronized ``ring_rst_n`` no longer
       resets ``confirm_second`` of the snapshot crossing
       (``cdc_handshake``).
     - none
     - None, since no port or specified register can see it. Without its
       reset, ``confirm_second`` takes ``confirm_first`` at every edge.
       The reset clears ``confirm_first`` at its first edge, so
       ``confirm_second`` is 0 from the second reset edge on and differs
       from the design only in the cycle between. In that cycle the reset
       still holds. The counter copies load where ``confirm_second`` meets
       the acknowledge, but at that edge they take their reset value all
       the same. ``src_ready`` is low because ``settle`` was cleared,
       and the request stays at 0, so the busy bit, the counter copies
       and the ring port are unchanged. The difference needs an internal
       ring reset of one edge, that is ``ring_rst_n`` low for less than 2
       ``ring_clk`` cycles. The specification's minimum of 4 ``ring_clk``
       cycles gives at least 3 reset edges.
     - ``cross_resets`` (ring resets of the minimum length in each
       ``ring_clk`` cycle of a snapshot, then the next snapshot held to
       its delay), ``ring_resets``
   * - S6
     - Mutant survivor 105: ``confirm_second`` of the threshold crossing
       stuck at 0, so the crossing never repeats a cut transfer.
     - none
     - None, since the interface specification leaves the difference
       free. The ring side starts a threshold transfer whenever the
       crossing is ready, so the request rises at the same edges with or
       without the repeat. The mutant only lets ``src_ready`` rise at the
       check edge after ``rst_n`` has cut the acknowledge, and that
       reloads the send register. The repeated transfer then carries the
       present ring register instead of the value loaded for the cut one.
       The two differ only when ``THRESHOLD`` was written while the cut
       transfer was in flight. The ``clk`` copy then skips the older value
       and holds the written one 6 ``ring_clk`` cycles sooner. After
       ``rst_n`` the copy may skip values, and only the time by which it
       equals the ring register is bounded, which the mutant meets
       earlier.
     - ``cross_resets`` (``rst_n`` in each ``clk`` cycle of the first
       threshold transfer after a ring reset, with a write while it is in
       flight, then the copy held to the ``rst_n`` delay)
   * - S7
     - Mutant survivor 8: bit 7 of the partial S0 sum of RS codeword 0
       (``u_syndrome.partial_5``, root 0) inverted in every beat.
     - none
     - None, since no input changes an output while ``scan_en`` is low.
       S0 weighs every beat with alpha^0 = 1, so its accumulator is the
       XOR of the frame's partial sums, and the mutant adds 0x080 once
       for each beat that it takes. A frame start loads the first partial
       sum, and each later valid beat of the frame adds one. Clean flags
       are written only at the frame's 68th valid beat, because a beat
       with ``west_valid`` low aborts the frame and a held cycle moves
       neither the framing nor the accumulator. The 68 inversions cancel
       in GF(2^10), and nothing else reads the accumulator. For roots 1 to
       3 the accumulator is multiplied by alpha^(8j) at each beat, so
       there an inverted bit would not cancel. The proof needs the parity
       of the 68-beat framing count, which is why the mutants check does
       not finish it.
     - no test can catch it; clean flags are checked bit-exact in
       ``alternate``, ``aborts`` and ``resets``
