============================================
Trial netlist and placement, CHASE_DEPTH = 3
============================================

Synthesis of the full RTL (Yosys with ``read_slang``, flat, ``-noabc``, an
empty adder map, LVT first with SLVT and RVT) gave 46,170 cells with the
six macros, 14,100 flops and 238 clock gates, and 7,130 um2 of standard
cells. The eight hold copies and every synchronizer flop stayed separate.

Outline
=======

The outline follows from that synthesis:
``(7,079 * 1.10 + 9,337) / 0.52 = 32,931 um2`` of core at 2:3, which
gives a core of 222.264 by 148.230 um inside a die of 224.424 by
150.390 um. Utilization at the floorplan, after the scan flop swap, is
53.1%. The macro rows stand flush with the north and south core edges
with 12 um channels between the macros, the north row unmirrored and the
south row mirrored about the x axis.

Chase depth
===========

After placement and legalization the design holds 48,245 cells besides
the macros, taps and fill, against the planned 50,000. The tree and
timing repair still come on top, so depth 3 is the nearest of 2 to 4, and
``CHASE_DEPTH`` stays at 3. Depth 2 would halve the test patterns and
drop several thousand cells; depth 4 would add about as many.

place-1: global placement
=========================

The first globally placed run missed by 125.7 ps (TNS -3,739.7 ps). The
worst paths ended on the scan enable pins::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_llr_buffer.u_staged.g_group[11].stored[717]$_DFF_P_
   ...  860.99   data arrival time

The flow reads the functional SDC with ``scan_en`` left free, as it must
for hold repair of the shift paths, so the 14,000-pin scan enable tree was
timed against the 889 ps clock. ``scan_en`` only changes in test, where
both clocks run at 10 ns. The flow now bounds it by that period with a
``set_max_delay 10000`` that sign-off does not read (sign-off holds
``scan_en`` at 0 in this mode by case analysis).

place-2: detailed placement
===========================

With that change the placed design meets the clock with ideal clocks::

   detailed place report_wns
   wns max 0.00
   worst slack max 118.75

The worst path runs from pass-2 stage 1 through the pattern syndromes
into the correction magnitude lookup of stage 2 (705.8 ps of 824.5 ps
required). Hold before the tree is -11.9 ps and is left to the repair
after the tree. SLVT cells are 2,419 of 48,245 (5.0%).

The picture in ``global_route.png`` shows the design at global route,
which looks as it did placed, with flops coloured by unit. The input
stage lies on the west edge, the pass-1 decoders beside it
north and south, the buffer's staging and capture rows along the macro
rows, the syndrome unit, record and update in the corridor, and pass 2
and the east port flops on the east side.

What is open
============

The stock clock tree (cts-1) was first read as 250 ps of skew; hold
repair then stopped at its buffer limit (RSZ-0060) after 11,219 buffers
with 6,680 endpoints still failing. The record of the clock tree runs
gives the cause and the fix.
