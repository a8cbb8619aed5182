# Reuss-FEC functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]


# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Lane DSP, west edge
set clk_outside [at_mean_arrival clk]
set west_inputs [get_ports {west_llr[*] west_valid west_hold}]
set_input_delay {*}$clk_outside -max 320 $west_inputs
set_input_delay {*}$clk_outside -min 0 $west_inputs

# KP4 decoder, east edge
set east_outputs [get_ports {east_data[*] east_flag[*] east_valid}]
set_output_delay {*}$clk_outside -max 440 $east_outputs
set_output_delay {*}$clk_outside -min 0 $east_outputs

# Reset, scan enable and scan chains of clk
set clk_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max 320 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 440 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# Scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that
# timing repair also sees the scan shift paths and fixes their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en changes only in test, where both clocks run at 10 ns, so the
    # flow bounds its tree by that period rather than by clk.
    set_max_delay 10000 -from [get_ports scan_en]
}

# rst_n is asynchronous and feeds only the two-flop reset synchronizer. Its
# delay to the first stage is bounded by one clk period.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves any arrival time, so there is no hold check on rst_n.
set_false_path -hold -from [get_ports rst_n]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid ring_scan_in}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_scan_out}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ring_rst_n is asynchronous and feeds only the ring's reset synchronizer. Its
# bound of one ring_clk period covers the 4 ns outside budget and the wire.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]

# The synchronizer resolves any arrival time, so there is no hold check on ring_rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every path from clk to ring_clk ends on a
# two-flop synchronizer or on handshake data. That data stands still from
# several clk cycles before the edge that takes it until after that edge,
# resets of either domain included, so its delay is bounded by one clk
# period, not timed.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The same holds from ring_clk to clk.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# A hold check between asynchronous clocks has no meaning, and the synchronizer
# or the handshake covers any arrival, so none is made from clk to ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Nor from ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
