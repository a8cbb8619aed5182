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

Each figure names the run that gave it. Run final-7 gives the
hand-off database and views: ``make signoff`` from a clean checkout of
commit 8b84881 (tag v1.0) on twelve threads, from synthesis through the
post-route ECO (two flops swapped from LVT to RVT), GDS, the views, the
sign-off run and the own checks. It repeated runs final-6 and final-4e
stage for stage (the same hold buffers, ECO swaps, cell counts and
sign-off figures), so figures read on final-4e's database below hold for
final-7's. Sign-off's verdict on final-7 is SIGNOFF PASS at SS, TT and FF
in both modes; the block's netlist is equal to the RTL, its 24 gate-level
runs pass, and its IR drop is 1.71% on VDD and 1.98% on VSS with 99.3 mW
at TT on the workload. The misses of the project's own checks that still
stand are listed at the end and in ``signoff/pending``. The outline,
pins, chains and power pins below were read from final-1, and the flow
has placed them the same way since; the clock, port and power figures
are final-4e's, the view figures final-7's.

Outline and pins
================

The block is a rectangle of 226.800 by 152.010 um with its origin at the
lower left corner. This outline was frozen with the RTL. The core is
inset by 1.080 um on every side, which leaves 224.640 by 149.850 um.
Pin positions below are read from the placed database of final-1. Pins
are fixed from placement on, so the routed database has them at the
same places.

