==============
Reuss-FEC runs
==============

One row for each flow run that decided something. Slack and area are at
the SS corner with 5% derate and 27 ps setup uncertainty; hold at FF with
8 ps. Runs use eight threads. Records of the runs are the ``.rst`` files
beside this one.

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

Cell counts leave out the six macros, taps and fill.
