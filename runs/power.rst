=====================
Power recovery trials
=====================

Release 1.1 draws 99.9 mW at TT on the bench's workload, and the goal is
at most 89.9 mW with every other target held. The SRAMs' 38.0 mW (20.0
from their Liberty view, 18.0 locked) and the flops' 27.9 mW are fixed
by the RTL, so the clock tree is where the power can come from.

Where the power goes
====================

Final-10's sign-off listing of power by instance, grouped by cell kind
and by depth in the ``clk`` tree, read with a probe of its final
database (the ring clock's 36 cells left out):

.. list-table::
   :header-rows: 1

   * - Tree cells
     - Count
     - Cells
     - mW at TT
   * - tree builder's buffers
     - 2,089
     - 1,905 BUFx8, 184 BUFx12f
     - 16.06
   * - tree builder's dummy loads
     - 1,429
     - inverters and buffers of 30 sizes
     - 1.58
   * - tree builder's delay buffers
     - 81
     - BUFx8
     - 0.55
   * - the tree stage's cluster, leaf, gate-delay and SRAM buffers
     - 150
     - BUFx4 and BUFx8
     - 0.58
   * - clock gates
     - 235
     - ICGx2
     - 0.47
   * - all
     - 3,984
     -
     - 19.25

1,937 of the tree builder's buffers (14.8 mW) stand below a clock gate.
The tree builder halves a gate's region until a leaf holds 15 sinks or
fewer, so a gate of 64 registers gets a root BUFx8, eight leaf BUFx8 and
seven dummy loads, where one BUFx8 drives about 30 registers within
20 um at 40 ps of slew at TT on the estimate. The 1,705 leaf drivers
carry 8.1 registers each, and all but 25 of them are BUFx8 or BUFx12f.
The flops' clock slew is 14.1 ps at the median and 29.0 ps at worst
against the 60 ps limit. The dummy loads add 3.0 pF to the leaf nets for
about 3 ps of balance.

Every register's clock path also carries 140.8 ps of padding at SS on
average, mostly in chains of up to four delay buffers high in the tree.
The tree builder pads every other branch to match the five widest gates,
whose registers the tree stage splits into clusters and which therefore
sit three buffers deeper. On the worst setup path (``u_pass2_cw0`` stage
2 to stage 3, +15.1 ps) the clock paths part after the second buffer
below the port, and the 5% derate on the 334.5 ps and 288.3 ps of
separate clock path costs 31.1 ps, 13.6 ps of it on padding.

177 of the 238 clock gates are open for at least 90% of the workload, so
more gating in the RTL would save little.

Power in the flow
=================

Sign-off writes no switching file. Its activity file (``activity.tcl``
under the sign-off folder) sets a toggle rate for each of 197,473 pins,
from a Verilator run of the netlist on the workload.
``scripts/workload_power.tcl`` reads that file from an earlier sign-off
run, gives each tree cell the activity of the port or gate that drives
it (the tree builder names its cells anew in every run), and sums the
power by cell kind. On final-11's routed database with sign-off's TT
SPEF it gives sign-off's 81.878 mW (``make workload-power``), before the
SRAMs' locked 18.0 mW. On final-10's tree-stage database, on the
placement estimate, it reads 80.18 mW, and 82.74 mW at global route.
Given a SPEF that is not there, it stops with an error.

Trials
======

Each trial starts from final-10's placement (``3_place.odb``) and runs
the tree stage and global route of the trial's flow, on three threads
(power-1 and power-2) or eleven (power-3 and power-4).
Power comes from ``scripts/workload_power.tcl`` with final-10's activity,
and the SRAMs' locked 18.0 mW is added. The clock figures are the own
clock check's, and the slack is the SS corner's on the flow's estimate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage
     - Power (mW)
     - Tree and gates (mW)
     - Tree cells
     - Hold cells
     - Skew SS / FF (ps)
     - Mean SS / FF (ps)
     - Port registers SS (ps)
     - Setup / hold SS (ps)
   * - final-10
     - tree stage
     - 98.2
     - 19.3
     - 3,786
     - 4,592
     - not read
     - not read
     - not read
     - +15.0 / +26.0
   * - final-10
     - global route
     - 100.7
     - 19.9
     - 3,786
     - 4,662
     - 61.8 / not read
     - not read
     - -15.4 to +17.9
     - +1.4 / +18.3
   * - power-1
     - tree stage
     - 92.0
     - 13.1
     - 1,813
     - 4,237
     - 52.2 / 29.5
     - 392.5 / 222.9
     - -28.2 to +16.5
     - +55.2 / -104.4
   * - power-1
     - global route
     - 94.5
     - 13.6
     - 1,813
     - 4,429
     - 51.5 / 41.2
     - 401.3 / 227.4
     - -25.3 to +24.7
     - +22.8 / -103.9
   * - power-2
     - tree stage
     - 89.0
     - 10.2
     - 1,043
     - 4,087
     - 57.1 / 48.2
     - 383.3 / 214.8
     - -22.8 to +31.8
     - +28.4 / +15.1
   * - power-2
     - global route
     - 91.5
     - 10.6
     - 1,043
     - 4,371
     - 86.3 / 55.1
     - 389.4 / 216.7
     - -25.6 to +58.6
     - +8.8 / +15.1
   * - power-4
     - tree stage
     - 92.0
     - 13.1
     - 1,724
     - 4,224
     - 52.2 / 29.5
     - 392.5 / 222.9
     - -28.2 to +16.5
     - +55.2 / +30.1
   * - power-4
     - global route
     - 94.4
     - 13.6
     - 1,724
     - 4,422
     - 55.6 / 33.1
     - 399.9 / 226.5
     - -27.6 to +25.9
     - +21.6 / +15.0

Power-1 puts the registers of every gate into clusters of at most 24
within 20 um, as the five widest gates' registers were before, lets the
tree builder take each cluster buffer as a finished leaf
(``set_cts_config -skip_nets``), and builds the tree without dummy loads.
The tree's buffers fell from 2,345 to 1,813 and the dummy loads from
1,441 to none, the padding that matched the clustered gates went with
them (mean arrival at SS 392.5 ps against about 437), and the skew fell.
The workload power fell by 6.2 mW at both stages, so sign-off would read
about 93.7 mW, short of the 89.9 mW goal.

Power-1 also missed hold by 104 ps at ``ring_out_valid``. The tree
stage's early-gate step delays each cluster against the mean of the clk
registers, and with every gate clustered it reached the ring's counter
clusters on ``ring_clk``: nine delay buffers ahead of one of them moved
the ring registers' mean, from which the ring ports' delays count, 200 ps
past the ring's output flops. The step now leaves clusters of other
clocks alone.

The tree builder still puts two levels of buffers between each gate and
its two to four cluster buffers (696 buffers below 232 gates in power-1),
which the gate can drive itself. Trial power-2a took them out by editing
the database, and timing repair then crashed in ``repair_design``
(signal 11 in ``dbNetwork::net``) twice. Trial power-2 removed them
with ``remove_buffers``, given the cells as objects: given bracketed
names, ``get_cells`` matched none of them and ``remove_buffers`` then
removed all 9,603 buffers of the design, the clock tree included (probe
on power-1's database).

Power-2 is power-1 with the ring clusters left alone and with the 696
buffers below the gates removed, so that each gate drives its cluster
buffers itself. The late-branch step then passed 18 of the tree
builder's delay buffers and the early-gate step added 63 delay buffers
(130 in power-1). At the tree stage it reads 89.0 mW, 9.1 mW under
final-10 on the same estimate, with setup at +28.4 ps and hold at +15.1
ps at SS and +14.6 ps at FF. The gates' own power rose from 0.47 to
1.01 mW, since each now drives its cluster buffers' wire. Two port
registers (``u_input.g_hold[4]`` and ``[5]``) clock 30.1 and 31.8 ps
after the mean at SS, over the plan's 30 ps and under sign-off's
44.45 ps.

At global route power-2 reads 91.5 mW, 9.2 mW under final-10 there, but
the clock check misses. A cluster of the LLR staging group 4, whose gate
now drives its clusters across the die on one net, clocks 58.6 ps after
the mean at SS (sign-off allows 44.45 ps for a port register), and the
skew is 86.3 ps. The gates whose registers span the die need the buffers
below them.

Trial power-3 added a reach test, so that a gate drives its clusters
itself only if every one lies within 50 um of it. It still took out the
buffers below the same 232 gates, so it was stopped in the tree stage:
no gate's cluster lies further away, and distance alone does not explain
the late staging cluster. Its cause was not found. The step stands in
``runs/trials/gate_tree_bypass.tcl`` and is not in the flow.

Trial power-4 is the tree stage now in the flow: power-1 with the ring
clusters left alone, and no gate-tree step. Its tree is power-1's, with
41 early-gate delay buffers where power-1 had 130, and hold at SS is now
met.

At global route power-4 reads 94.4 mW, 6.3 mW under final-10's flow on
the same estimate, with no overflow, setup at +21.6 ps (final-10 +1.4)
and hold at +15.0 ps at SS and +11.7 ps at FF, and the clock check met
at both corners. Sign-off would read about 93.6 mW. It has not been
routed or signed off.

What the tree still takes is mostly the 745 cluster buffers (7.4 mW),
whose power is the flops' clock pins and leaf wire that any tree must
drive, and 864 tree builder's buffers (5.0 mW), most of them in the two
levels below each gate. The gate-tree trials show that those levels can
go for 3 mW more, once the gates whose registers span the die keep a
tree of their own; that is the next attempt. Not tried: RVT clock
buffers and flops (the RVT flop's clock pin takes 2.6% less internal
power than the LVT one at TT, about 0.7 mW, at a cost in setup).

Sign-off of the tree stage (run final-12)
-----------------------------------------

Run final-12 is the first sign-off of this tree stage, on a new
placement (the snapshot mend changed the netlist) and with the SRAM
clock branches set 15 to 40 ps ahead at SS (``closure.rst``, section
Snapshot mend and SRAM skew). Sign-off reads 93.985 mW, 5.9% under
release 1.1 and 4.1 mW over the goal of 89.9 mW, which stays open in
``signoff/pending``. ``make figures`` splits it by group
(``excerpts/figures_final12.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - final-11 (mW)
     - final-12 (mW)
   * - SRAM (Liberty and limits)
     - 37.96
     - 37.96
   * - flops
     - 27.92
     - 27.96
   * - clock tree buffers (cells)
     - 17.21 (2,345)
     - 12.68 (1,763)
   * - dummy loads (cells)
     - 1.58 (1,441)
     - 0 (0)
   * - other logic
     - 13.23
     - 13.30
   * - hold cells (cells)
     - 0.98 (4,662)
     - 1.09 (5,350)
   * - port buffers and clock gates
     - 1.00
     - 0.99
   * - total
     - 99.88
     - 93.99

The tree and its dummy loads give back 6.1 mW, and the rest moves by
less than 0.2 mW. Worst setup slack is +10.5 ps at SS, under release
1.1's +15.1 ps, on a path whose endpoint carries a hold cell at its D
pin. No further power step was tried after this run.

Runs final-13 and final-14, which carry the snapshot crossing's mend and
the tree stage's stranded-buffer step, read 93.829 and 93.726 mW with
the same split within 0.2 mW a group: final-14's tree has 1,749 cells at
12.63 mW, and its 5,048 hold cells take 0.99 mW
(``excerpts/figures_final14.txt``).
