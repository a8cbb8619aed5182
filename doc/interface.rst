====================================
Reuss-FEC interface specification
====================================

Reuss-FEC sits between the lane DSP, which abuts its west edge, and the
KP4 decoder across a channel to the east. Data moves on ``clk``.
Configuration and counters move on an 8-bit register ring that runs from
instance to instance on its own clock, ``ring_clk``. This document gives
what is seen at the ports and registers in every cycle, fully enough to
verify the block from.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``west_llr``
     - in
     - 768
     - west
     - clk
     - bit ``i`` of codeword ``c`` is ``west_llr[3*(128*c+i) +: 3]`` =
       ``{hard bit, magnitude[1:0]}``
   * - ``west_valid``
     - in
     - 1
     - west
     - clk
     - the beat holds data
   * - ``west_hold``
     - in
     - 1
     - west
     - clk
     - registered; at 1 it holds the block in the next cycle
   * - ``east_data``
     - out
     - 240
     - east
     - clk
     - symbol ``k`` in ``east_data[10*k +: 10]``
   * - ``east_flag``
     - out
     - 24
     - east
     - clk
     - low-reliability flag of symbol ``k`` in ``east_flag[k]``
   * - ``east_valid``
     - out
     - 1
     - east
     - clk
     - the port shows a beat in this cycle
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - north
     - ring_clk
     - from the previous instance
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - north
     - ring_clk
     - to the next instance, registered
   * - ``clk``
     - in
     - 1
     - north
     -
     - compute clock, 1.125 GHz
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - reset of the ``clk`` domain, active low
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - reset of the ``ring_clk`` domain, active low
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - north
     - clk
     - compute-domain scan chains
   * - ``ring_scan_in``, ``ring_scan_out``
     - in, out
     - 1 each
     - north
     - ring_clk
     - ring-domain scan chain

The scan outputs are driven low in the RTL. The chains are stitched in
layout, so the RTL, the netlist and the abstract agree on the ports.

Enabled and held cycles
=======================

``west_hold`` is sampled at every rising edge of ``clk``. A cycle is
*held* when ``west_hold`` was 1 at the edge that starts it, and
*enabled* otherwise. In a held cycle the block stands still: the west
port is not read, no beat moves, no counter of traffic changes and no
SRAM is accessed. Time in this document is counted in enabled cycles
unless it says otherwise.

The DSP fills the 226.7 Gb/s lane into the 288 Gb/s of the block with
``west_hold``, about 23 held cycles in 108. It never uses
``west_valid`` for this. ``west_valid`` goes low only for a break in the
stream, and a break inside a frame aborts that frame.

West port
=========

In an enabled cycle the block takes ``west_llr`` and ``west_valid`` at
the rising edge that ends the cycle. A beat with ``west_valid`` high is
a valid beat. Every enabled cycle moves the pipeline by one beat, valid
or not.

Framing
-------

A frame is 68 consecutive valid beats. After a reset of the ``clk``
domain the block is unaligned, and valid beats are decoded and shown but
belong to no frame. The first enabled cycle with ``west_valid`` low
aligns the block, and the next valid beat starts a frame. The DSP must
therefore send at least one enabled cycle with ``west_valid`` low after
the reset ends and before the first beat of a frame; beats sent earlier
get no outer feedback. A frame completes with its 68th valid beat, and
the next valid beat starts the next frame. An enabled cycle with
``west_valid`` low in mid-frame aborts the frame.

East port
=========

A beat taken at the end of enabled cycle ``t`` is shown in enabled cycle
``t + 85``, counted in enabled cycles. The latency is the same for every
beat under any hold pattern.

The east port is registered, and in every cycle it shows the following.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``east_valid``
     - ``east_data``, ``east_flag``
   * - Enabled, a valid beat is due
     - 1
     - the beat's data and flags
   * - Enabled, an invalid beat is due, or a beat lost to a reset
     - 0
     - zero
   * - Held
     - 0
     - the beat that the next enabled cycle shows
   * - ``clk`` domain in reset
     - 0
     - zero

So ``east_data`` and ``east_flag`` are zero whenever they hold no beat.
The east port flops load at the end of every enabled cycle and stand
still through held cycles, so a run of held cycles shows, with
``east_valid`` low, the beat that the enabled cycle after the run shows
with ``east_valid`` high. ``east_data`` and ``east_flag`` change only at
the edge that ends an
enabled cycle.

