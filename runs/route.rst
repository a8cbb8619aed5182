============================================
Detailed routing and the first sign-off runs
============================================

route-1: first pass to GDS
==========================

route-1 is ``make finish`` at commit d395836 on eight threads. It differs
from grt-1 in one point: hold repair after the tree may use the HB delay
cells, which the platform bars together with every other xp cell
(``flow/cts.tcl``). For the same 5,810 hold endpoints, repair inserted
5,781 cells instead of 8,905. Global route had no overflow after seven
extra iterations, and repair there added 360 more hold cells. Fill and
decap cells go in before the router (``flow/detail_route_prepare.tcl``),
because the decaps carry M1 shapes.

Detailed routing took 89 minutes, with another run sharing the machine,
and peaked at 26.8 GB. It started from 22,622 violations after the first
pass and reached 0.

The full sign-off run on that database (``excerpts/signoff_route1.txt``)
found these misses. Rows reading "nothing fails under the pending row"
are checks that passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - drc
     - 123 markers of M6.W.2 (M6 shapes taller than 0.64 um) in the
       sampled windows
     - the M5 to M8 via stacks left M6 landing pads as tall as the 1.6 um
       M8 straps. The grid now has M7 straps, and each layer above M6
       connects only to its neighbours (commit aacf01a). A DRC run on
       the new grid alone has no M6.W.2 marker
       (``excerpts/drc_grid_m7_straps.txt``)
   * - rtl
     - 8 of 14,166 registers not proved equal to the RTL
     - synthesis merged the settle registers of the two crossings, so one
       RTL register had no partner (``excerpts/rtl_check_merged_settle.txt``).
       They are now kept apart in ``flow/synth_keep.tcl``
   * - slack
     - hold -1.3 ps at SS on 4 SRAM read paths (``rd_out`` to the
       captured flops)
     - the SRAM is clocked 46 to 78 ps early, and its typical-only view
       takes a 10% early derate. Met on route-3 (+0.55 ps)
   * - electrical
     - 9 pins over the 320 ps slew limit at SS; 16 scan outputs with no
       port buffer
     - long scan links on the weak QN outputs, and repair took out the
       port buffers it found idle. Still open on route-3
   * - clocks
     - clock pin slew at TT up to 171 ps on 73 of 14,100 pins (limit
       60 ps); 4 port registers 56 to 58 ps from the mean (limit
       44.45 ps)
     - see below; port registers pass on route-3
   * - ir
     - 3.45% on VDD at SRAM bank 0, 3.82% on VSS in the cells beside it
       (limit 3%)
     - see below

Sign-off passed lock, design, bench, coverage, mutants, gatesim, size,
equiv, structure, crossings, placement, macros, grid, routing, antenna,
lvs, power, corners, parasitics, sdc, constrained, exceptions and goals.
Setup at SS was met with 4.1 ps to spare. Power on the workload was
99.1 mW.

Timing ECO stage, tried and taken out
=====================================

A timing ECO stage ran before the fill step of the routing stage (commit
6cff797). It extracted the routed wires, read the result at both
library corners, gave each output port a buffer of its own, repaired
slew and hold with 4 ps of hold in hand, and destroyed the wires of the
nets of new, resized or moved cells. On route-1's database, without the
reroute, it added 16 port buffers, 13 slew buffers and 26 hold cells. On
route-3 it added 15 port buffers, 16 slew buffers and 1 hold cell and
touched 68 nets, but its incremental ``global_route`` in a fresh session
gave every net new guides, and ``detailed_route`` started over on the
whole block (939,435 violations at 30% of the first pass, six minutes
in). It was stopped and taken out of the flow, so route-3 is signed off
as routed. An ECO that keeps the other nets' wires is still to be
written.

Clock slew and port registers
=============================

The worst clock pins belong to gate groups of the LLR buffer's write
staging. Their flops sit beside the SRAM pins they drive, so one leaf of
such a group spans up to 45 um across the north macro row (for example
``clknet_3_4__leaf_u_llr_buffer.u_staged.g_group[5].gated_clk``, 10
sinks over 45 x 16 um). The slow edge also makes these flops the late
port registers, 58 ps after the mean at SS.

IR drop
=======

Sign-off feeds each net over its M9 pin shapes, with 3 mW in each SRAM.
The lowest nodes are SRAM banks 0, 1 and 3 and the top row of cells
between the north macros. An SRAM's supply enters through its M4 pin
stripes and the macro grid's 0.12 um M5 straps every 2.7 um, and the
grid removes the M2 to M5 vias at 20 places beside the macro halos
(PDN-0195). On route-3, whose grid has the M7 straps that the DRC fix
brought, the drop is 2.23% on VDD and 2.97% on VSS, just inside the
limit. A finer macro grid on M5 and M6 over each SRAM would add margin.

route-3: the fixes, routed and signed off
=========================================

route-3 carries the M7 straps (commit aacf01a), the kept settle
registers and the synchronizer-paired chains (commit 25c9445). Its
stages up to global route ran at commit aacf01a. Hold repair after the
tree inserted 6,489 cells for 6,023 endpoints, and 558 more at global
route. The first detailed route of this database was lost when its make
was stopped while the routed database was being written, so detailed
routing ran again from the same global route (90 minutes, 26.7 GB) and
reached 0 violations, as the lost one had. The later stages were then
run with the fill step of commit 65ceb8f, after the configuration had
changed only in those stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-3
   * - Setup slack at SS (ps)
     - +4.1
     - +50.2
   * - Hold slack (ps)
     - -1.3
     - +0.55
   * - M6.W.2 markers
     - 123
     - 0
   * - IR drop VDD / VSS
     - 3.45% / 3.82%
     - 2.23% / 2.97%
   * - Clock pins over 60 ps at TT
     - 73 (worst 171 ps)
     - 49 (worst 167 ps)
   * - Port registers over 44.45 ps
     - 4
     - 0
   * - Skew at SS (own script)
     - 83.9 ps
     - 58.6 ps
   * - Pins over the 320 ps slew limit
     - 9
     - 10
   * - Scan outputs without a buffer
     - 16
     - 15
   * - Power on the workload (TT)
     - 99.1 mW
     - 99.5 mW

The recorded run (``excerpts/signoff_route3.txt``) passes every check
but clocks (TT clock slew) and electrical (slew and scan output
buffers). Its verdict reads FAIL only because four pending rows of
route-1 had nothing left to fail under; they were removed. The own
checks on the final database pass: scan shift through all 17 chains,
SLVT 5.1%, skew 58.6 ps with port registers -15.6 to +12.6 ps from the
mean and SRAM clocks 130 to 173 ps ahead at SS, and the four-state run.
The floorplan check passes on the placed database. On the final one it
cannot trace the chains through the hold cells, so ``make signoff`` runs
it on the placed database.

Not done: a timing ECO that keeps the routed wires of untouched nets,
the clock leaves of the staging groups (split by macro, or a sink
cluster limit on those nets), and a run of ``make signoff`` end to end
from a clean checkout.
