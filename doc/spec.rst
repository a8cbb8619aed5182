==========================
Reuss-FEC specification
==========================

Reuss-FEC terminates the inner code of one 200G host SerDes lane. Every
enabled cycle it takes a beat of two extended Hamming (128,120) codewords
as 3-bit soft values (LLRs) from the lane DSP on the west edge, decodes
them twice, and hands 24 Reed-Solomon symbols with one low-reliability
flag each to the KP4 decoder on the east edge. Pass 1 decodes the channel
LLRs and feeds a syndrome unit that watches the three interleaved
RS(544,514) codewords of each frame. Once a frame is complete, every bit
of an RS codeword whose first four syndromes are zero is raised to full
reliability, and pass 2 decodes the frame again from the stored channel
LLRs. The block is hardened flat in ASAP7 with the compute clock ``clk``
at 1.125 GHz and a slow register-ring clock ``ring_clk``.

The top module and the sign-off level are both ``reuss_fec``. The ports,
registers and the behaviour seen from outside in every cycle are given in
the Reuss-FEC interface specification.

Function
========

Soft values
-----------

Bit ``i`` of codeword ``c`` arrives as ``west_llr[3*(128*c+i) +: 3]``,
which is ``{h, m[1:0]}``. The hard decision ``h`` is the bit value and
``m`` is its reliability, 0 (weakest) to 3 (strongest).

Extended Hamming (128,120) code
-------------------------------

Positions 0 to 119 carry data, 120 to 126 carry the check bits, and 127
carries the overall parity. Each of positions 0 to 126 has a 7-bit
column of the parity-check matrix:

* data position ``i`` (0 to 119) takes the ``i``-th value, counting from
  0, of the increasing sequence of the integers 1 to 127 that are not
  powers of two (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, and so on, up
  to 127);
* check position ``120+j`` (j = 0 to 6) takes ``2**j``.

Every nonzero 7-bit value is the column of exactly one position. The
syndrome of a word is the XOR of the columns of its set bits in positions
0 to 126, and its parity is the XOR of all 128 bits. A word is a
codeword when both are zero. The encoder sets check bit ``120+j`` to the
XOR of the data bits whose column has bit ``j`` set, and position 127 to
the XOR of positions 0 to 126.

Chase decoder
-------------

One decoder takes one codeword a cycle. ``D`` is the parameter
``CHASE_DEPTH``, 3 in this design (2 to 4 are supported by the RTL and
the model).

1. Split the codeword into ``D`` fixed segments. Segment ``k`` holds
   positions ``floor(128*k/D)`` to ``floor(128*(k+1)/D) - 1``; for D = 3
   these are 0-41, 42-84 and 85-127.
2. In each segment find the least reliable position ``p[k]``, the one
   with the smallest ``m``. Ties go to the lower index.
3. Test pattern ``t`` (0 to ``2**D - 1``) flips ``p[k]`` in the hard
   decision wherever bit ``k`` of ``t`` is set, giving the test word
   ``y[t]``.
4. With syndrome ``s`` and parity ``q`` of ``y[t]``:

   * ``s = 0``, ``q = 0``: the candidate is ``y[t]``, with no
     correction;
   * ``q = 1``: one error is corrected. Its position is the one whose
     column equals ``s``, or 127 when ``s = 0``. The candidate is
     ``y[t]`` with that bit inverted;
   * ``s != 0``, ``q = 0``: the pattern is invalid. Its metric is 63 and
     its candidate is ``y[t]``.

5. The metric of a valid pattern is the sum of ``m`` over the positions
   where the candidate differs from the hard decision, saturated at 63.
   A correction at a position that the pattern already flipped undoes
   that flip.
6. The lowest metric wins, and ties go to the lower pattern. The winner's
   candidate is the decision.

The weakest positions lie in different segments, so pattern 1 has the
other parity from pattern 0, and half the patterns always end in a valid
candidate. For D = 3 a valid metric is at most 12, so a valid pattern
never reaches the saturated value and an invalid one never wins. A
codeword counts as *invalid* for the ``INVALID`` counter when pattern 0,
the hard decision itself, is invalid: a double error that a plain
Hamming decoder would only detect.

Symbols
-------

Data bits 0 to 119 of Hamming codeword ``c`` of a beat form symbols
``12*c`` to ``12*c + 11``. Symbol ``k`` holds data bits ``10*(k mod 12)``
to ``10*(k mod 12) + 9`` of codeword ``floor(k/12)``, with the lowest of
them as bit 0. A symbol is an element of GF(2^10) with the field
polynomial ``x^10 + x^3 + 1``; bit ``j`` is the coefficient of
``alpha^j``, where ``alpha`` is the root ``x``. On the east port symbol
``k`` is ``east_data[10*k +: 10]``, so ``east_data`` is simply the 120
decided data bits of codeword 0 followed by those of codeword 1.