The flags of a beat use the ``clk``-domain copy of ``THRESHOLD`` in the
cycle in which the beat enters the east port flops.

Resets
======

Both reset pins are asynchronous and active low. Each passes through a
two-flop synchronizer clocked by its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every beat in flight, framing (unaligned), hold copies, buffer
       pointers and phase, record flags, syndrome unit, update flags,
       east port, counters, the ``clk`` copy of ``THRESHOLD`` (to 2),
       ``clk`` side of both crossings
     - the ring, its registers and its port; the counters' hold
       registers, which change only when a snapshot copies the counters;
       SRAM contents
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ring node, ``THRESHOLD`` (to 2), ``SNAPSHOT`` busy bit, counter
       copies, ring side of both crossings, ring port
     - the whole ``clk`` domain

Both clocks run during either reset. Outside a reset ``ring_clk`` may
stop, and the ``clk`` domain keeps its copy of ``THRESHOLD``. From
power-up or scan shift until the ``ring_rst_n`` delay has passed, the
``clk`` copy of ``THRESHOLD`` may hold any value, so the flags of beats
that enter the east port earlier are undefined.

Release timing
--------------

If ``rst_n`` rises between ``clk`` edges ``e-1`` and ``e``, the
internal reset is released at edge ``e+1``. The cycle from edge ``e+1``
to ``e+2`` is the first cycle out of reset. It is always enabled,
whatever ``west_hold`` did, and a beat on the west port in it is taken at
edge ``e+2``. ``west_hold`` sampled at edge ``e+2`` decides the next
cycle. While the internal reset is asserted, nothing on the west port is
taken. Every beat not yet shown when the internal reset asserts, two
``clk`` edges after ``rst_n`` falls, is lost. The beat that the east port
loads at the edge at which the internal reset asserts is still shown for
that cycle, and the port shows zeros from the next edge. After
``ring_rst_n`` the ring port does the same.

``ring_rst_n`` works the same way on ``ring_clk``: a byte on
``ring_in_*`` in the first ``ring_clk`` cycle out of reset is seen by the
node, which still waits for a low cycle of ``ring_in_valid`` before it
accepts a packet.

One domain alone
----------------

A reset of the ``clk`` domain alone drops the beats in flight and
returns the block to the unaligned state. The ring keeps working during
it. A ring read during it returns the ring registers as usual. A snapshot
requested during it stays pending, with the busy bit set, until the
``clk`` domain is out of reset and has copied its counters, which are
then the counts since the reset. A reset that begins while a snapshot is
pending depends on whether the ``clk`` domain has copied its counters
yet. If it has, the copy reaches the ring domain during the reset, with
the counts from before it. If it has not, the snapshot stays pending as
above. Either way busy clears, and the ``clk`` copy of ``THRESHOLD``
is again equal to the ring register, within the delays given under
Crossing delays below.

A reset of the ``ring_clk`` domain alone drops any packet passing the
node and returns ``THRESHOLD`` to 2. The ``clk`` domain keeps decoding,
and its copy of ``THRESHOLD`` returns to 2 as well, within the delay
given below. A snapshot that was pending is abandoned, and the busy bit
and the counter copies read 0.

A reset of either domain in any cycle of a transfer between the clocks
leaves both sides of the crossing ready for the next transfer. At worst
the transfer that was cut is repeated.

Crossing delays
---------------

The delays below and the minimum reset lengths hold while ``clk`` runs
at least five times as fast as ``ring_clk``.

``THRESHOLD`` and the snapshot cross on two copies of one four-phase
handshake. The ring side raises a request, and for ``THRESHOLD`` it loads
the value to send at the same edge. The request passes a two-flop
synchronizer into the ``clk`` domain, which takes the value or copies
its counters in the cycle after it sees the request, and raises the
acknowledge. The acknowledge passes a two-flop synchronizer back and the
ring side drops the request. Two ``ring_clk`` cycles later the ring side
checks that the acknowledge was still up when it dropped the request.
If it was, the ring side copies a snapshot's counters at that edge, and
if it was not, it repeats the transfer. It is ready for the next
transfer once the falling acknowledge has crossed back.

