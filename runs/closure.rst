=====================================
Closure of the open sign-off classes
=====================================

Route-3 passed every check but clock slew and electrical. The runs below
found each cause on route-3's database, tried the fix at the tree or at
global route, and fed the fixes into one run of ``make signoff`` on a
clean checkout (run final-1, at the end of this record).

Clock pin slew at TT
====================

Sign-off read 167.42 ps at TT on
``u_llr_buffer.u_staged.g_group[5].stored[348]$_DFF_P_/CLK``, 49 of
14,102 pins over 60 ps. A probe that times route-3's final netlist and
SPEF with the TT libraries gives the same worst pin (167.4 ps, 54 pins
over). The worst net, ``clknet_3_5_0_u_llr_buffer.u_staged.g_group[5]``,
is driven by a BUFx12f at (47.9, 131.9) um, on the west edge of the north
SRAM bank 0, while its seven flops stand 36 to 43 um away at x = 83 to 90
um, in the channel east of that bank. The tree builder wanted the buffer
over the macro and legalized it to the macro's edge. Every net over the
limit has a clock pin 35 to 72 um from its driver; the placement estimate
read only 70 ps on them, so no repair saw them. The SRAM clock buffers,
which stand at their tree tap, drove 31 to 95 um of wire to the macro pin
(up to 113 ps).

Fix (``flow/cts.tcl``, long leaves): every clock pin more than 20 um from
its driver gets a buffer near its group of pins (groups of 15 um). The
first version added that buffer below the driver. On the new outline's
placement (run exp-1, stopped at global route) it gave 58 buffers, but
skew at the tree read 110.3 ps at SS and port registers up to 59.8 ps
from the mean, since those flops gained a buffer's delay. The new buffer
now takes its input from the driver's own input, so the group keeps its
count of buffers; only a macro pin keeps the added buffer, since the SRAM
branch is set afterwards.

.. list-table::
   :header-rows: 1

   * - Tree on route-3's placement (placement estimate, SS)
     - Route-3
     - Buffers fed from the driver's input
   * - Leaf buffers
     - none
     - 102 for 308 clock pins, 96 fed from the driver's input
   * - Latency (ps)
     - 372.2 to 422.6
     - 367.1 to 418.8
   * - Skew SS / FF (ps)
     - 50.3 / 34.0
     - 51.8 / 37.8
   * - Port registers from the mean, SS (ps)
     - -18.2 to +18.5
     - -20.4 to +29.5
   * - Worst setup / hold (ps)
     - +61.4 / +14.8 (FF +9.5)
     - +55.6 / +22.1 (FF +7.6)

Hold cells and chain order
==========================

Chains were cut into strips by x and ordered by y after global placement,
before the tree existed, so consecutive flops often sat on different
leaves, and 4,109 of route-3's 6,489 hold cells at the tree served scan
inputs. The chains are now restitched after the tree and before timing
repair (``flow/scan_order.tcl``): each chain keeps its strip, and the
flops of one leaf follow each other, leaves taken down the west half of
the strip and up the east half. A synchronizer's second stage still
follows its first, and no chain ends on a first stage. The scan shift
simulation passes on the restitched database. ``make census`` gives the
counts.

.. list-table::
   :header-rows: 1

   * - After the tree's hold repair
     - Route-3
     - Leaf order, route-3's placement
     - Leaf order, new outline (exp-1 at global route)
   * - Scan links that change leaf
     - not counted
     - 2,194 of 14,085
     - 2,192 of 14,085
   * - Hold cells on scan inputs
     - 4,109
     - 836
     - 889
   * - Hold cells on flop D pins
     - 1,310
     - 613
     - 187
   * - Other hold cells
     - 1,070
     - 1,187
     - 1,380
   * - Hold cells
     - 6,489
     - 2,636
     - 2,456
   * - Tree buffers
     - 3,428
     - 3,467
     - 3,514
   * - Placed cells (planned about 50,000)
     - 58,224
     - 54,449
     - 54,489

The trial of clocking the west port registers early was not repeated: the
port registers already use most of their window (see run final-1).

Electrical
==========

The 15 unbuffered outputs were scan outputs. Placement buffers the ports
before the chains reach them, and the stitch joins the last flop to the
port directly. The tree hook now gives every output without a buffer one
of its own ahead of timing repair, and the post-route ECO adds any that a
later repair removes. Keeping them with dont_touch was tried and dropped:
hold repair then could not buffer the port nets (RSZ-3009 on
``west_llr[573]``). The long scan links from QN outputs get shorter with
the leaf order, and ``SLEW_MARGIN`` is 20%, because routed slew came out
up to 6% over the Liberty limit on nets that passed the estimate.

IR drop
=======

Route-3's worst VSS point was at (158.1, 100.44) um and the worst VDD
point at (155.9, 49.95) um: the row rail just outside the halo of a north
bank (VSS) and of a south bank (VDD), in the middle of the macro's width.
Read from the database, those rails had no M5 strap (VSS) or no via stack
(VDD) over the macro's whole width, because the core grid stopped at the
SRAM grid's halo of 2 um, the same as the placement halo. They were fed
only from the channels, 17 um away along an 18 nm rail, and held the
worst drop of both rails. The SRAM grid's halo is now 1 um; on the new
floorplan each of those rails gets six M2 to M5 via stacks per macro.

.. list-table::
   :header-rows: 1

   * - Rail beside the macro edge, M2 to M5 via stacks over the macro
     - Route-3 (2 um grid halo)
     - New floorplan (1 um)
   * - VSS under each north bank
     - 0
     - 6
   * - VDD over each south bank
     - 0
     - 6

The flow's final report read 4.4% and 5.2% on route-3 where sign-off read
2.23% and 2.97%. The flow reads no activity file, so its instance power
comes from the timer's default switching activity, not from the workload
that sign-off uses, and it feeds each rail over all of its pin shapes.
The figures are not meant to agree, and the flow's is not used.