Frames
------

A frame is 68 consecutive valid beats, that is 1632 symbols, and carries
three interleaved RS(544,514) codewords. Symbol ``k`` of beat ``b`` of
the frame (b = 0 to 67) belongs to RS codeword ``r = k mod 3`` as its
transmitted symbol number ``n = 8*b + floor(k/3)``. The first transmitted
symbol is the coefficient of the highest degree, so symbol ``n`` is the
coefficient of ``x^(543-n)``.

Framing follows ``west_valid`` in enabled cycles only (held cycles are
not seen):

* After a reset of the ``clk`` domain the block is *unaligned*. Valid
  beats are decoded and shown as usual, but they belong to no frame. The
  first enabled cycle with ``west_valid`` low aligns the block.
* Once aligned, a valid beat at frame position 0 starts a frame. Each
  valid beat advances the position, and the 68th completes the frame and
  returns the position to 0, so the next valid beat starts the next
  frame.
* An enabled cycle with ``west_valid`` low at a position other than 0
  aborts the frame, and the position returns to 0.

The alignment rule keeps the block on the true frame boundary after a
reset in mid-traffic. The DSP sends one enabled cycle with ``west_valid``
low after each reset, then starts with the first beat of a frame, as the
interface specification states under Framing.

Syndromes and clean flags
-------------------------

The syndrome unit accumulates ``S_j = sum_n c_n * alpha^(j*(543-n))`` for
``j`` = 0 to 3 for each of the three RS codewords of a frame, from the
pass-1 decisions. The roots are those of the KP4 generator polynomial,
which starts at ``alpha^0``. A beat contributes eight symbols to each
codeword, so each beat updates each sum as
``S_j <- S_j * alpha^(8*j) + sum_{u=0..7} c_{8b+u} * alpha^(j*(7-u))``,
starting from zero at the first beat of the frame. When the frame
completes, RS codeword ``r`` is *clean* when its four sums are zero. An
aborted frame, and beats that belong to no frame, have no clean
codeword.

Reliability update
------------------

Each beat of a complete frame is updated with that frame's three clean
flags ``F[0..2]`` before pass 2:

* data bit ``i`` of codeword ``c`` lies in symbol ``k = 12*c +
  floor(i/10)`` and takes flag ``F[k mod 3]``;
* the eight check and parity bits (positions 120 to 127) take the AND of
  all three flags.

A bit whose flag is set becomes ``{d, 3}``, where ``d`` is the pass-1
decision of that bit. The pass-1 decision, not the channel sign, is used,
because a bit that pass 1 corrected must not be raised with its wrong
channel sign. Every other bit keeps its channel LLR. Beats of aborted
frames and beats outside any frame keep their channel LLRs.

Pass 2 and flags
----------------

Pass 2 runs the same Chase decoder on the updated LLRs. The decided data
bits go to ``east_data``. The reliability of a decided bit is its updated
magnitude, or 0 where pass 2 changed it from the updated hard decision.
Symbol ``k`` is flagged when any of its ten bits has a reliability below
the threshold ``THRESHOLD`` (3 bits, a ring register). A threshold of 0
flags nothing, and 4 or more flags every symbol.

Throughput
----------

The block takes one beat, two Hamming codewords, in every enabled cycle:
256 coded bits at 1.125 GHz is 288 Gb/s, against the lane's 226.7 Gb/s
(85 beats in 108 cycles). The DSP absorbs the difference with
``west_hold``. The Chase depth does not change the throughput.

Pipeline and latency
====================

Time is counted in enabled cycles, and every pipeline flop, accumulator,
counter of traffic, buffer pointer and SRAM access stands still in a held
cycle. A beat taken at the end of enabled cycle ``t`` is shown on the
east port in enabled cycle ``t + L``, with

   **L = 85 enabled cycles.**

The table gives the enabled cycle in which each stage register holds the
beat taken at the end of cycle ``t``. ``K = 37`` is the buffer delay in
entries.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register holds the beat in cycle
     - Work done ahead of it
   * - Input flops
     - t+1
     - port capture, framing
   * - Pass 1, stage 1
     - t+2
     - weakest positions, base syndrome and parity
   * - Pass 1, stage 2
     - t+3
     - pattern syndromes, correction positions and magnitudes
   * - Pass 1, stage 3
     - t+4
     - metrics and selection
   * - Pass 1, decision
     - t+5
     - decision word, decision record entry
   * - Syndrome partial sums
     - t+6
     - eight-symbol sums per codeword and root
   * - Syndrome accumulators
     - t+7
     - multiply and add
   * - Clean flags
     - t+8
     - zero test at the frame's last beat; written back into the
       record at the end of this cycle
   * - Buffer output (read capture side)
     - t + 2K + 4 = t+78
     - LLR buffer, a delay line of 2K + 3 enabled cycles
   * - Update, weakest positions
     - t+79
     - weakest positions found again, record entry read
   * - Update, raised LLRs
     - t+80
     - pass-1 decision rebuilt, bits raised
   * - Pass 2, stages 1 to 4
     - t+81 to t+84
     - as pass 1, with the updated magnitudes carried along
   * - East port flops
     - t+85
     - data, symbol flags, valid