In RTL and gate-level simulation a synchronizer output follows its input
at the second edge of its own clock. A transfer then takes exactly 6
``ring_clk`` cycles from one request to the next: 3 until the request
drops and 3 for the check and the falling acknowledge. The ``clk``
domain takes the data at most 3 ``clk`` cycles after the request rises.
``THRESHOLD`` is sent again whenever the crossing is ready, so a write
leaves with the next transfer.

A ``rst_n`` pulse that clears the acknowledge just before the ring side
drops the request gives the longest delays. The check then fails, and
two ``ring_clk`` cycles later the transfer is repeated with the value it
carried. A value written during the cut transfer leaves with the one
after the repeat, 8 ``ring_clk`` cycles after the request dropped. The
first ``clk`` cycle out of that reset began less than one ``clk`` cycle
before the request dropped, because the acknowledge rises again at the
end of that cycle. So the ``clk`` copy holds the value 8 ``ring_clk`` +
4 ``clk`` cycles after that edge at the latest, and a pending snapshot
clears busy 8 ``ring_clk`` + 1 ``clk`` cycles after it. After
``ring_rst_n`` the ring side waits two cycles for the acknowledge
synchronizer, which has no reset, so the first transfer starts on the
third ``ring_clk`` edge out of reset and carries ``THRESHOLD`` at 2.

.. list-table::
   :header-rows: 1

   * - Event
     - Counted from the edge that
     - Result
     - Simulation
     - Silicon
   * - ``THRESHOLD`` write
     - takes the data byte
     - the ``clk`` copy holds the value
     - 6 ``ring_clk`` + 3 ``clk``
     - 8 ``ring_clk`` + 4 ``clk``
   * - ``rst_n`` alone
     - starts the first ``clk`` cycle out of reset
     - the ``clk`` copy equals the ring register
     - 8 ``ring_clk`` + 4 ``clk``
     - 10 ``ring_clk`` + 5 ``clk``
   * - ``ring_rst_n`` alone
     - starts the first ``ring_clk`` cycle out of reset
     - the ``clk`` copy is 2
     - 3 ``ring_clk`` + 3 ``clk``
     - 3 ``ring_clk`` + 4 ``clk``
   * - ``SNAPSHOT`` write
     - takes the data byte
     - busy reads 0 and the counter copies hold the counts
     - 6 ``ring_clk``
     - 8 ``ring_clk``
   * - ``rst_n`` alone, snapshot pending
     - starts the first ``clk`` cycle out of reset
     - busy reads 0 and the counter copies hold the counts
     - 8 ``ring_clk`` + 1 ``clk``
     - 10 ``ring_clk`` + 1 ``clk``

A beat that enters the east port flops after the delay has passed uses
the new copy, and a read whose data byte is taken after it returns busy
clear. A beat or read on the last edge of the delay may still see the old
state. In silicon the first flop of a synchronizer can go metastable and
settle late, which costs one more cycle of its clock. The last column
counts that at every synchronizer on the path, while the testbench checks
the simulation column.

When several of these events fall close together, each delay runs from
its own event and the result holds once the last of them has passed. For
example, when the data byte of a ``THRESHOLD`` write is taken 2
``ring_clk`` cycles after the first ``clk`` cycle out of reset began, the
``clk`` copy holds the value 8 ``ring_clk`` + 4 ``clk`` cycles after that
edge, one ``clk`` cycle after the write's own delay ends. After
``ring_rst_n`` the node takes the data byte of its first packet on the
fifth ``ring_clk`` edge out of reset at the earliest, so a write after a
ring reset simply has its own delay.

Register ring
=============

Packets
-------

A packet is four bytes on consecutive ``ring_clk`` cycles, with
``ring_in_valid`` high for exactly those four bytes and low for at least
one cycle between packets.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
     - Meaning
   * - 0
     - command
     - 1 read, 2 write; any other value passes with no effect
   * - 1
     - hop count
     - the node that receives 0 executes the packet
   * - 2
     - address
     - register address
   * - 3
     - data
     - write data, or the read result on the way out

Each node passes every byte of an accepted packet to ``ring_out_*`` one
``ring_clk`` cycle later. It passes the hop count decremented by one,
modulo 256, so exactly one node in a chain of up to 256 executes a
packet. The node that executes a read replaces the data byte with the
register's value; a write takes the data byte and passes it unchanged.
``ring_out_valid`` and ``ring_out_data`` are 0 in every cycle in which
the node passes no byte.