Post-route ECO
==============

``flow/route_eco.tcl`` runs as the hook before the last fill, on the
routed database in the stage's own session. Trials on route-3's routed
database (run eco-test):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Timing read on extracted parasitics, 5% derate
     - setup +50.2 ps, hold +0.6 ps, 10 slew misses, 15 unbuffered
       outputs, as sign-off read them
   * - Remove fillers, legalize the new cells
     - DPL-0036 on 64 cells: decaps fill nearly every gap
   * - Clear fillers and decaps around each new cell, legalize
     - legal at 20 times the cells' width, but making fillers again in
       that session did not end in 10 minutes (each odb create slowed in
       the name table), so it was stopped
   * - Each new cell takes an exact run of fillers, nothing else moves
     - 79 new or resized cells placed, 6 resized cells moved, 164 nets
       rerouted; the detailed route that followed ran out of memory
       beside final-1's own detailed route (24 GB)

On final-1's routed database the stage read setup +27.8 ps, hold -5.9 ps
and 3 slew misses, with every output buffered. Two repairs were tried
there, at commits a96551f and 33039b8:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - Cell ECO: 55 new or resized cells in runs of fillers, wires of
       115 nets destroyed, incremental global route from the stage's
       guides, detailed route in the same session
     - the router assigned tracks to all 434,000 wires and started over
       on the whole block: 870,999 violations in its first pass, 1.9
       million at 90%, so it was stopped after 18 minutes. The guides
       read back with ``read_guides`` do not keep the other nets' wires
   * - Threshold-voltage swaps (same size and pins, no routing change)
     - the timer aborted on the first swap (a vector assertion in its
       edge table)

Neither repair has been seen through, so the stage now reports the misses
and passes the routed database on unchanged (``ECO_MODE`` = report, the
default); ``ECO_MODE`` = swaps or cells runs a repair. The misses stand
for sign-off to judge in run final-1.

Own clock script
================

The script found 1,054 port registers where sign-off found 1,081. It left
out the scan ports, on the view that holding ``scan_en`` low removes
their paths, which sign-off does not do. It now picks port registers as
sign-off does: every input but the clocks, scan ports included, and the
fan-in of every output, leaving out paths under set_max_delay. On
route-3 that adds 14 scan-chain heads and 14 tails and drops the
``rst_n`` synchronizer's first stage, and the names then equal
sign-off's 1,081. A copy of route-3 with one chain head clocked 47 ps
late makes it fail (+50.0 ps from the mean).

Mutant survivors
================

The interface specification now states the delay of a threshold write
and of a snapshot after each reset alone (section Crossing delays), and
the bench checks each bound per beat and per read, with rst_n swept over
every clk cycle of the first threshold transfer after a ring reset (68 of
68 positions). Setting a bound one clk cycle short made ``cross_resets``
fail. The mutants check still leaves survivors 8, 90 and 105 while both
bars pass; the review table gives rows S5 to S7 with the argument for
each (90 needs ring_rst_n shorter than the specified minimum, 105 only
lets the copy skip a stale value, which the specification now allows,
and 8 is equivalent, since root 0 has weight 1 and each flag sees 68
inversions).

Run final-1
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
dcc6090, eight threads, build folder empty. Synthesis to detailed route
took 2 h 26 min with a peak of 26.8 GB; detailed route ended with 0
violations after 79 minutes. The ECO stage then ran with later versions
of its script alone (above), the last of which reports and passes the
routed database on. Sign-off's verdict lines are in
``excerpts/signoff_final1.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-3
     - Final-1
   * - Worst clock pin slew at TT (own probe on the final SPEF)
     - 167.4 ps, 54 pins over 60
     - 53.4 ps, none over
   * - Hold cells (SI / D / other)
     - 7,047 (4,229 / 1,721 / 1,097)
     - 2,411 (920 / 133 / 1,358)
   * - Placed cells
     - 58,962
     - 54,482
   * - Tree buffers
     - 3,428
     - 3,563
   * - Setup / hold (sign-off)
     - +50.2 / +0.55 ps
     - +27.8 / -5.9 ps
   * - Port registers from the mean, SS (sign-off)
     - pass
     - 51.1 ps on 2 of 1,080 (limit 44.45)
   * - Slew over the limit (sign-off)
     - 10 pins, 15 unbuffered outputs
     - 3 pins, every output buffered

The run also broke function. The restitch after the tree moved scan_out
10, 11 and 14 to their new chain ends while the old nets, which repair
had given slew buffers feeding logic, kept the port names; the written
netlist joins those buffers to the ports. Equivalence finds
``u_llr_buffer.u_waiting.g_group[3].stored[229]`` and ``[236]`` differ,
12 of 24 gate-level runs fail (east_flag bit 7), and power and IR drop
could not run on the failing workload. The restitch now renames such a
net (commit 6a708db), not yet run through the flow. Sign-off's router
check finds corner-spacing errors on M2 to M4 that the flow's router did
not report, DRC the matching M2.S.6 and M3.S.6 markers, and LVS 16
database shapes missing from the GDS; their causes were not found in
this session. The own checks after the sign-off run had not finished
when the figures were taken.

Between final-1 and final-2
===========================

Routing, DRC and LVS. The checker's router check on final-1's final
database found 33,179 markers (20,786 minimum-area on M2, 4,605 corner
spacing on M3), where detailed route had ended with none. A probe ran the
router's own DRC over one 10 x 10 um box (190-200, 70-80 um) of both
databases: ``5_2_route.odb`` gave 9 markers (at the box's edge, the same
in every run of the probe), ``6_final.odb`` 9,544. The two differ by the
ECO stage alone, which extracted parasitics in the flow's session and
wrote the database afterwards: extraction rewrote the wires' encoding
there, and the written database (151 MB against 116 MB) carried wires
with vias and ends lost. The stage now writes a copy of the database and
extracts in an OpenROAD process of its own. The same probe on the stage's
output gave 9 markers and a database of the routed size, with the same
timing figures as before (setup +27.8 ps, hold -5.9 ps, 3 slew misses).
The 16 shapes missing from final-1's GDS are expected to have the same
cause; LVS on final-2 decides it.