The last beat of a frame that starts in cycle ``F`` is taken in cycle
``F+67``. Its clean flags are written back into the decision record at
the end of cycle ``F+75``, and the record entry of the frame's first beat
is read in cycle ``F + 2K + 4 = F+78``, three cycles later. The deepest
frame delay therefore sets ``K``. With the present stage counts ``K``
could be 36; 37 leaves one spare cycle for a deeper syndrome or pass-1
stage. L stays below the bound of 100 with 15 cycles to spare.

LLR buffer
----------

Six single-port macros ``fakeram7_64x256`` (64 entries of 256 bits)
hold the channel LLRs, two beats an entry. Three macros take codeword 0
of both beats of a pair, and three take codeword 1. A phase bit toggles
in every enabled cycle. In an even phase the pair (previous beat, current
beat) is written at the write pointer, the previous one having waited one
cycle in a staging register. In an odd phase the pair written ``K``
entries earlier is read. The buffer delays every beat, valid or not, by
the same number of enabled cycles. The 64 entries hold 128 beats against
74 in use.

The macro output is good for one cycle only: it is unknown after a cycle
with ``ce_in`` low, and a write cycle returns the old contents. So both
beats of a read pair are captured in the cycle after every read, whatever
the hold. These capture registers are the macro's output stage and the
one exception to the hold freeze. In the next enabled cycle the older
beat moves on and the newer one moves into a wait register, which the
hold does freeze. A second read can then overwrite the capture registers
in a held cycle without losing the newer beat, and both beats of a pair
see the same delay.

Decision record
---------------

The record carries each beat through the delay of the buffer in flops:
its valid and frame-start bits, and for each codeword the winning pattern
(``D`` bits) and the correction position with its valid bit (8 bits).
The entry of a frame's first beat also holds the three clean flags,
written as zero and set by the syndrome unit when the frame completes.
The update loads its flag register when a frame-start entry reaches it,
and the first beat itself uses the entry's flags directly. A frame's
flags therefore cover exactly its own beats, and an aborted frame keeps
zero flags however soon the next frame starts. The update finds the
``D`` weakest positions again from the LLRs read back, which gives the
same positions as pass 1, and rebuilds the pass-1 decision from the
record.

Hold and enable
---------------

``west_hold`` is registered into several copies, each placed with the
group that it drives. A copy at 1 in cycle ``n`` freezes its group in
cycle ``n``. Pipeline flops are frozen by clock gates, one for each 32 to
64 flops of one stage, whose enable is the inverted hold copy OR the
synchronized reset. A reset therefore reaches every gated flop whatever
``west_hold`` does. The hold copies are reset to 0, so the first cycle
after a reset is always enabled. SRAM chip enables are gated by the same
copy and by ``scan_en``. The read capture registers, the clock-domain
crossings and the register ring never stop for hold.

Counters
--------

The ``clk`` domain keeps five 32-bit counters that wrap around: complete
frames, aborted frames, clean RS codewords, invalid codewords of valid
beats (hard decision invalid, counted in pass 1), and flagged symbols of
valid beats on the east port. A snapshot copies them into hold registers
that the ring reads. The hold registers have no reset and load only at a
snapshot. The ring side copies them at the handshake's check edge, two
``ring_clk`` cycles after it dropped the request. A ``clk`` reset may
make the ``clk`` domain load them again while it still sees the request,
but that load comes at most three ``clk`` cycles after the request
drops, so the hold registers have stood still for several ``clk`` cycles
when the ring side copies them.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - compute clock
     - 0.889 ns
     - 10 ns
   * - ``ring_clk``
     - register ring, asynchronous to ``clk``
     - 10 ns
     - 10 ns

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asynchronous at the pins and active low. Each passes
through a two-flop synchronizer in its own domain, and every flop is then
reset synchronously from that copy. Control state is reset (valid bits,
hold copies, counters, pointers, phase, framing, record flags, ring and
crossing state) and so are the east and ring port flops. Other datapath
flops and the macros are not.

Mode ``func`` has ``scan_en`` at 0. Mode ``shift`` has ``scan_en`` at 1
and both clocks at 100 MHz. All flops are scan flops, stitched into 16
chains on ``clk`` and one on ``ring_clk``. The scan flop of ASAP7
(``SDFH``) has only an inverted output, so each chain inverts at every
flop. Clock gates take ``scan_en`` as their test enable.