A packet starts at the first valid byte after a low cycle of
``ring_in_valid``. A run of fewer than four valid bytes is a cut packet.
Its bytes are passed as they come, with the hop count decremented as
usual, and nothing executes, since execution takes place on the data
byte.
Valid bytes after the fourth of a run are neither passed nor executed.
After its own reset a node passes nothing and executes nothing until it
has seen a low cycle of ``ring_in_valid``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - 0xA5
     - identification
   * - 0x01
     - ``THRESHOLD``
     - RW, bits 2:0
     - 2
     - flag threshold; bits 7:3 read 0
   * - 0x02
     - ``SNAPSHOT``
     - W bit 0, R bit 0
     - 0
     - writing 1 to bit 0 requests a snapshot; bit 0 reads as busy;
       bits 7:1 read 0, and writing 0 has no effect
   * - 0x10 to 0x13
     - ``FRAMES``
     - R
     - 0
     - complete frames
   * - 0x14 to 0x17
     - ``ABORTED``
     - R
     - 0
     - aborted frames
   * - 0x18 to 0x1B
     - ``CLEAN``
     - R
     - 0
     - clean RS codewords
   * - 0x1C to 0x1F
     - ``INVALID``
     - R
     - 0
     - Hamming codewords of valid beats whose hard decision has a
       nonzero syndrome and even parity
   * - 0x20 to 0x23
     - ``FLAGGED``
     - R
     - 0
     - flagged symbols of valid beats on the east port, counted at the
       edge that ends the ``clk`` cycle after the one in which the beat
       is shown

Each counter is 32 bits, least significant byte at the lowest address,
and wraps around. Reads of other addresses return 0, and writes to them
or to read-only registers have no effect. A frame cut by ``rst_n`` is
not counted, because ``rst_n`` clears the counters.

Counter snapshots
-----------------

The counters live in the ``clk`` domain. A write of 1 to bit 0 of
``SNAPSHOT`` sets the busy bit and requests a copy. The ``clk`` domain
copies all five counters into hold registers at one edge, and the values
are then copied into the ring domain, where the busy bit clears. The copy
takes the counters as they stand at that edge, before any increment of
the same edge. While busy is set, every counter address reads 0, so a
counter read returns either fresh data or zero with busy visible. Busy
clears within the delays given under Crossing delays. A snapshot written
while busy is set is merged with the pending one.

A snapshot taken after the last beat of a sequence has left the east
port counts every event of that sequence.

Threshold
---------

A write to ``THRESHOLD`` changes the ring register at once. The ring
domain sends its value to the ``clk`` domain again whenever the crossing
is idle, so the ``clk`` copy follows a write, and recovers after either
reset, within the delays given under Crossing delays. A beat
uses the copy that holds when it enters the east port flops, so a change
with beats in flight applies to some of them: every beat before a
certain one uses the old value and every beat from it on uses the new.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Threshold write with beats in flight
     - the old value for earlier beats and the new one for later beats,
       switching once, at a beat that is free within the write's delay
   * - Snapshot against a counter increment at the same edge
     - the snapshot holds the count before that increment
   * - Snapshot while a snapshot is busy
     - merged; busy stays set until one copy lands
   * - Counter read while busy
     - reads 0
   * - ``rst_n`` during a snapshot
     - the copy holds either the counts from before the reset, if the
       counters were copied before it, or the counts since the reset,
       and never a mix of the two; the first may land during the reset
       or after it, the second lands after it, and busy clears once,
       with the copy
   * - ``ring_rst_n`` during a snapshot
     - the snapshot is abandoned; busy and the copies read 0
   * - ``rst_n`` in any cycle of a threshold transfer
     - the copy is 2, then it may show, in the order written, the value
       that it held before the reset and any value written after that one,
       until it equals the ring register within the ``rst_n`` delay
   * - ``ring_rst_n`` in any cycle of a threshold transfer
     - the copy may still take a value that was in flight, then it is 2
       within the ``ring_rst_n`` delay
   * - SRAM write and read of one entry
     - never in one cycle; an entry is read ``2K - 1`` enabled cycles
       after it was written, and rewritten 128 cycles after
   * - Flag write-back and record write in one cycle
     - both land; they name different entries, since a frame's first
       entry is written 70 enabled cycles before its flags