Port registers and hold. A probe timed final-1's routed database on the
stage's SPEF at SS. ``u_llr_buffer.u_staged.g_group[5].stored[381]``
clocks at 475.4 ps: its gate carries a delay buffer (25 ps) that the
early-gate pass added because the gate's flops were early on average,
and below the gate a long leaf's buffer (BUFx4) hangs 24 ps of wire away
from its level-2 driver, so the flop's leaf takes 71.6 ps from that
driver where its neighbour ``stored[380]`` takes 29.7 ps. The hold miss
at FF, ``u_input.u_llr.g_group[11].stored[755]`` to
``u_llr_buffer.u_staged.g_group[11].stored[755]/D``, has the same form:
an inverter between a west port register and a staging flop whose gate
also carries a delay buffer. The early-gate pass now adds a buffer only
while the gate's latest flop stays within 15 ps of the registers' mean
(placement estimate at SS).

Slew. Final-1's three pins over 320 ps at SS (up to 335 ps) had passed
repair aiming 20% under the limit; ``SLEW_MARGIN`` is now 30.

Function. The restitch fix of 6a708db renamed the old net only where the
port was joined to its chain end directly, and a probe of final-1's tree
database showed that none of the three broken outputs took that branch:
each port net held a repair buffer (``wire7107`` on ``scan_out[10]``)
that drove the port and a slew buffer (``load_slew7106``) in front of the
old chain end's functional loads. The restitch took that buffer for the
port's own and moved its input to the new chain end, so the functional
loads moved with it. A buffer now counts as the port's own only when the
port's net has no other pin; otherwise the port leaves the net, which is
renamed, and the tree hook gives the port a buffer of its own. A probe of
every port of final-1's databases found no other net named after a port.

Run final-2
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
5ec48cb, eight threads, build folder empty, in one go: 4 h 17 min wall
time to the end of the own checks, 26.8 GB peak (detailed routing, which
took 1 h 57 min and ended with 0 violations). The ECO stage read setup
+28.1 ps, hold -1.6 ps, no slew, load or port-buffer miss, and passed the
database on at its routed size (117.7 MB). A probe of the tree database
found every scan output's net free of other loads, and the scan shift
simulation passed on it. Sign-off's verdict lines are in
``excerpts/signoff_final2.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Final-1
     - Final-2
   * - Equivalence, gate-level runs
     - 2 registers differ; 12 of 24 fail
     - equal; 24 of 24 pass
   * - Router check, DRC, LVS
     - 33,179 markers; M2.S.6 and M3.S.6; 16 shapes short
     - every item passes
   * - Setup / hold
     - +27.8 / -5.9 ps (2 endpoints)
     - +28.1 / -1.6 ps (3 endpoints)
   * - Port registers from the mean, SS
     - 51.1 ps on 2 of 1,080 (limit 44.45)
     - 42.5 ps, none over
   * - Clock pin slew at TT
     - 53.4 ps (own probe)
     - 37.7 ps
   * - Worst slew at SS
     - 335 ps, 3 pins over 320
     - 281.9 ps, none over
   * - IR drop VDD / VSS; power at TT
     - not measured
     - 1.69% / 1.99%; 98.9 mW
   * - Hold cells (SI / D / other); placed cells
     - 2,411 (920 / 133 / 1,358); 54,482
     - 2,701 (951 / 393 / 1,357); 54,910
   * - Own clock check at SS: skew, port registers
     - 93.3 ps, up to 51.1 ps
     - 89.0 ps, up to 42.5 ps

The verdict is SIGNOFF FAIL. The hold miss is real: the worst endpoint is
a scan link, ``u_record.u_data.g_group[1].stored[111]`` QN straight to
``u_input.u_llr.g_group[6].stored[442]`` SI, whose capture leaf sits
40 ps later in the tree; the two others are west port register to
staging flop links of gate group 11 (-0.4 ps). Their routed hold came
out more than the flow's 10 ps margin below the global-route estimate.
Ten other classes read FAIL only because the run's commit still held
final-1's pending rows for them: every item under those rows passed, and
sign-off fails a pending row that covers nothing. The rows were removed
after the run. Not yet tried: a hold margin above 10 ps at the tree and
global route, or an ECO repair of the three endpoints that routes only
their nets. Hold cells rose by 290 over final-1, most on flop D pins,
after the early-gate pass stopped delaying gates with late leaves.

Hold margin after final-2
=========================

Final-2's three hold misses met the 10 ps margin at global route and lost
at least 11.6 ps in routing. Two ways of giving hold repair more room
were tried on the tree stage alone, each from the same placement
(``excerpts/hold_margin_trials.txt``).

Run final-3, ``make signoff`` from a clean checkout of e8887b6 with
``HOLD_SLACK_MARGIN`` 20 and twelve threads, stopped in the tree stage:
at 20 ps, 13,788 endpoints wanted hold repair, and repair ended at
11,277 buffers with ``RSZ-0060 Max buffer count reached``, its worst
endpoint ``u_clk_reset_sync.stage1`` SI (the head of scan chain 13,
driven from ``scan_in[13]``) still 13.2 ps short of the margin.

The stage was then run on final-3's placement with other settings:

.. list-table::
   :header-rows: 1

   * - Hold repair at the tree
     - Endpoints to repair
     - Hold buffers added
   * - margin 10 ps (final-2's setting)
     - 2,160
     - 2,505
   * - margin 13 ps
     - 3,004
     - 3,514
   * - margin 15 ps
     - 3,926
     - 4,489
   * - margin 20 ps (final-3)
     - 13,788
     - 11,277, stopped
   * - margin 10 ps, clock network at 0.925 / 1.075 for hold repair
     - 3,560
     - 4,275
   * - margin 10 ps, clock network at 0.90 / 1.10 for hold repair
     - 4,926
     - 5,652

Between 15 and 20 ps the count of endpoints jumps almost fourfold: most
scan links from a flop to its neighbour on the same leaf have 15 to 20 ps
of hold of their own. The derated clock network was meant to add margin
only where launch and capture flops sit on different branches, as in
final-2's misses, but an input port has no clock path of its own, so the
derate charged every port path the capture flop's whole clock path, and
it cost more buffers than a flat margin for the same gain on final-2's
links. The flow now repairs hold to 15 ps at the tree and at global
route: 3.4 ps over the largest loss seen in final-2, for about 2,000 more
hold buffers at the tree than 10 ps.

Run final-4
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
e77bc85 (hold margin 15 ps), twelve threads pinned to twelve cores, build
folder empty: 2 h 19 min from synthesis to sign-off's verdict. The tree
stage added 4,489 hold buffers, as the trial on final-3's placement had
(the stages repeat exactly at a fixed thread count). Global route read
setup -9.7 ps on the ``rst_n`` bound to its synchronizer and hold
+15.0 ps, and added 214 hold buffers; detailed routing took 56 min at a
peak of 28.2 GB and ended with 0 violations. The ECO stage, still in
report mode, read setup +30.3 ps and hold -0.8 ps on extracted
parasitics.

Sign-off passed every item of every class but two: hold at FF in both
modes, -0.8 ps on 2 of 30,018 endpoints. The worst is the same scan link
as final-2's, ``u_record.u_data.g_group[1].stored[111]`` QN straight to
``u_input.u_llr.g_group[6].stored[442]`` SI. Its capture clock passes
three tree delay buffers and a leaf buffer and reaches the flop 38 ps
after the launch clock at FF (247.6 against 209.1 ps); hold repair at
the tree and at global route left it without a cell, so the estimates
gave it at least 15 ps, and routed it has -0.8 ps. The other endpoint is
``u_input.u_llr.g_group[11].stored[767]``'s link. Setup +30.3 ps at SS,
hold +9.6 ps at SS and +4.9 ps at TT, port registers within 35.3 ps of
the mean (limit 44.45), clock pin slew 37.6 ps at TT, worst signal slew
282.1 ps at SS, IR drop 1.71% on VDD and 1.98% on VSS, 99.3 mW at TT,
56,918 placed cells. The own checks were stopped after the four-state
simulation (which passed) to restart from the routed database with the
ECO below.

ECO on final-4's routed database
================================

The ECO stage's threshold-voltage swaps had been set aside after the
timer stopped on the first swap. That stop was the stage's own fault: it
read the points of path ends from ``find_timing_paths`` after a slack
query or a swap, and the timer frees path ends whenever it searches
again (signal 11 in ``PathExpanded``). The stage now reads the output
pins of every short path first and makes the swaps afterwards. Run
standalone on a copy of final-4's routed database it made two swaps,
``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R`` on the launching flops
of the two links, and read hold +5.7 ps with setup unchanged at
+30.3 ps; no wire changes, since the twins share their layout. Swaps are
now the stage's default (commit 3168d55).

Run final-4e
============

Final-4's build was then carried on at commit 3168d55 with
``make signoff SIGNOFF_FLAGS=--record`` on the same twelve cores. Only
the ECO stage's script had changed, so make rebuilt from the ECO stage
on: the earlier stages' inputs were equal in content to final-4's, whose
results it kept. The ECO made the same two swaps, fill, GDS, the views,
the sign-off run and the own checks followed: 54 min from the restart to
the end of the own checks. This run is not a clean rebuild; a
``make signoff`` from a clean checkout of 3168d55 has not been run.

Sign-off: **SIGNOFF PASS** (28 classes pass; frozen, antenna, rebuilt,
levels, faults and record not applicable). Setup +30.3 ps at SS, hold
+5.7 ps at FF, +18.1 ps at SS and +20.6 ps at TT, port registers within
35.3 ps of the mean at SS (limit 44.45), clock pin slew 37.6 ps at TT,
worst signal slew 282.1 ps at SS, IR drop 1.71% on VDD and 1.98% on
VSS, 99.3 mW at TT, 56,918 placed cells and 9,463 um2 of cell area.
The tool's lines are in ``excerpts/signoff_final4.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Final-2
     - Final-4e
   * - Setup / hold
     - +28.1 / -1.6 ps (3 endpoints)
     - +30.3 / +5.7 ps
   * - Port registers from the mean, SS
     - 42.5 ps
     - 35.3 ps
   * - Clock pin slew at TT; worst slew at SS
     - 37.7 ps; 281.9 ps
     - 37.6 ps; 282.1 ps
   * - IR drop VDD / VSS; power at TT
     - 1.69% / 1.99%; 98.9 mW
     - 1.71% / 1.98%; 99.3 mW
   * - Hold cells (SI / D / other); placed cells (census)
     - 2,701 (951 / 393 / 1,357); 54,910
     - 4,741 (1,741 / 735 / 2,265); 56,918
   * - Tree buffers and inverters; logic; flops; gates
     - 3,569
     - 3,569; 33,199; 14,102; 238
   * - Own clock check at SS: skew, port registers
     - 89.0 ps, up to 42.5 ps (19 misses)
     - 84.0 ps, up to 35.3 ps (9 misses)

Own checks on final-4e: the four-state simulation, the scan shift
simulation (16 chains of 868 or 869 flops and the ring chain of 208),
the floorplan check and the threshold-voltage share (5.3% SLVT) pass.
The clock check misses at SS: skew 84.0 ps against its 80 ps target,
and 8 west port registers (``u_input.position`` and a hold flop) 30.9
to 35.3 ps from the mean against the plan's 30. The view check ends
VIEWS FAIL with the same 72 port groups as before (``doc/integration.rst``,
section Check of the views). The hold margin of 15 ps costs 2,040 more
hold cells than final-2; the design has 56,918 placed cells against the
planned 50,000, 4,741 of them hold cells (8.3%).

The release run, ``signoff run signoff/reuss_fec.toml --release`` on
final-4e's database with six threads, gave SIGNOFF PASS in 35 min
(29 classes, its record check included; verdict lines in
``excerpts/signoff_final4.txt``). No tag was set, since final-4e is not
a rebuild from a clean checkout of its commit.

Clock skew after final-4e
=========================

The own clock check reads 84.0 ps of skew at SS on final-4e against the
specification's 80 ps. A probe of the routed database (figures in
``excerpts/skew_trials.txt``) puts both ends in one group: the 64
registers of ``u_llr_buffer.u_staged.g_group[11]`` clock from 374.9 to
458.8 ps, and the other 13,830 registers of ``clk`` span 64.3 ps. The
group's late registers sit behind long-leaf buffers that the tree stage
feeds from their driver's input, so that they keep their level of the
tree. Each such buffer stands near its far group of flops, and twelve of
them hang on one net, ``clknet_1_0_0`` of the group's gated clock, which
then spans the macro row: 186.6 ps of slew at SS routed, 108.3 ps on the
placement estimate. The late registers come about 80 ps after the
group's driver; the early ones sit on an ordinary leaf of the same
driver.

