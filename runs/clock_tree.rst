=============================================
Clock tree, repair after it, and global route
=============================================

cts-1 (stock tree) was first read as 250 ps of skew. That figure came
from ``report_clock_latency`` with both corners loaded, which set the FF
minimum against the SS maximum. Timed one corner at a time, the stock
tree has 107 ps of skew at SS and 63 ps at FF (``excerpts/arrivals_stock_tree.txt``).
The gated and free flops sat level (mean 418.9 against 422.5 ps at SS),
so the gate groups were not the main cause. Two things were:

* The tree builder hung the six SRAM clock pins on the register tree, so
  they arrived only -3 to +10 ps ahead of the registers at FF, against
  the 50 ps hold that the macro asks on every input. Hold repair then put
  a delay cell on nearly every one of the 1,584 SRAM inputs.
* Whole gate groups on short branches came in up to 60 ps early, for
  example write-staging group 5 of the LLR buffer.

The own check ``scripts/clock_skew.tcl`` fails on the stock tree with six
misses, one for each SRAM (``excerpts/clock_check_stock_tree_fast_failing.txt``).

cts-2: SRAM branch and gate balance
===================================

``flow/cts_prepare.tcl`` takes the SRAM clock pins off the clock net
while the tree is built. ``flow/cts.tcl`` then gives each SRAM its own
buffer, fed from the nearest tree node 90 to 130 ps ahead at FF; a macro
that still comes out under 55 ps ahead moves its buffer one level up. It
also puts 43 buffers in front of the clock pins of the early gates, then
sources the SDC again with ``clock_tree_built`` set and runs repair and
detailed placement.

.. list-table::
   :header-rows: 1

   * - State
     - Skew SS / FF (ps)
     - Port registers from mean (ps)
     - SRAM advance at FF (ps)
   * - stock tree (cts-1)
     - 107 / 63
     - SS -35 to +31
     - -3 to 10
   * - SRAM pins off the tree
     - 83 / 67
     - SS -22 to +10
     - not connected
   * - after the tree and repair (cts-2)
     - 60.5 / 55.8
     - SS -12 to +10, FF -8 to +5
     - 49 to 67
   * - at global route (grt-1)
     - 74.8 / 65.3
     - SS -11 to +9, FF -7 to +8
     - 46 to 78

Hold repair put no delay cell on any SRAM input. After repair setup is
+15.3 ps at SS and hold +9.9 ps at FF.

grt-1: global route
===================

The first global route kept the tree builder's non-default rules (double
spacing) on the clock nets of the gate groups, and overflowed in 490 grid
cells, with about 200 tracks asked where 13 to 21 were free::

   violation type: Horizontal congestion
     srcs: net:clknet_0_u_pass2_cw0.g_reliability.u_magnitude2.g_group\[1\].gated_clk
     comment: capacity:16 usage:200 overflow:184

It was stopped after nine overflow iterations.
``flow/global_route_prepare.tcl`` takes the rules off those 500 nets, and
the next run converged with no overflow on any layer and 666,673 um of
wire (``excerpts/global_route_congestion.txt``). At global route::

   u_clk_reset_sync.stage1$_DFF_P_/D   860.54  853.34    7.20 (MET)
   u_llr_buffer.u_staged.g_group[11].u_gate.u_icg/ENA  1063.81 1024.92  38.89 (MET)
   tns max 0.00

The worst path is the ``rst_n`` bound of one clk period to the reset
synchronizer; the worst path inside ``clk`` has +38.9 ps. Hold is
+10.0 ps at FF. The design holds 61,012 logic instances, 4.9% of them
SLVT.

What is open
============

* Hold repair added 8,905 BUFx2 cells after the tree and 268 more at
  global route: 5,109 end on scan inputs and 3,137 on the input flops, whose
  west inputs have a minimum delay of 0 from the mean arrival. Clocking
  the input-flop gates about 20 ps early (inside the 30 ps port window)
  and stitching the chains again in order of clock arrival would remove
  most of them.
* The clock nets carry no non-default rule. One rule of double width and
  spacing on the trunk only is the next trial.
* Clock-pin slew at TT was not measured, and nothing is detail-routed.
* The SRAM figures rest on the typical-only view and are estimates.
