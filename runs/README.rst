==============
Reuss-FEC runs
==============

One row for each flow run that decided something. Slack and area are at
the SS corner with 5% derate and 27 ps setup uncertainty; hold at FF
with 8 ps. Runs use eight threads, except final-3 to final-11, which use
twelve, and cts-9 and cts-10 (its global route too), which use three, and cts-12 to cts-15, which use six, and power-1 and power-2, which use
three, and power-3 and power-4, which use eleven; final-12 to final-15 use eight. Records of the
runs are the ``.rst`` files beside this one.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - place-1
     - global placement, ideal clocks
     - -125.7
     - -3,739.7
     - not repaired
     - not routed
     - not routed
     - 46,170 synthesized
     - 7,130 synthesized
   * - place-2
     - detailed placement, ideal clocks
     - 0 (worst slack +118.8)
     - 0
     - -11.9, not repaired
     - not routed
     - not routed
     - 48,245 placed
     - 8,508
   * - cts-1
     - clock tree, stock settings
     - -312.5
     - -59,516
     - -70, repair stopped (RSZ-0060)
     - not routed
     - not routed
     - about 59,000 with 11,219 hold buffers
     - not recorded
   * - cts-2
     - clock tree with SRAM branch and gate balance, repair
     - 0 (worst slack +15.3)
     - 0
     - +9.9
     - not routed
     - not routed
     - about 60,700 with 8,905 hold buffers
     - not recorded
   * - grt-1
     - global route
     - 0 (worst slack +7.2)
     - 0
     - +10.0
     - 0
     - not routed
     - 61,012
     - not recorded

   * - route-1
     - detailed route, fill, GDS; full sign-off run
     - 0 (worst slack +4.1, sign-off)
     - 0
     - -1.3 at SS on 4 SRAM read paths (sign-off)
     - 0
     - 0 router violations; 123 M6.W.2 markers in the sampled DRC windows
     - 44,742 in sign-off's count
     - 9,565 (sign-off)
   * - route-3
     - grid with M7 straps, settle registers kept, synchronizer-paired
       chains; detailed route, fill, GDS; recorded full sign-off run
     - 0 (worst slack +50.2, sign-off)
     - 0
     - +0.55 (sign-off)
     - 0
     - 0 router violations; DRC clean in the sampled windows
     - 58,962 logic instances
     - 9,660 (sign-off)
   * - exp-1
     - frozen outline, leaf buffers added below the driver, leaf-order
       chains; to global route (``closure.rst``)
     - -10.5 at the tree (placement estimate), stopped
     - not recorded
     - +19.9 (placement estimate)
     - 0
     - not routed
     - 54,489 with 2,456 hold cells
     - not recorded
   * - cts-3
     - route-3's placement, leaf buffers fed from the driver's input,
       leaf-order chains, scan output buffers; the tree stage only
     - 0 (worst slack +55.6, placement estimate)
     - 0
     - +7.6 at FF (placement estimate)
     - not routed
     - not routed
     - 54,449 with 2,636 hold cells (first version of the stage)
     - not recorded
   * - final-1
     - ``make signoff`` from a clean checkout, frozen outline, to GDS and
       the full sign-off run
     - 0 (worst slack +27.8, sign-off)
     - 0
     - -5.9 at FF on 2 endpoints (sign-off)
     - 0
     - 0 router violations; sign-off finds corner spacing on M2 to M4
     - 54,482 placed cells, 2,411 hold cells
     - 9,218 (sign-off)
   * - eco-test
     - the ECO stage on route-3's routed database
     - +50.2 read before the ECO
     - 0
     - +0.6 read before the ECO
     - 0
     - placed 79 cells, 164 nets rerouted; the route was stopped by
       the memory limit beside final-1's detailed route
     - 58,962 before
     - not recorded
   * - final-2
     - ``make signoff`` from a clean checkout of 5ec48cb, to GDS, the
       full sign-off run and the own checks (4 h 17 min, 26.8 GB)
     - 0 (worst slack +28.1, sign-off)
     - 0
     - -1.6 at FF on 3 endpoints (sign-off)
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 54,910 placed cells, 2,701 hold cells
     - 9,265 (sign-off)
   * - final-3
     - ``make signoff`` from a clean checkout of e8887b6 (hold margin
       20 ps), twelve threads; stopped in the tree stage
     - not reached
     - not reached
     - repair stopped at 11,277 hold buffers (RSZ-0060)
     - not routed
     - not routed
     - not reached
     - not reached
   * - cts-4 to cts-8
     - final-3's placement, the tree stage alone with hold margins of
       10, 13 and 15 ps and a derated clock network
       (``closure.rst``, ``excerpts/hold_margin_trials.txt``)
     - not recorded
     - not recorded
     - +10.0 / +13.0 / +15.0 (placement estimate)
     - not routed
     - not routed
     - 2,505 / 3,514 / 4,489 hold buffers at 10 / 13 / 15 ps; 4,275
       and 5,652 with the derated clock network
     - not recorded
   * - cts-9, cts-10
     - final-4's placement, the tree stage alone, three threads, with
       the long-leaf buffers of overloaded nets sent back a level
       (cts-9) or moved to copies of their driver (cts-10); neither
       adopted (``closure.rst``, section Clock skew after final-4e;
       ``excerpts/skew_trials.txt``)
     - -12.1 / -11.3 (placement estimate; final-4 +3.1)
     - not recorded
     - +15.0 (placement estimate)
     - not routed
     - not routed
     - 4,468 / 4,478 hold buffers (final-4 4,489); own clock check
       skew 96.2 / 69.2 ps on the estimate (final-4 67.1)
     - not recorded
   * - final-4
     - ``make signoff`` from a clean checkout of e77bc85 (hold margin
       15 ps), twelve threads, to GDS and the full sign-off run (2 h
       19 min to sign-off's verdict; detailed route 56 min, 28.2 GB)
     - 0 (worst slack +30.3, sign-off)
     - 0
     - -0.8 at FF on 2 endpoints (sign-off); -9.7 setup and +15.0 hold
       at global route
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 56,918 placed cells
     - 9,463 (sign-off)
   * - final-4e
     - final-4's build carried on at 3168d55 from its routed database:
       ECO swaps (2 flops LVT to RVT), fill, GDS, views, recorded full
       sign-off run and own checks (54 min); not a clean rebuild
     - 0 (worst slack +30.3, sign-off)
     - 0
     - +5.7 at FF (sign-off); SIGNOFF PASS
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 56,918 placed cells, 4,741 hold cells
     - 9,463 (sign-off)
   * - final-6
     - ``make signoff`` from a clean checkout of 23022a6, twelve threads,
       to GDS, views, the recorded sign-off run and the own checks
       (3 h 13 min wall, 28.5 GB); release run on its database
     - 0 (worst slack +30.3, sign-off)
     - 0
     - +5.7 at FF (sign-off); SIGNOFF PASS, release run SIGNOFF PASS
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 56,918 placed cells, 4,741 hold cells
     - 9,463 (sign-off)
   * - cts-10 at global route
     - global route of cts-10's tree-stage database, three threads
     - -20.0 (global-route estimate; final-6 -1.9)
     - not recorded
     - +15.0 (global-route estimate)
     - 0
     - not routed
     - own clock check skew 87.0 ps and port registers +42.8 ps at SS
       (final-6 at global route 81.3 and +34.4)
     - not recorded
   * - final-7
     - ``make signoff`` from a clean checkout of 8b84881 beside the
       lock, twelve threads pinned, to GDS, views, the recorded sign-off
       run and the own checks (2 h 59 min wall, 28.6 GB); release run
       on its database
     - 0 (worst slack +30.3, sign-off)
     - 0
     - +5.7 at FF (sign-off); SIGNOFF PASS with 28 classes, lock
       included; release run SIGNOFF PASS (29 classes); own view check
       VIEWS PASS
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 56,918 placed cells, 4,741 hold cells
     - 9,463 (sign-off)
   * - final-8 (cts-11)
     - ``make signoff`` from a clean checkout of bf40fee (leaf buffers
       moved among their flops, port leaves fed from higher up, SRAM
       advance 65 ps), twelve threads; stopped in detailed routing
       after global route read worse; not adopted
     - -16.9 (global-route estimate; final-6 -1.9)
     - not recorded
     - +15.2 (global-route estimate)
     - 0
     - stopped before detailed routing ended
     - 4,533 + 210 hold buffers; own clock check skew 89.0 ps and port
       registers +53.4 ps at SS, SRAM bank 4 64.9 ps ahead at FF
     - not recorded
   * - cts-12 to cts-15
     - final-7's placement, the tree stage alone with register clusters
       (cts-12 square bins, cts-13 with the reset synchronizer beside its
       pin, cts-14 clusters within 20 um, cts-15 with late branches moved
       past delay buffers), six threads; cts-12 and cts-14 to global
       route
     - cts-15 +18.8 (estimate); cts-12 -38.6 (global-route estimate,
       rst_n)
     - not recorded
     - +14.9 at FF (cts-15, estimate)
     - 0 (cts-12, cts-14)
     - not routed
     - cts-15: 4,592 hold buffers; own clock check skew 59.0 ps, port
       registers +16.8 ps at SS
     - not recorded
   * - final-9 (cts-14)
     - ``make signoff`` from a clean checkout of 69a2474, twelve threads;
       global route repeated cts-14's exactly; routed, then stopped
       while writing the views
     - +0.1 (global-route estimate)
     - not recorded
     - +12.6 at FF (global-route estimate)
     - 0
     - 0 router violations; no sign-off run
     - 4,816 + 65 hold buffers; own clock check at global route skew
       61.9 ps, port registers +28.8 ps at SS; routed (its extracted
       parasitics) 57.3 ps and +28.6 ps
     - not recorded

   * - final-10 (cts-15)
     - ``make signoff`` from a clean checkout of 95d1855 beside the lock,
       twelve threads pinned, to GDS, views, the recorded sign-off run
       and the own checks; its make stopped once by mistake in detailed
       routing and started again in the same checkout
     - 0 (worst slack +15.1, sign-off)
     - 0
     - +9.6 at FF (sign-off); SIGNOFF PASS with 28 classes, lock
       included; own clock check met at SS and FF
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 57,088 placed cells, 4,662 hold cells (4,592 + 70 hold buffers);
       own clock check skew 69.4 ps, port registers +17.1 ps at SS
     - 9,495 (sign-off)
   * - final-11 (release 1.1)
     - ``make signoff`` from a clean checkout of 483bb09 beside the lock,
       twelve threads pinned, without a stop, then ``make figures`` and
       the release run on its database
     - 0 (worst slack +15.1, sign-off)
     - 0
     - +9.6 at FF (sign-off); SIGNOFF PASS with 28 classes, lock
       included; every own check passes, VIEWS PASS with the resets
       compared
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 57,088 placed cells, 4,662 hold cells; the same figures as
       final-10
     - 9,495 (sign-off)

   * - final-12
     - ``make signoff SIGNOFF_FLAGS=--record`` in the main checkout at
       358037c (snapshot hold registers without reset, SRAM clock pins
       in the skew, the power tree stage), eight threads pinned
     - 0 (worst slack +10.5, sign-off)
     - 0
     - +5.9 (sign-off); SIGNOFF OPEN with 27 classes passing and the
       power goal open (93.985 mW); every own check passes
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 55,841 placed cells, 5,350 hold cells; own clock check skew
       71.8 ps at SS and 47.3 ps at FF over every sink, SRAMs included
     - 9,301 (sign-off)
   * - final-13
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clone of the main
       checkout: flow at 8b13102 (snapshot copy at the check edge),
       sign-off at 0351bbe, eight threads pinned
     - 0 (worst slack +10.9, sign-off)
     - 0
     - +3.0 (sign-off); SIGNOFF OPEN with 27 classes passing and the
       power goal open (93.829 mW); own clock check missed: skew 107.6
       ps at SS and 96.4 ps at FF, from staging group 11's stranded west
       tree buffer
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 55,583 placed cells, 5,190 hold cells
     - 9,256 (sign-off)
   * - final-14
     - final-13's placement, then the tree stage with the stranded-buffer
       step and ``make signoff SIGNOFF_FLAGS=--record`` at 28a21ae,
       eight threads pinned
     - 0 (worst slack +18.3, sign-off)
     - 0
     - +0.5 (sign-off); SIGNOFF OPEN with 27 classes passing and the
       power goal open (93.726 mW); own clock check: skew 79.0 ps at SS
       and 56.2 ps at FF met, two port registers 30.1 and 31.9 ps after
       the mean at SS against the plan's 30
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 55,451 placed cells, 5,048 hold cells
     - 9,245 (sign-off)
   * - final-15
     - the whole flow from an empty build folder, ``make finish handoff``
       at dc0efc3 and ``make signoff SIGNOFF_FLAGS=--record`` at 0634821
       (the same flow inputs, and the bench's new case ``check_bits``),
       eight threads pinned
     - 0 (worst slack +18.3, sign-off)
     - 0
     - +0.5 (sign-off); every figure and own-check line as final-14,
       gate-level runs 24 of 24 with the new case
     - 0
     - 0 router violations; sign-off's router, DRC and LVS items pass
     - 55,451 placed cells, 5,048 hold cells
     - 9,245 (sign-off)

   * - power-1
     - tree stage and global route on final-10's placement: clusters for
       every gate, no dummy loads (``power.rst``)
     - 0 (worst slack +22.8, estimate)
     - 0
     - -103.9 at SS at ``ring_out_valid`` (ring clusters delayed against
       clk's mean)
     - 0
     - not routed
     - 4,429 hold cells; 94.5 mW at TT on the workload (estimate)
     - not recorded
   * - power-2
     - as power-1 with the ring fix, the buffers below 232 gates removed
     - 0 (worst slack +8.8, estimate)
     - 0
     - +15.0 at FF
     - 0
     - not routed
     - 4,371 hold cells; 91.5 mW; clock check misses (skew 86.3 ps, a
       port register +58.6 ps at SS)
     - not recorded
   * - power-4
     - as power-1 with the ring fix: the tree stage now in the flow
     - 0 (worst slack +21.6, estimate)
     - 0
     - +11.7 at FF
     - 0
     - not routed
     - 4,422 hold cells; 94.4 mW; clock check met (skew 55.6 ps at SS)
     - not recorded

Cell counts leave out the six macros, taps and fill.

``signoff.csv`` is written by ``signoff run signoff/reuss_fec.toml
--record`` (``make signoff SIGNOFF_FLAGS=--record``), which rewrites
each figure's row; every row now holds run final-14's value
(``excerpts/signoff_final14.txt``), which final-15 wrote again unchanged
(``excerpts/signoff_final15.txt``). Final-13 and final-12 wrote theirs
before it (``excerpts/signoff_final13.txt``,
``excerpts/signoff_final12.txt``). Run final-10's values
(``excerpts/signoff_final10.txt``) were written again unchanged by
final-11 (``excerpts/signoff_final11.txt``); final-4e's values, which final-6 and
final-7 wrote again unchanged, are in ``excerpts/signoff_final4.txt``,
``excerpts/signoff_final6.txt`` and ``excerpts/signoff_final7.txt``. The earlier runs' verdicts are in
``excerpts/signoff_final2.txt``, ``excerpts/signoff_final1.txt`` and
``excerpts/signoff_route3.txt``. Route-1's recorded run is in
``excerpts/signoff_route1_recorded.txt``. Runs cts-2 and grt-1
used six threads.

Own checks
==========

These cover what the sign-off command does not measure. Each was seen to
fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on place-2
     - Bad input that made it fail
   * - ``scripts/scan_shift_check.sh``
     - 16 clk chains of 868 or 869 flops, ring chain of 206, every chain
       shifts a random pattern inverted at each flop
     - one scan input tied low: chain 13 never follows its input
   * - ``scripts/check_vt_mix.tcl``
     - 48,245 logic instances, 2,419 SLVT (5.0%), 18,151 LVT, 27,675 RVT
     - every cell swapped to SLVT: 100%, fails
   * - ``scripts/xprop_check.sh`` (RTL)
     - no unknown control output over 320 cycles after both resets
     - no reset applied: 81 cycles with unknown outputs
   * - ``scripts/clock_skew.tcl``
     - at global route: skew 74.8 ps at SS and 65.3 ps at FF, port
       registers within 11.3 ps of the mean, SRAM clocks 46 to 78 ps
       ahead at FF, no hold cell on SRAM inputs. On route-1 with its
       extracted SPEF: skew 83.9 ps at SS, a miss. Its port registers
       now picked as sign-off picks them (every input but the clocks,
       scan ports included, and the fan-in of every output, leaving out
       paths under set_max_delay): 1,081 on route-3, the same names as
       sign-off's, where the first version found 1,054
     - the stock tree: six SRAMs less than 10 ps ahead at FF; a copy of
       route-3 with one scan-chain head clocked 47 ps late (+50.0 ps
       from the mean, a miss). Since commit bb34332 the skew counts the
       SRAM clock pins: final-12's tree-stage database with bank 4's
       clock pin moved onto the clock port's net misses (325.7 ps at SS)
   * - hold-register assertion in ``rtl/event_counters.sv``, run by the
       bench on RTL
     - the counters' hold registers change only at a snapshot strobe in
       ``func``: all 16 items pass on 86c44fc and on 0351bbe, whose run
       ``ring`` adds a scan shift in mid-traffic
     - the hold registers reset by ``rst_n`` again: runs
       ``cross_resets`` and ``ring_resets`` fail; the check armed through
       the scan shift, as before fc47f98: run ``ring`` fails
   * - copy assertion in ``rtl/reuss_fec.sv``, run by the bench on RTL
     - the counter copies never load within one ``clk`` cycle of a change
       of the hold registers: all 16 items pass on 0351bbe, whose run
       ``cross_resets`` puts ``rst_n`` in each ``clk`` cycle of a snapshot
       at four ``clk`` phases
     - the copy taken at the edge that drops the request, as before
       fc47f98: run ``cross_resets`` fails
       (``excerpts/snapshot_copy_check.txt``)
   * - ``scripts/check_floorplan.tcl``
     - clean: 53.1% at the floorplan, 2:3 outline, macro rows and
       orientation, pins by edge and layer, 17 chains
     - a macro turned R180 and a scan input cut: 186 problems
   * - ``scripts/check_views.tcl``, ``scripts/check_views.py``
     - on route-3's views: abstract clean; GDS box 152.2 um high against
       the LEF's 150.39 (macro keep-outs past the die); Liberty against
       flat timing beyond 5 ps in every port group (arcs without the 5%
       derate, one clock-to-output arc from the late path); VIEWS FAIL.
       On final-7's own views: VIEWS PASS, worst 2.0 ps at SS and 0.9 ps
       at FF
     - a LEF with ``west_llr[0]`` moved to the east edge, and the SS
       Liberty given as the FF one (0.63 V, 100 C): both fail; each
       early view replaced by its late view: every output hold group
       fails (+179.0 ps at ``east_valid``); final-10's views with the
       writer's own reset arcs: ``rst_n`` and ``ring_rst_n`` fail at SS
       and FF (+385.3 ps at SS); final-10's GDS with the flow's layers
       31/0 and 235/0: both reported
   * - ``scripts/handoff_figures.tcl``, ``scripts/handoff_figures.py``
     - on final-10's build folder: the figures of the integration notes,
       power by group adding up to sign-off's 99.88 mW
     - an instance of the power listing missing from the database (the
       first version compared escaped names): stops with an error

RTL freeze
==========

The RTL is frozen at commit ea56665. After this point an RTL change
needs a reason from a report, a review or a failing test. The one
changes since are commit 86c44fc, which takes the reset off the
counters' hold registers, and commit fc47f98, which moves the ring
side's copy of them to the handshake's check edge, so that a ``clk``
reset cannot tear a snapshot that the ring side is copying
(``closure.rst``, sections Snapshot mend and SRAM skew, and Snapshot
copy at the check edge). The frozen netlist has 17,493 um2 of cells and macros at the
floorplan (scan flops included), so 52% utilization at 2:3 gives a core
of 224.640 x 149.850 um (33,662 um2, 149.850 being the nearest row to
2:3) and, with four rows of margin, a die of 226.800 x 152.010 um
(die_area_um2 34,476). The flow uses this outline from commit f91cb10
on; runs up to route-3 used the earlier core of 222.264 x 148.230 um.