Two fixes were tried on final-4's placement, running the tree stage
alone with three threads and judging it by the own clock check on the
placement estimate (the trial patches are in ``trials/``):

* cts-9: while such a net's slew exceeded 60 ps, its farthest promoted
  buffer went back to its own driver's output. That puts the buffer one
  level deeper: skew 96.2 ps against 67.1 ps for final-4 on the same
  estimate, setup -12.1 ps against +3.1 ps, and the reset synchronizer,
  a port register, 44.8 ps after the mean.
* cts-10: while the slew exceeded 60 ps, the farthest promoted buffers
  moved to a copy of the net's driver, fed from the driver's input and
  placed among them, which keeps every level. The nets' slew fell to 52
  to 69 ps, but skew read 69.2 ps against 67.1, setup -11.3 ps against
  +3.1, and the west port registers up to 35.9 ps from the mean against
  32.9. The long wire only moved up a level, onto the copies' input net.

Neither was better on the estimate, so neither went into the flow, and
skew stays an open item with final-4e's 84.0 ps (the routed group spans
84 ps where the estimate gives 41 ps, so a fix has to be judged after
global routing at least). The way that the probe points to is to keep
the staging group's far flops off a shared long net altogether, for
example with a leaf tree of their own below the gate, built by the tree
builder rather than by promotion.

Run final-6
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
23022a6, twelve threads pinned to twelve cores, build folder empty:
3 h 13 min wall time (detailed routing 68 min; other jobs ran on the
three spare cores), 28.5 GB peak. A start at 5381324 had been stopped
in placement when the view check was found to stop on two Liberty
cells. The tree stage added 4,489 hold buffers and global route 214,
the ECO stage swapped the same two flops as in final-4e, and
``runs/signoff.csv`` came out unchanged: setup +30.3 ps, hold +5.7 ps
at FF, port registers 35.3 ps, clock pin slew 37.6 ps at TT, IR drop
1.71% and 1.98%, 99.3 mW (``excerpts/signoff_final6.txt``).

Sign-off: **SIGNOFF PASS** (27 classes; the clone lay outside the project
folder, so the lock class found no lock, and record is written rather
than compared under ``--record``). The release run on the same database,
from a checkout of 23022a6 beside the lock, gave SIGNOFF PASS with 29
classes, lock and record included, in 68 min on three threads.

Own checks: four-state simulation, scan shift simulation (16 chains of
868 or 869 flops, ring chain 208), floorplan and threshold-voltage share
pass. The clock check misses at SS as on final-4e (skew 84.0 ps, 8 port
registers over 30 ps). The view check ends VIEWS FAIL: the writer at
23022a6 loaded each output by the table's whole capacitance, while the
table counts the pin's own capacitance too, and ``scan_out[10]`` read
up to 14.4 ps apart at FF. The writer at 65dabee loads the port with the
table's capacitance less the pin's and gave VIEWS PASS on final-4e's
database (``excerpts/views_trial_final4e.txt``), whose stages final-6
repeated. ``make handoff check-views`` at cd919a2 on final-6's database
then gave VIEWS PASS (worst 2.0 ps at SS, 0.9 ps at FF). ``make
clock-skew`` now runs FF after an SS miss: FF skew 76.5 ps and port
registers within 26.2 ps meet, but SRAM bank 4's clock is only 36.5 ps
ahead of the mean against the planned 45 (sign-off's hold passes, with
no hold cell on an SRAM input).

Trial cts-11, run final-8
=========================

The third tree-stage attempt at the clock check's misses, each part
aimed at a cause that the probe of final-6's routed database found
(``excerpts/skew_trials.txt``):

* a leaf buffer of the tree builder whose every clock pin lay beyond
  the 20 um reach moved to the centre of its pins, unless that lay on a
  macro or its halo, so that staging group 11's flops no longer took
  twelve promoted buffers on one net (19 buffers moved; long leaves fell
  from 102 buffers for 307 pins to 72 for 162);
* a leaf that drove a port register more than 15 ps after the mean was
  fed from its driver's input, up to three levels, wherever its port
  registers lay closest to the mean (23 leaves moved; each read within
  17 ps when it moved);
* an SRAM buffer moved up until its macro was 65 ps ahead at FF on the
  estimate, since bank 4 had lost 19 ps between that estimate and routing.

Commit bf40fee carried it (patch ``trials/cts-11_leaf_moves_port_lifts.patch``),
and run final-8 (``make signoff`` from a clean checkout, twelve
threads) was started on it and judged at global route:

.. list-table::
   :header-rows: 1

   * - Own clock check, SS
     - final-6 at global route
     - final-8 after the tree (estimate)
     - final-8 at global route
   * - skew
     - 81.3 ps
     - 84.5 ps
     - 89.0 ps
   * - port registers
     - -15.5 to +34.4 ps
     - -21.3 to +49.4 ps
     - -22.5 to +53.4 ps
   * - SRAM bank 4 at FF
     - 45.5 ps
     - 77.6 ps
     - 64.9 ps
   * - worst setup slack
     - -1.9 ps
     - -11.9 ps
     - -16.9 ps

The SRAM part worked; the other two made the misses worse. Each port leaf
was judged alone against a fixed mean, while every lift added a load to
the same upper nets (several leaves landed on ``clknet_0_clk_regs``), so
the leaves lifted first came later again, and the west registers ended
53 ps after the mean. The moved leaf buffers lengthened their own input
wires on nets that the tree builder had balanced without them. Final-8
was stopped in detailed routing, and the tree stage went back to
8b84881's (commit 08fad15). A fix that holds would have to rebalance the
upper nets after the leaves move, that is let the tree builder build the
far flops' leaves (for example ``clock_tree_synthesis`` on a leaf net of
their own below the gate) rather than edit its tree afterwards.

Run final-7
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
8b84881, cloned beside the lock, twelve threads pinned to twelve cores,
build folder empty: 2 h 59 min wall time (detailed routing 53 min), 28.6
GB peak. Every stage repeated final-6 and final-4e: 4,489 hold buffers
after the tree and 214 at global route, the same two threshold-voltage
swaps in the ECO stage, 56,918 placed cells, and ``runs/signoff.csv``
came out unchanged (``excerpts/signoff_final7.txt``).

Sign-off: **SIGNOFF PASS**, 28 classes, the lock among them (record is
written under ``--record``, not compared). Own checks: four-state
simulation, scan shift simulation (16 chains of 868 or 869 flops, ring
chain 208), threshold-voltage share (SLVT 5.3%) and floorplan pass; the
view check gives **VIEWS PASS** on the run's own views (worst 2.0 ps at
SS, 0.9 ps at FF); the clock check misses as on final-6 (skew 84.0 ps and
8 port registers over 30 ps at SS, SRAM bank 4 36.5 ps ahead at FF), so
``make signoff`` ended with status 2. The release run on its database,
``signoff run signoff/reuss_fec.toml --release`` from the same checkout on
three threads, gave SIGNOFF PASS with 29 classes, lock and record
included, in 95 min; commit 8b84881 carries the tag v1.0.

Register clusters (trials cts-12 to cts-15)
===========================================

A probe of final-7's placement and tree (``trials/probe_tree_geometry.tcl``)
showed why staging group 11 spans 84 ps: its 64 registers lie from x = 2
to 218 um, on both sides of SRAM banks 3 and 4, so the tree builder's
leaf buffers for them wanted places over the macros and were legalized to
the macros' edges. Five clock gates have registers spread over more than
100 um (half-perimeter at placement: staging groups 11, 10, 5 and 4 with
269, 146, 142 and 121 um, and ``u_update.u_entry`` group 0 with 115 um).
The 106 ungated registers of ``clk``, most of them port registers at the
west and east edges, shared one tree built the same way. The fix gives
the tree builder compact sets of registers rather than editing its tree:
before the tree is built, each such set is split into clusters by
location, and each cluster gets a buffer at its centre on a net of its
own, below the gate. The tree builder then builds every cluster's tree
locally, as it does below a gate, and the tree stage delays an early
cluster as it delays an early gate. Each trial ran the tree stage on
final-7's placement with six threads, judged by the own clock check on
the placement estimate and, where named, at global route (lines in
``excerpts/skew_trials.txt``):

.. list-table::
   :header-rows: 1

   * - Trial (own clock check at SS)
     - Skew
     - Port registers
     - Worst setup slack
     - Hold buffers
   * - final-7's tree, estimate
     - 67.1 ps
     - -19.8 to +32.9 ps
     - +3.1 ps
     - 4,489
   * - cts-12: square bins of 45 um, estimate / global route
     - 55.1 / 97.1 ps
     - -22.1 to +19.2 / -24.2 to +19.9 ps
     - -33.1 / -38.6 ps
     - 4,748
   * - cts-12b: cts-12 without the ungated registers, estimate
     - 51.8 ps
     - -18.1 to +25.2 ps
     - -50.1 ps
     - 5,169
   * - cts-13: cts-12 with the reset synchronizer beside its pin, estimate
     - 47.7 ps
     - -16.4 to +16.6 ps
     - +21.0 ps
     - 4,398
   * - cts-14: clusters within 20 um of their first register, estimate /
       global route
     - 58.1 / 61.9 ps
     - -15.2 to +28.0 / -14.6 to +28.8 ps
     - +18.3 / +0.1 ps
     - 4,816 + 65
   * - cts-15: cts-14 with late branches moved past the tree builder's
       delay buffers, estimate
     - 59.0 ps
     - -13.9 to +16.8 ps
     - +18.8 ps
     - 4,592

What each step found:

* The first start of cts-12 stopped in the tree stage: with the clusters,
  nodes of gated trees fell inside the SRAM taps' window of 90 to 130 ps,
  and the tap search, which asked only that a node carry ``clk``, would
  have clocked a macro from behind a clock gate. Taps are now only tree
  buffers fed from the clock port through buffers alone. Final-7's taps
  were all ungated; sign-off's gate-level simulation would have failed
  such a netlist.
* cts-12's only setup miss was ``rst_n`` to the reset synchronizer's first
  stage. That path is bounded by one period with clock latency ignored,
  while its outside delay counts from the mean clock arrival, so each ps
  of insertion delay comes off it; the clusters raised the mean by 24 ps.
  Placement had left the port's input buffer and the first stage 66 um
  from the pin (57 ps on the port net at SS). Both now move beside the pin
  before the tree is built (cts-13: +21.0 ps).
