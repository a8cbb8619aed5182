===============================
Reuss-FEC integration notes
===============================

Reuss-FEC is the inner decoder of one 200G host SerDes lane, and the
switch carries one instance per lane. Each instance abuts its lane DSP
on the west edge and sends to the KP4 decoder, which sits across a
routing channel on the east edge. Data moves on ``clk`` at 1.125 GHz.
Configuration and counters move on an 8-bit register ring that runs
from instance to instance on ``ring_clk``. The ports and their behaviour
in every cycle are given in the Reuss-FEC interface specification. These
notes cover what the top-level team needs beyond that to place, connect
and time the block.

Every figure that the top uses below comes from run final-14:
``make signoff SIGNOFF_FLAGS=--record`` of commit 28a21ae on eight
threads, from the tree stage through the post-route ECO stage, GDS, the
views, the sign-off run and the project's own checks, on the placement
of run final-13 (same content), followed by ``make figures`` on the
same build folder, which reads the final database, the run's sign-off
outputs and its checks (``runs/excerpts/figures_final14.txt``).
Sign-off's verdict on final-14 is SIGNOFF OPEN: every check passes at
SS, TT and FF in both modes, and only the project's own power goal is
open. The block's netlist is equal to the RTL and its 24 gate-level runs
pass. Every own check passes except the clock check's port-register
target of the plan at SS, which two registers miss by 0.1 and 1.9 ps
(sign-off's port-register limit passes).
Release 1.1 (run final-11, commit 483bb09) has its figures in its own
copy of these notes. The history of the views, at the end, names the runs of
its own trials.

Outline and pins
================

The block is a rectangle of 226.800 by 152.010 um with its origin at the
lower left corner. This outline was frozen with the RTL. The core is
inset by 1.080 um on every side, which leaves 224.640 by 149.850 um.
Pin positions below are the centres of the pin shapes in final-14's
final database.

All signal pins sit on the die edge and reach 0.5 um into the block.
M4 and M5 pins are 24 nm wide, M6 and M7 pins 32 nm.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Position
   * - ``west_llr[0]`` to ``west_llr[383]`` (codeword 0)
     - west
     - M4, M6 in turn
     - y = 150.924 down to 77.072 um, bit 0 at the top
   * - ``west_valid``, ``west_hold``
     - west
     - M4, M6
     - y = 76.236 and 75.728 um
   * - ``west_llr[384]`` to ``west_llr[767]`` (codeword 1)
     - west
     - M4, M6 in turn
     - y = 74.892 down to 1.104 um, bit 384 at the top
   * - ``east_data`` and ``east_flag`` of symbols 0 to 11
     - east
     - M4, M6 in turn
     - y = 150.732 down to 77.264 um
   * - ``east_valid``
     - east
     - M4
     - y = 75.996 um
   * - ``east_data`` and ``east_flag`` of symbols 12 to 23
     - east
     - M4, M6 in turn
     - y = 74.748 down to 1.296 um
   * - ``clk``, ``rst_n``, ``scan_en``
     - north
     - M7, M5, M5
     - x = 113.424, 112.380 and 111.420 um
   * - ``scan_in[i]``, ``scan_out[i]``
     - north
     - M5, M7
     - one pair above each sixteenth of the width, ``scan_in[0]`` at
       x = 6.588 um and ``scan_out[15]`` at x = 220.240 um
   * - ``ring_clk``, ``ring_rst_n``, ``ring_scan_in``,
       ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``ring_scan_out``
     - north
     - M7, M5 in turn
     - x = 166.928 to 173.244 um, in that order

Each codeword's 384 west pins are spread evenly over its half of the
edge and snapped to the nearest track of their layer. That gives about
0.19 um between neighbours, or 0.38 um on each layer. The DSP's output
pins must line up with them, because the two blocks abut with no
channel. For example ``west_llr[0]`` is on M4 at y = 150.924 um,
``west_llr[1]`` the next pin down on M6, and ``west_llr[2]`` the next on
M4 again. On the east edge each symbol's ten data bits are followed by
its flag, so symbol 0 runs ``east_data[0]`` to ``east_data[9]``, then
``east_flag[0]``, from the top down.

Signals route on M1 to M7 inside the block, and the abstract obstructs
those layers over the whole outline. M8 and M9 carry only the supply
straps, which are the block's supply pins. The top must route nothing
over the block below M8.

Clocks and port budgets
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode ``func``
     - Scan shift mode ``shift``
     - Relation
   * - ``clk``
     - 889 ps (1.125 GHz) at SS, 0.63 V, 100 C; hold also at FF
     - 10 ns
     -
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

Every budget counts from the mean clock arrival at the block's own
registers, not from the clock pin, and that arrival depends on the edge
at the pin. The table gives final-14's figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, BUFx2 driver
     - SS, ideal edge
     - FF, BUFx2 driver
     - FF, ideal edge
   * - ``clk``
     - 376.0 ps
     - 326.0 ps
     - 212.9 ps
     - 195.7 ps
   * - ``ring_clk``
     - 189.3 ps
     - 150.1 ps
     - 105.5 ps
     - 89.9 ps

The driver's figures are read with the block's constraints as sign-off
reads them, and the ideal edge's are the view check's flat timing, which
is how the Liberty views count. A slow edge at the clock pin delays every
register, so the top should drive ``clk`` with a strong buffer close to
the pin. The tree's insertion delay is 61 ps shorter at SS than in
release 1.1 (437.2 ps with the driver), because the registers of every
clock gate hang on cluster buffers of their own and the tree has no
dummy loads.

As an example, at SS with an ideal edge the DSP's data must reach
``west_llr`` no later than 320 ps after the mean register arrival, that
is 715 ps after the edge at the ``clk`` pin. In the same terms
``east_data`` is valid 440 ps before the next mean arrival, and the
channel and the KP4 decoder get those 440 ps.

All inputs are constrained with a BUFx2_ASAP7_75t_R driver and all
outputs with a 10 fF load. The uncertainty is 27 ps for setup and 8 ps
for hold, and cells and nets take 5% early and late derates. The margin
columns give the worst slack left inside each budget in ``func``, from
flat timing of final-14's final database and SPEF at each corner with
the block's constraints as sign-off reads them, drivers included and
port delays counted from the mean arrival (``make figures``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` delay, max / min
     - ``shift`` delay, max / min
     - Margin in ``func`` at SS, setup / hold
     - Margin in ``func`` at FF, setup / hold
   * - ``west_llr``, ``west_valid``, ``west_hold``
     - clk
     - input 320 / 0 ps
     - input 4 / 0 ns
     - 194 / 52 ps
     - 361 / 18 ps
   * - ``east_data``, ``east_flag``, ``east_valid``
     - clk
     - output 440 / 0 ps
     - output 4 / 0 ns
     - 181 / 86 ps
     - 299 / 40 ps
   * - ``scan_in``
     - clk
     - input 320 / 0 ps
     - input 4 / 0 ns
     - 209 / 45 ps
     - 384 / 15 ps
   * - ``scan_out``
     - clk
     - output 440 / 0 ps
     - output 4 / 0 ns
     - 160 / 94 ps
     - 291 / 43 ps
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_scan_in``
     - ring_clk
     - input 4 / 0 ns
     - input 4 / 0 ns
     - 5,534 / 45 ps
     - 5,764 / 15 ps
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_scan_out``
     - ring_clk
     - output 4 / 0 ns
     - output 4 / 0 ns
     - 5,815 / 109 ps
     - 5,893 / 53 ps
   * - ``rst_n``
     - none
     - at most 889 ps to its synchronizer, input delay of 320 ps
       included, no hold check
     - at most 10 ns
     - 94 ps / none
     - 305 ps / none
   * - ``ring_rst_n``
     - none
     - at most 10 ns to its synchronizer, input delay of 4 ns
       included, no hold check
     - at most 10 ns
     - 5,737 ps / none
     - 5,857 ps / none
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
     -
     -

The hold margins at FF are small (15 to 53 ps). The earliest data from
the DSP and from the ring neighbour must therefore change no earlier
than the block's mean register arrival, as the minimum delay of 0
states.

The ``rst_n`` bound ignores clock latency, while its input delay counts
from the mean register arrival like every other input, so the 376 ps of
insertion delay at SS come out of the reset's 889 ps and leave 94 ps.
In the top's own terms the reset must reach the pin within 845 ps of
the clock edge at the ``clk`` pin at SS, the Liberty arc below.

``scan_en`` is static in each mode. It must settle at every scan flop
and clock gate within one 10 ns shift period of a change, and the flow
bounded the block's own ``scan_en`` tree to that.

Resets
======

Both reset pins are asynchronous and active low, and each passes
through a two-flop synchronizer in its own domain. Both clocks must run
during either reset. The interface specification, section Resets,
gives the full lists of what each reset clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the beats in flight, framing, the hold copies, the buffer
       pointers, the syndrome unit, the counters and the east port
     - the ring and its port, the SRAM contents
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node, ``THRESHOLD`` (to 2), a pending snapshot and the
       ring port
     - the whole ``clk`` domain

If ``rst_n`` rises between ``clk`` edges e-1 and e, the internal reset
is released at edge e+1. The cycle from e+1 to e+2 is always enabled,
whatever ``west_hold`` does, and a beat presented in it is taken at
edge e+2. Nothing on the west port is taken while the internal reset is
asserted, and every beat not yet shown when it asserts is lost.

After a ``clk`` reset the block is unaligned. The DSP must send at least
one enabled cycle with ``west_valid`` low after the reset ends and
before the first beat of a frame, or the beats sent earlier are decoded
but get no outer feedback. A ring node leaving reset likewise waits for
a low cycle of ``ring_in_valid`` before it accepts a packet.

Hold and latency
================

``west_hold`` is sampled at every rising edge of ``clk``, and a 1 holds
the whole pipeline in the next cycle. The DSP fills its 226.7 Gb/s lane
into the block's 288 Gb/s with ``west_hold``, about 23 held cycles in
108. It must not use ``west_valid`` for this, because ``west_valid`` low
inside a frame aborts the frame.

The latency is fixed at 85 enabled cycles under any hold pattern. A
beat taken at the end of enabled cycle t is shown on the east port in
enabled cycle t + 85. If ten held cycles fall in between, it appears 95
``clk`` cycles later. In a held cycle the east port shows, with
``east_valid`` low, the beat that the next enabled cycle shows with
``east_valid`` high, and ``east_data`` and ``east_flag`` are zero
whenever they hold no beat.

Register ring and crossings
===========================

The ring is a daisy chain on ``ring_clk``, 100 MHz and asynchronous to
``clk``. The top connects ``ring_out_data`` and ``ring_out_valid`` of one
instance to ``ring_in_data`` and ``ring_in_valid`` of the next, and each
instance adds one ``ring_clk`` cycle. The ring outputs are registered.
Packets of four bytes, the hop count and the registers are given in the
interface specification, section Register ring.

Every crossing between ``ring_clk`` and ``clk`` lies inside the block.
Requests and acknowledges pass two-flop synchronizers, and the data
they qualify is held until it has been acknowledged. The block's
constraints bound each crossing path by 889 ps in ``func`` and time the
two clocks against each other nowhere else, so the top needs no phase
relation between them. In ``func``, ``clk`` must run at least five times
as fast as ``ring_clk``. A ``THRESHOLD`` write reaches the
``clk`` domain within 16 ``ring_clk`` cycles, and a snapshot completes
within 8 ``ring_clk`` cycles unless ``rst_n`` is low.

Scan
====

The block has full scan with 17 chains, all on the north edge. Both
clocks run at 10 ns in shift, ``scan_en`` is 1, and every clock gate is
open.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length
   * - 0 to 15
     - ``scan_in[i]`` to ``scan_out[i]``
     - clk
     - 869 flops in chains 2, 5, 7, 10, 13 and 15, 868 in the others
   * - ring chain
     - ``ring_scan_in`` to ``ring_scan_out``
     - ring_clk
     - 208 flops

The clk flops are cut into sixteen strips of equal count by x, one chain
a strip under its pins. Once the clock tree is built, each chain is
stitched again in the order of its clock leaves, so that most scan links
join two flops on the same leaf and need no hold delay. The leaves in
the west half of a strip are taken from north to south and those in the
east half from south to north, so a chain starts and ends near the north
edge. Each chain starts at its ``scan_in`` pin, through hold delay cells
or a buffer, at the SI pin of a scan flop of its own domain, and ends at
the QN output of a scan flop, which also drives functional logic. The
flow puts a buffer at every output pin, each ``scan_out`` and
``ring_scan_out`` included, so a load on a scan output slows no
functional logic. No chain
ends on the first stage of a synchronizer, which is always followed by
its own second stage, and the ring chain ends on a register of the
counter snapshot. The chain lengths are those of final-14's scan shift
simulation on its final database.
The kit's scan flop (SDFH) has only an inverted output, so each flop
inverts. A chain of odd length returns its input inverted, so chain 2
shows a pattern inverted after 869 shifts and chain 0 shows it as sent
after 868. The SRAMs and clock gates are in no chain.

Power
=====

The supply pins are the M9 straps of the block's mesh, 1.6 um wide at a
pitch of 21.6 um for each net and running the full height. VDD has 10
straps, whose left edges run from x = 9.28 um to x = 203.68 um, and VSS
has 11, from x = 5.68 um to x = 221.68 um. The M8 straps below them run
the full width and are pins as well (7 per net, VDD from y = 4.7 um and
VSS from y = 2.5 um). The top connects to the M9 straps.

On the bench's workload at TT the block draws 93.7 mW, which is
133.9 mA on each rail at 0.7 V. The table splits it by the cell
census's groups (sign-off's power of each instance).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - SRAM, from its Liberty view
     - 6
     - 20.00
   * - SRAM, added by the limits (3 mW a macro)
     -
     - 18.00
   * - Flops
     - 14,102
     - 28.00
   * - Clock tree buffers
     - 1,749
     - 12.63
   * - Other logic
     - 33,245
     - 13.12
   * - Hold cells
     - 5,048
     - 0.99
   * - Port buffers
     - 1,069
     - 0.52
   * - Clock gates
     - 238
     - 0.47
   * - Total
     -
     - 93.73

Each SRAM is taken at 6.3 mW against the specification's 3 mW, so the
SRAM share of power and IR drop is an estimate.

Static IR drop inside the block, fed at every M9 pin shape with ideal
supplies, is 1.56% on VDD (10.9 mV) and 1.65% on VSS (11.5 mV) at
0.7 V. The top's own drop to the block's M9 pins adds to it, so the top
has about 1% of each rail left for its share of the chip's IR budget.

Views
=====

``make handoff`` writes the views from the final database. The set of
release 1.1 comes from final-11, and the release notes list their
checksums.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners and modes
     - Leaves out
   * - ``reuss_fec.gds``
     - layout, merged with the kit's cell layouts, on the kit's layers
       only (listed below)
     - none
     - the SRAM layouts (the kit's fakeram macros have none); the flow's
       placement blockages
   * - ``reuss_fec.lef``
     - abstract with signal and supply pins, M1 to M7 obstructed
     - none
     - antenna data (the kit has no antenna rules)
   * - ``reuss_fec.v``
     - netlist with the SRAMs as ``fakeram7_64x256`` instances
     - none
     - fill, tap and decap cells
   * - ``reuss_fec_ss.spef``, ``reuss_fec_ff.spef``
     - extracted parasitics
     - the kit has one set of RC rules, so both files are the same
     -
   * - ``reuss_fec_ss.lib``, ``reuss_fec_ff.lib``
     - late timing model of the ports, one corner per file, written in a
       session with that corner alone; input setup and hold and the
       output arcs are taken from the block's paths with its 5% derate
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), ``func``; for
       ``read_liberty -max``
     - driving cells; the clock uncertainty; the slew dependence of the
       input checks (scalar); hold arcs on the reset ports; any
       ``scan_en`` arc
   * - ``reuss_fec_ss_early.lib``, ``reuss_fec_ff_early.lib``
     - early timing model: the same cell, with the output arcs from the
       earliest paths
     - as above; for ``read_liberty -min``
     - as above
   * - ``reuss_fec_func.sdc``, ``reuss_fec_shift.sdc``
     - the block's constraints, with port delays on a register clock
       pin near the mean arrival
     - ``func`` and ``shift``
     - usable only in flat timing with the netlist

A top reads each corner's pair as ``read_liberty -max reuss_fec_ss.lib``
and ``read_liberty -min reuss_fec_ss_early.lib``. The arcs already hold
the block's own 5% derate, so the top sets the block's arcs underated:
``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0``, and the
same for ``-cell_check``, on ``[get_lib_cells */reuss_fec]``. The clock
uncertainty is not in the arcs, and the top applies its own. The output
tables are indexed by the whole capacitance of the output net, the
pin's own (the block's wire to it) included, as Liberty counts it.

The reset ports ``rst_n`` and ``ring_rst_n`` carry a setup arc only. Its
value is the latest data delay to the synchronizer's first stage plus
that flop's setup, with no clock delay taken off, because the block's
bound ignores clock latency. A top that times the arc against the
clock period therefore applies the block's bound: at SS ``rst_n`` reads
44.0 ps, so the reset must arrive within 845 ps of the edge at the
``clk`` pin. The block's internal insertion delay gives no credit here.

The GDS holds the flow's layout with two changes, made by
``scripts/handoff_gds.py``. The flow's die outline moves from layer
235/0 to the kit's BOUNDARY layer (100/0) in the top cell, and the
placement blockages on layer 31/0, which only steered the placer, are
dropped. Neither layer is in the kit's layer map. The GDS that sign-off
reads is the database's own. The hand-off GDS has shapes on exactly
these layers, named as in the kit's layer map:

.. list-table::
   :header-rows: 1

   * - Layers
     - Names
   * - 1/0, 1/251, 2/0, 3/251
     - well drawing and pin, fin drawing, P_SUB pin
   * - 7/0, 10/0, 11/0, 12/0, 13/0
     - Gate, GCut, Active, Nselect and Pselect drawing
   * - 16/0, 17/0, 18/0
     - LIG, LISD and V0 drawing
   * - 19/0, 19/251, 20/0, 20/251
     - M1 and M2 drawing and pin
   * - 21/0, 25/0, 35/0, 45/0, 55/0, 65/0, 75/0, 85/0
     - V1 to V8 drawing
   * - 30/0
     - M3 drawing
   * - 40/0, 50/0, 60/0, 70/0, 80/0, 90/0 with datatypes 2 and 251
     - M4 to M9 drawing, label and pin
   * - 88/0, 97/0, 98/0, 100/0
     - SDT, SLVT, LVT and BOUNDARY drawing

The SRAM has a typical-only timing view, which the block's constraints
derate by 10% on both sides. No path from a port to a port register
passes an SRAM, so the port arcs do not rest on that view, but every
internal path through an SRAM is an estimate. The shift mode has no
Liberty view of its own, and the functional one serves the scan ports
there. The Liberty views list ``VDD`` and ``VSS`` as plain input pins
with no arcs.

Check of the views
==================

``make check-views`` reads the views where they stand and fails with a
FAIL line on any of these:

* the abstract's SIZE differs from the die of the final database, a
  pin differs from the database or lies off its side, layer or half of
  the edge in the pin plan above, M1 to M7 are not obstructed over the
  outline, or M8 or M9 are;
* the GDS has not exactly one top cell of the abstract's name, its
  bounding box differs from the abstract's outline, or its layers
  differ from the list above (a layer more or a layer missing);
* a Liberty view's operating point differs from the kit's libraries of
  its corner;
* at SS or FF, the slack of any port from the Liberty view differs from
  its slack in flat timing by more than **5 ps**.

The timing comparison runs one session per corner, mode and side. The
flat side reads the netlist with the final parasitics and the kit's
libraries of that corner. The other side reads the abstract and the
late and early Liberty views (``-max`` and ``-min``) under a top that
holds the block as its only cell, with the block's arcs underated as
above. Both read the block's own constraints, without driving cells and
with every port delay counted from the clock pin, so that the two
sessions see the same environment. Setup and hold, rising and falling,
are compared at every port in ``func`` and at the scan ports in
``shift``, ``rst_n`` and ``ring_rst_n`` included, whose hold must be
absent on both sides. ``scan_en`` is held constant and is not compared.

The check ends with VIEWS PASS or VIEWS FAIL. On run final-14's own views
it passes, with the largest difference 1.9 ps at SS (``east_data[131]``)
and 0.8 ps at FF (``east_data[88]``), and both resets equal to flat
timing within 0.1 ps (``runs/excerpts/figures_final14.txt``). On release 1.1's views
(final-11) it passed with 2.0 ps and 0.9 ps.

How the views came to agree
---------------------------

The views that ``write_timing_model`` gives alone missed flat timing in
72 port groups on final-4e (up to 36.3 ps optimistic on the inputs and
137.6 ps on hold at the outputs). Trials on final-4e's database found
four causes, and the view writer now handles each
(``runs/excerpts/views_trial_final4e.txt``):

* The writer leaves the derate out of its setup and hold arcs, and a
  top-level derate cannot put it back, because it does not apply to
  check arcs. Each input's setup and hold are now taken from the
  block's paths with the derate: the latest data delay plus the flop's
  setup less the earliest clock delay, and the latest clock delay plus
  the flop's hold less the earliest data delay, the worst over the
  port's registers.
* The writer gives each output one clock-to-output arc, from the
  latest path, which a top would also use for hold (``east_valid``'s
  latest path starts at a hold copy, its earliest at the valid flop).
  The early view now carries the earliest paths' arcs.
* The writer's late arcs read up to 20 ps less than the latest paths
  (``east_valid`` at SS), and the check had derated the block's arcs a
  second time. The late arcs are now taken from the latest paths, and
  the block's arcs are read underated.
* The writer indexes an output's tables by the whole capacitance of the
  net and gives the pin the capacitance of the block's own wire to it
  (5.6 fF on ``east_data[232]``). The port is loaded with the rest when
  the tables are measured, so a top with 10 fF on the pin reads the
  arcs at 15.6 fF, as flat timing does. The tables also carry twice the
  writer's loads.

The flat timing of some outputs does not change smoothly with the
load: in a probe of final-4e, ``scan_out[10]`` at SS read the same
arrival, 529.8 ps, for every external load from 2 to 11.5 fF, and
13.4 ps less at 16.3 fF, which looks like the delay calculator's
handling of the port buffer and its wire rather than the layout.
Between the tables' loads a
Liberty view can only follow this linearly, so a top whose load on an
output differs from the block's 10 fF budget may see a few picoseconds
more difference than the check, which reads the budget's load only.
Release 1.0's ``rst_n`` and ``ring_rst_n`` arcs were the writer's own.
The writer took the clock's insertion delay off them as for a clocked
input, which the resets' bound does not allow, so on final-10's views
``rst_n`` read 910.3 ps of setup slack at SS against 525.1 ps flat. The
view writer now takes the reset arcs from their bounded paths, and the
check compares them. On final-10's database the rewritten views read
525.1 ps, and the check fails on the old ones with 385.3 ps at SS and
227.4 ps at FF (``runs/excerpts/views_resets_layers_final10.txt``).

The check was seen to fail on bad inputs. With ``west_llr[0]`` moved to
the east edge in the abstract, it reported the pin against the
database and against the plan. With the SS Liberty given as the FF one,
it reported the operating point (0.63 V and 100 C against the kit's
0.77 V and 0 C) and FF differences of up to -291.5 ps of setup and
+318.4 ps of hold at ``east_valid``. With each early view replaced by
its late view, it reported hold at every output group and nothing
else, up to +179.0 ps at ``east_valid`` at SS
(``runs/excerpts/views_trial_final4e.txt``). Given final-10's
hand-off GDS, which still held the flow's layers 31/0 and 235/0, the
layer check reported both and nothing else
(``runs/excerpts/views_resets_layers_final10.txt``).

Open items
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (final-14)
     - What it means for the top
   * - SRAM power and timing
     - 6.3 mW a macro in power and IR drop; typical-only timing
     - internal figures through the SRAMs are estimates
   * - ``rst_n`` budget
     - 94 ps of the 889 ps bound left at SS with the driver, since the
       input delay counts from the mean register arrival
     - the reset must reach the pin within 845 ps of the ``clk`` edge
       at the pin at SS