The two clocks are never timed against each other. Every signal between
them is either a two-flop synchronizer input or data held stable by a
four-phase request and acknowledge, and is bounded by a maximum delay of
one ``clk`` period.

Timing targets
==============

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk``
     - 0.889 ns at SS, 0.63 V, 100 C; hold also at FF
   * - ``ring_clk``, scan shift
     - 10 ns
   * - Derates
     - 5% early and late on cells and nets; 10% on the SRAM, which has
       only a typical view
   * - Uncertainty
     - 27 ps setup, 8 ps hold
   * - West inputs
     - 320 ps input delay
   * - East outputs
     - 440 ps output delay
   * - Ring ports
     - 4 ns
   * - Skew in the ``clk`` domain
     - 80 ps; port registers within 30 ps of the mean arrival
   * - Vt mix
     - SLVT at most 28% of logic instances

Port delays count from the mean clock arrival at the registers. The west
budget leaves ``889 - 27 - 320 = 542`` ps, less 5% derate, for the input
flop's setup and the wire from the pin. The east budget leaves 422 ps
for clock-to-output and the output buffer. Both are ample because the
port flops sit at the edge.

Physical plan
=============

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells (D = 3), planned
   * - Input and output stages
     - 1,050
     - 1,500
   * - Chase decoders, pass 1 (two)
     - 1,600
     - 11,000
   * - Chase decoders, pass 2 (two, with magnitudes)
     - 3,000
     - 12,000
   * - Syndrome unit
     - 500
     - 3,000
   * - LLR buffer interface (staging, capture, wait, output, pointers)
     - 3,850
     - 3,800
   * - Decision record
     - 1,900
     - 2,500
   * - Reliability update
     - 1,600
     - 5,500
   * - Ring, counters, snapshots, crossings
     - 500
     - 1,200
   * - Total before the tree and repair
     - 14,000
     - 40,500

Clock gates, the tree and repair add about 20%, so about 48,000 cells
are placed at D = 3. The measured counts of the first synthesis are
recorded in ``runs/``, and ``CHASE_DEPTH`` stays at the value that comes
nearest 50,000 placed cells.

Floorplan
---------

The core is a rectangle with a height to width ratio of 2:3 at 52%
utilization of standard cells plus macros. Each macro is 33.25 by
46.8 um, 9,338 um2 for the six. The outline follows from the first
synthesis: core area = (cell area + 9,338) / 0.52, width =
sqrt(1.5 * area), height = width * 2 / 3. With about 8,300 um2 of cells
this gives about 225 by 150 um.

The three macros of codeword 0 stand in a row flush with the north core
edge, and the three of codeword 1 in a row flush with the south edge,
across the middle third of the width. That leaves a corridor through the
middle for the west-to-east traffic. Every macro pin is on its west
edge in M4, so macros are only mirrored, never rotated, and the pin
edges face vertical channels of at least 10 um. The input flops and pass
1 sit in the west part (codeword 0 north, codeword 1 south), the syndrome
unit, record and update in the corridor, and pass 2 and the output flops
in the east part. West and east data pins sit on M4 and M6 in the half
of the edge of their codeword. Clocks, resets, scan and the ring sit on
the north edge on M5 and M7.

Power grid
----------

Standard-cell rails on M1 and M2 join M5 and M6 stripes, M7 straps and
an M8 and M9 mesh, whose straps are the block's supply pins. Each layer
above M6 connects only to its neighbours, because a via stack from M5 to
M8 leaves M6 pads taller than the rules allow. Straps over the macros
tie their M4 supply pins. Static IR drop is held to 3% of each rail with
3 mW for each SRAM.

Clock tree
----------

The ``clk`` pin sits in the middle of the north edge. The tree uses M5
wire estimates and default wire rules, since the tree builder's
double-spacing rules overflowed global route. Its skew target is 80 ps over
every sink of ``clk``, the six SRAM clock pins included. Port registers
(input flops, hold copies, output flops) are held within 30 ps of the
mean arrival, against 44 ps at sign-off, and the ungated hold copies are
balanced to the depth of the gated leaves. Each macro clock pin hangs on
a branch of its own, set 15 to 40 ps ahead of the mean register arrival
at SS on the flow's estimate. The macro asks 50 ps of hold on every
input at every corner, and the advance that would cover it without
delay cells (45 ps at FF, about 80 ps at SS) leaves no room within the
skew target, so hold repair pads the SRAM inputs that need it.

Vt use
------

Flops and clock buffers are LVT. SLVT serves the critical paths up to
28% of the logic instances (fill, tap and decap excluded), and RVT takes
the rest.