* At global route cts-12's skew rose to 97.1 ps: one square bin of
  staging group 11 held flops on both sides of SRAM bank 3, and its
  cluster tree carried 96 ps of slew, so 8 registers came at 525 to
  536 ps against 497.6 for the rest. Clusters are now grown from their
  first register within 20 um, so that none spans a macro (cts-14).
* cts-14 left a cluster of west input hold flops 28.0 ps after the mean
  (28.8 ps at global route), behind six of the tree builder's delay
  buffers. A branch more than 12 ps after the mean now moves its clock
  pin past those delay buffers one at a time (18 moves, 15 delay buffers
  removed), which brought the port registers within 16.8 ps (cts-15).

Run final-9 (``make signoff`` from a clean checkout of 69a2474, which
carries cts-14's tree stage; the commit's message quotes cts-13's
estimate) repeated cts-14 exactly at global route with twelve threads
(skew 61.9 ps, port registers +28.8 ps, SRAM banks 64.3 to 73.2 ps ahead
at FF, setup +0.1 ps). Its port-register margin of 1.2 ps looked too small
to carry through routing (final-6 had lost 0.9 ps there), so final-10 was
started on cts-15's tree stage while final-9 went on. Final-9 routed
clean (0 router violations) and was stopped while it wrote the hand-off
views, to give final-10 its cores; the own clock check on its routed
database with the run's extracted parasitics read skew 57.3 ps, port
registers -16.2 to +28.6 ps at SS, and SRAM bank 4 69.2 ps ahead at FF
(no miss), so cts-14 alone would have met the check by 1.4 ps. Final-9
gave no sign-off verdict.

Run final-10
============

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
95d1855 (cts-15's tree stage), cloned beside the lock, twelve threads
pinned to twelve cores, build folder empty. Final-9 ran beside it until
its detailed routing ended. Final-10's ``make`` was stopped by mistake
nine minutes into detailed routing (a stop meant for final-9), and
``make signoff`` was started again in the same checkout at the same
commit: it kept synthesis to global route, whose results it had written,
and redid detailed routing onward. Its tree stage repeated cts-15 (4,592
hold buffers, 18 delay buffers passed, 15 removed); global route added 70
hold buffers (own clock check there: skew 61.8 ps, port registers
-15.4 to +17.9 ps at SS, setup +1.4 ps); detailed routing took 66 min
with 0 violations (29.0 GB peak); the ECO stage found nothing to fix
(setup +15.1 ps, hold +4.1 ps, no slew, load or port-buffer miss).

Sign-off: **SIGNOFF PASS**, 28 classes, the lock among them (record is
written under ``--record``, not compared): setup +15.1 ps at SS, hold
+9.6 ps at FF, +16.9 ps at SS and +17.7 ps at TT, port registers within
17.1 ps of the mean, clock pin slew 29.0 ps at TT, worst signal slew
268.4 ps at SS, IR drop 1.68% on VDD and 1.86% on VSS, 99.9 mW at TT,
57,088 placed cells and 9,495 um2 of cell area
(``excerpts/signoff_final10.txt``). Own checks: four-state simulation,
scan shift simulation (16 chains of 868 or 869 flops, ring chain 208),
threshold-voltage share (SLVT 5.4%), floorplan, and the clock check at
both corners pass: skew 69.4 ps at SS and 41.2 ps at FF, port registers
-16.0 to +17.1 ps at SS and -11.3 to +15.2 ps at FF, every SRAM at
least 67.7 ps ahead of the mean at FF, no hold cell on an SRAM input.
The view check gives **VIEWS PASS** on the run's own views (worst
2.0 ps at SS, 0.9 ps at FF), and ``make signoff`` ended with status 0.
Wall time 76 min before the stop and 137 min after it.

Against final-7: setup slack fell from +30.3 to +15.1 ps, as the mean
clock arrival at SS rose from 403.5 to 437.2 ps (the clusters add a
level below the widest gates, and the tree builder pads the other
branches to match); hold at FF rose from +5.7 to +9.6 ps; the census
counts 4,662 hold cells (1,698 on scan inputs, 538 on data inputs, 2,426
elsewhere) against 4,741, and 3,786 tree buffers against 3,569, with
33,231 logic instances, 14,102 flops and 238 gates. The routed skew read
7.6 ps more than the global-route estimate (61.8 ps), where final-6's
read 2.7 ps more. The release run was not run on final-10.

Release 1.1 (run final-11)
==========================

Commit 483bb09 keeps the RTL, constraints and flow of 95d1855 and changes
the hand-off: the reset inputs' arcs come from their bounded paths, the
view check compares them, the hand-off GDS drops the flow's layers 31/0
and 235/0, and ``make figures`` reads the figures of the integration
notes off the run. Trials on final-10's database showed the view check
failing on the old reset arcs (+385.3 ps at SS, +227.4 ps at FF) and on
the GDS with the flow's layers, and passing on the new ones
(``excerpts/views_resets_layers_final10.txt``).

Final-11 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of 483bb09 beside the lock, build folder empty, twelve threads pinned to
twelve cores, without a stop: 3 h 24 min wall, with 28.1 GB of resident
memory at the peak in its largest process (``/usr/bin/time``). For about
an hour during the tree stage and sign-off, three of its twelve cores
were shared with a CI run and a tree-stage trial, which lengthened the
wall time and changed no result. Sign-off: **SIGNOFF PASS** with 28
classes, the lock among them, and ``runs/signoff.csv`` is unchanged, so
every recorded figure equals final-10's. The own checks pass with
final-10's figures: the clock check (skew 69.4 ps at SS and 41.2 ps at
FF), the four-state and scan shift simulations, the SLVT share, the
floorplan check, the census (57,088 placed cells, 4,662 hold cells) and
the view check, which now compares both resets (525.1 ps flat and from
the SS view for ``rst_n``) and reads the GDS's 47 layers
(``excerpts/signoff_final11.txt``). The netlist, LEF and SPEF views
equal final-10's apart from the SPEF's date line, and the layout picture
drawn from final-11's database is byte-identical to final-10's.