All signal pins sit on the die edge and reach 0.5 um into the block.
M4 and M5 pins are 24 nm wide, M6 and M7 pins 32 nm.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Position (final-1)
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
at the pin. With the BUFx2 driver that the constraints put on
the pin it is 403.5 ps at SS and 227.4 ps at FF (sign-off run of
final-4e). With an ideal edge at the pin, which is how the Liberty views
count, it is 343.9 ps at SS and 205.3 ps at FF (``make check-views`` on
final-4e's views). For ``ring_clk`` the same figures are 160.8 and
89.0 ps with the driver, and 121.4 and 73.5 ps with an ideal edge. A slow edge at
the clock pin therefore delays every register, so the top should drive
``clk`` with a strong buffer close to the pin.

As an example, at SS with an ideal edge the DSP's data must reach
``west_llr`` no later than 320 ps after the mean register arrival, that
is 664 ps after the edge at the ``clk`` pin. In the same terms
``east_data`` is valid 440 ps before the next mean arrival, and the
channel and the KP4 decoder get those 440 ps.

All inputs are constrained with a BUFx2_ASAP7_75t_R driver and all
outputs with a 10 fF load. The uncertainty is 27 ps for setup and 8 ps
for hold, and cells and nets take 5% early and late derates. The margin
columns give the worst slack left inside each budget in ``func``, from
flat timing of final-4e's final database and SPEF at each corner, with
the block's constraints, without drivers and with ports counted from the
mean arrival (an OpenROAD session of its own that reads each port's
worst slack; it is not one of the project's scripts).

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
     - 123 / 39 ps
     - 344 / 13 ps
   * - ``east_data``, ``east_flag``, ``east_valid``
     - clk
     - output 440 / 0 ps
     - output 4 / 0 ns
     - 93 / 85 ps
     - 249 / 40 ps
   * - ``scan_in``
     - clk
     - input 320 / 0 ps
     - input 4 / 0 ns
     - 221 / 54 ps
     - 386 / 6 ps
   * - ``scan_out``
     - clk
     - output 440 / 0 ps
     - output 4 / 0 ns
     - 200 / 99 ps
     - 310 / 47 ps
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_scan_in``
     - ring_clk
     - input 4 / 0 ns
     - input 4 / 0 ns
     - 5,635 / 55 ps
     - 5,804 / 18 ps
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_scan_out``
     - ring_clk
     - output 4 / 0 ns
     - output 4 / 0 ns
     - 5,799 / 90 ps
     - 5,884 / 43 ps
   * - ``rst_n``
     - none
     - at most 889 ps to its synchronizer, input delay of 320 ps
       included, no hold check
     - at most 10 ns
     -
     -
   * - ``ring_rst_n``
     - none
     - at most 10 ns to its synchronizer, input delay of 4 ns
       included, no hold check
     - at most 10 ns
     -
     -
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
     -
     -

The hold margins at FF are small (16 to 48 ps). The earliest data from
the DSP and from the ring neighbour must therefore change no earlier
than the block's mean register arrival, as the minimum delay of 0
states.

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
or frequency relation between them. A ``THRESHOLD`` write reaches the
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
     - Length (final-1, final-4e)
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
the QN output of a scan flop, which also drives functional logic. In
final-4e every output pin, each ``scan_out`` and ``ring_scan_out``
included, hangs on a net that holds only its own driver, so a load on a
scan output slows no functional logic. No chain
ends on the first stage of a synchronizer, which is always followed by
its own second stage, and the ring chain ends on a register of the
counter snapshot. Chain lengths were read from the final database of
final-1 and are the same in final-4e (scan shift simulation).
The kit's scan flop (SDFH) has only an inverted output, so each flop
inverts. A chain of odd length returns its input inverted, so chain 2
shows a pattern inverted after 869 shifts and chain 0 shows it as sent
after 868. The SRAMs and clock gates are in no chain.

Power
=====

The supply pins are the M9 straps of the block's mesh, 1.6 um wide at a
pitch of 21.6 um for each net and running the full height. In final-1,
whose grid the later runs keep, VDD has 10 straps, whose left edges run from x = 9.28 um to
x = 203.68 um, and VSS has 11, from x = 5.68 um to x = 221.68 um. The M8 straps below them run the full width and are pins
as well (7 per net, VDD from y = 4.7 um and VSS from y = 2.5 um). The top
connects to the M9 straps.

On the bench's workload at TT the block draws 99.3 mW, which is 142 mA
on each rail at 0.7 V. Of that, 37.9 mW is in the six SRAMs (sign-off
run of final-4e). Each SRAM was taken at 6.3 mW (3.3 mW from its Liberty view plus 3 mW), against
the specification's 3 mW, so the SRAM share of power and IR drop is an
estimate.

Static IR drop inside the block, fed at every M9 pin shape with ideal
supplies, is 1.71% on VDD (12.0 mV) and 1.98% on VSS (13.9 mV) at
0.7 V (sign-off run of final-4e). The top's own drop to the block's M9
pins adds to it, so the top has about 1% of each rail left for its share
of the chip's IR budget.

Views
=====

``make handoff`` writes the views from the final database, and the set
now in use comes from final-4e.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners and modes
     - Leaves out
   * - ``reuss_fec.gds``
     - layout, merged with the kit's cell layouts
     - none
     - the SRAM layouts (the kit's fakeram macros have none)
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
       input checks (scalar); the reset ports' bounds (the writer's
       arcs, not compared); any ``scan_en`` arc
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
* the GDS has not exactly one top cell of the abstract's name, or its
  bounding box differs from the abstract's outline;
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
``shift``. The reset ports are not compared because their bounds
ignore clock latency, which a Liberty arc cannot express, and
``scan_en`` is held constant.

The check ends with VIEWS PASS or VIEWS FAIL. On run final-7's own views
it passes, with the largest difference 2.0 ps at SS (``east_data[140]``)
and 0.9 ps at FF (``east_data[229]``; ``runs/excerpts/signoff_final7.txt``);
those are the views whose checksums the release notes list. Run final-6
had written its views before the last correction below and failed by up
to 14.4 ps (``scan_out[10]`` at FF).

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
The ``rst_n`` and ``ring_rst_n`` arcs are the writer's own and read
360 ps more setup slack than the flat bound at SS: the top constrains
these asynchronous resets to their synchronizers from the netlist, not
from the Liberty views.

The check was seen to fail on bad inputs. With ``west_llr[0]`` moved to
the east edge in the abstract, it reported the pin against the
database and against the plan. With the SS Liberty given as the FF one,
it reported the operating point (0.63 V and 100 C against the kit's
0.77 V and 0 C) and FF differences of up to -291.5 ps of setup and
+318.4 ps of hold at ``east_valid``. With each early view replaced by
its late view, it reported hold at every output group and nothing
else, up to +179.0 ps at ``east_valid`` at SS
(``runs/excerpts/views_trial_final4e.txt``).

Open items
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (final-7)
     - What it means for the top
   * - Own clock check
     - skew 84.0 ps at SS against the 80 ps target (76.5 ps at FF); 8
       west port registers up to 35.3 ps from the mean at SS against the
       plan's 30 ps (sign-off's 44.45 ps passes); SRAM bank 4's clock
       36.5 ps ahead of the mean at FF against the plan's 45 ps
       (sign-off's hold passes, no hold cell on an SRAM input)
     - the west input margins above already count these registers; the
       SRAM figure is internal to the block
   * - GDS layer 31/0
     - final-1: the bounding box matches the abstract, and layer 31/0
       lies inside the core (x = 49.516 to 177.266 um); not read again
       on later GDS
     - the flow's placement blockages around the macro rows stand in
       the GDS on layer 31/0, which is no layer of the kit; strip that
       layer before merging
   * - SRAM power and timing
     - 6.3 mW a macro in power and IR drop; typical-only timing
     - internal figures through the SRAMs are estimates
   * - Reset arcs in the Liberty views
     - ``rst_n`` and ``ring_rst_n`` arcs are the writer's own, 360 ps
       optimistic at SS, not compared
     - time the resets to their synchronizers from the netlist
