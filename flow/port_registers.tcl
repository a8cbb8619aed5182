# Port registers of the design, as sign-off picks them
# Every input but the clocks counts, scan ports included, and so does the
# fan-in of every output. A path under set_max_delay is left out because its
# bound ignores clock latency, which drops the first flop of the rst_n
# synchronizer. Returns the cells; stops with an error when no output port
# has an output delay. Sourced by the tree stage and the own clock check.
proc port_register_cells {} {
    set port_cells {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
            -group_path_count 10000000 -endpoint_path_count 1] {
        if {![$path is_path_delay] && ([$path is_check] || [$path is_latch_check])} {
            lappend port_cells [get_cells -of_objects [get_property $path endpoint]]
        }
    }

    set output_pins {}
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
            -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$path is_output_delay]} {
            lappend output_pins [get_property $path endpoint]
        }
    }
    if {[llength $output_pins] == 0} {
        error "no output port has an output delay"
    }
    foreach pin [get_fanin -to $output_pins -flat -startpoints_only] {
        if {![$pin is_top_level_port]} {
            lappend port_cells [get_cells -of_objects $pin]
        }
    }
    return $port_cells
}