``make figures`` on the same build folder gave the integration notes'
figures (``excerpts/figures_final11.txt``). They include the power by
group that the power recovery work starts from, and they add up to
sign-off's 99.88 mW.

The release run, ``signoff run signoff/reuss_fec.toml --release --out
build/signoff_release -j 12`` on final-11's database from the same
checkout, gave **SIGNOFF PASS** with 29 classes, the lock and the record
among them, in 23 min (``excerpts/signoff_final11.txt``). The release
notes list the views' checksums from this run.

Snapshot mend and SRAM skew (run final-12)
==========================================

Two faults of release 1.1 needed a change to the RTL, the tree and the
own clock check, and went into one layout.

The counters' hold registers (``u_counters.u_snapshot``) were reset by
``rst_n``. A ``clk`` reset that asserts just before the ring side copies
them clears them at the same edge as the acknowledge. Where a
hold-register path is shorter than the acknowledge path, the ring side
takes the zeros while the acknowledge synchronizer still takes the old 1,
so busy clears with a copy that no strobe loaded. Commit 86c44fc builds
the hold registers without a reset, so they change only at a strobe, and
puts an assertion of exactly that into ``event_counters`` (simulation
only; synthesis drops it and its flops). With the reset put back on a
copy of that commit, the assertion fails in runs ``cross_resets`` and
``ring_resets``; with the mend all 16 runs pass, and coverage and the
mutant survivors (8, 90, 105) are unchanged
(``excerpts/snapshot_hold_check.txt``). Zero-delay simulation cannot
show the torn copy itself, since that needs the two paths to differ.

The own clock check left the six SRAM clock pins out of the skew, and
the tree clocked them 90 to 130 ps ahead at FF by design. Counted,
final-11's skew was 156.0 ps at SS (registers 405.2 to 474.6 ps, bank 4
at 318.6 ps) and 88.2 ps at FF. An advance that covers the fakeram's
50 ps input hold without delay cells (45 ps at FF) is about 80 ps at SS,
which leaves no room within the 80 ps target. Commit bb34332 takes the
skew over every sink of ``clk`` and sets each SRAM branch 15 to 40 ps
ahead of the register mean at SS on the flow's estimate: tapped from a
tree node 60 to 110 ps ahead, then delay buffers ahead of a macro that
is too early, or a level up for one that is too late. The check was
seen to fail with bank 4's clock pin moved onto the clock port's net
(skew 325.7 ps at SS, 148.0 ps at FF;
``excerpts/clock_check_sram_sinks.txt``).

Final-12 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in the
main checkout at commit 358037c, with eight threads pinned. Synthesis to
global route were built first from the same content, also with eight
threads, to judge the tree: at the tree stage the skew over all 13,900
sinks read 69.4 ps at SS and 39.6 ps at FF, and at global route 71.1 and
47.7 ps with no overflow and setup +1.3 ps on the estimate. From there
``make signoff`` took 1 h 53 min (detailed routing 56 min, 0 violations;
the post-route ECO stage found nothing to fix), with 26.7 GB of resident
memory at the peak. ``make figures`` then stopped in its last step,
whose parser still looked for the clock check's old line; with the
parser fixed, that step was run again on the same build folder
(``excerpts/figures_final12.txt``). Sign-off: **SIGNOFF OPEN**, 27 classes passing and
the project's power goal open (93.985 mW against at most 89.9). Every
locked limit passes. Every own check passes (``excerpts/signoff_final12.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - final-11 (release 1.1)
     - final-12
   * - skew over every ``clk`` sink, SS / FF
     - 156.0 / 88.2 ps (not checked then)
     - 71.8 / 47.3 ps
   * - skew over the registers alone, SS / FF
     - 69.4 / 41.2 ps
     - 69.1 / 42.2 ps
   * - SRAM clocks ahead of the register mean, SS / FF
     - up to 118.6 ps / at least 67.7 ps
     - 7.9 to 43.1 ps / 6.7 to 27.5 ps
   * - hold cells on the 1,584 SRAM inputs
     - 0
     - 0
   * - port registers from the mean, SS
     - -16.0 to +17.1 ps
     - -25.2 to +18.8 ps
   * - worst setup slack, SS (sign-off)
     - +15.1 ps
     - +10.5 ps
   * - worst hold slack (sign-off)
     - +9.6 ps
     - +5.9 ps
   * - power at TT on the workload (sign-off)
     - 99.88 mW
     - 93.985 mW
   * - placed cells; tree cells; hold cells
     - 57,088; 3,786; 4,662
     - 55,841; 1,763; 5,350
   * - cell area (sign-off)
     - 9,495 um2
     - 9,301 um2

Most of the change comes with the tree stage that landed after release
1.1 for power (``power.rst``), which final-12 is the first to sign off.
Setup slack fell by 4.6 ps, where that stage's trial on final-10's
placement had gained at global route. The worst path now runs from
``u_pass1_cw1`` stage 2 to stage 3 (+10.5 ps at SS): its launching
flop's QN drives 15 loads at 159 ps of slew, and a hold cell
(``hold11241``, HB4xp67, 117 ps) stands at the endpoint's D pin, the
pattern that release 1.1's worst path showed in ``u_pass2_cw0``. The SRAMs
needed no hold cell, but the worst hold path at FF now ends on an SRAM
input: a staging register to bank 4's ``wd_in[96]`` at +5.9 ps, with
bank 4 only 6.7 ps ahead at FF. At global route the same bank was
13.6 ps ahead; the routed wire to the macro took 7 ps of it. The hold cells rose by 688, all of them serving logic
inputs rather than flops or macros (3,408 against 2,426); the cause was
not analysed.
