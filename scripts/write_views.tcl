# Hand-off view HANDOFF_VIEW of HANDOFF_ODB, written to HANDOFF_FILE
set view $::env(HANDOFF_VIEW)
set view_file $::env(HANDOFF_FILE)
source $::env(PLATFORM_TCL)

# Lines of a text file, and a text file from lines
proc read_lines {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}
proc write_lines {file lines} {
    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

# Setup or hold of an input port against a clock, from its paths in the
# design. Setup is the latest data delay plus the flop's setup less the
# earliest clock delay, hold the latest clock delay plus the flop's hold
# less the earliest data delay, each the worst over the port's endpoints.
# Both count from the clock at the clk port and leave out the clock
# uncertainty, which the top applies itself.
#
# The resets rst_n and ring_rst_n end only under set_max_delay
# -ignore_clock_latency, which bounds the data delay plus the flop's setup
# by one period of their clock, with no clock delay on either side. Their
# setup is therefore the latest data delay plus the flop's setup, with no
# clock delay taken off: a top that times the arc against the period (or
# reads the same bound) gets the block's bound. Such a port must have only
# bounded paths, and an input with a mix of both is an error.
proc input_check {port clock_name check edge} {
    set delay [dict get {setup max hold min} $check]
    set worst ""
    set kinds {}
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay \
            -group_path_count 10000000 -endpoint_path_count 1] {
        if {![$path_end is_check] && ![$path_end is_path_delay]} {
            continue
        }
        if {[get_name [get_property $path_end endpoint_clock]] ne $clock_name} {
            continue
        }
        set bounded [$path_end is_path_delay]
        if {$bounded && $check ne "setup"} {
            error "[get_full_name $port] has a bounded $check path, which has no arc"
        }
        lappend kinds [expr {$bounded ? "bounded" : "clocked"}]
        set points [get_property $path_end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        # The path end's methods give seconds.
        set clock [expr {$bounded ? 0.0 : [$path_end target_clk_delay] * 1e12}]
        set margin [expr {[$path_end margin] * 1e12}]
        if {$check eq "setup"} {
            set value [expr {$data + $margin - $clock}]
        } else {
            set value [expr {$clock + $margin - $data}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        error "no $check path from [get_full_name $port] ($edge) to a register of $clock_name"
    }
    if {[llength [lsort -unique $kinds]] > 1} {
        error "[get_full_name $port] has both bounded and clocked $check paths to $clock_name"
    }
    return $worst
}

# The setup and hold arcs of every input in the Liberty view file, rewritten
# from input_check
proc rewrite_input_checks {file} {
    set lines [read_lines $file]
    set out {}
    set pin ""
    set input 0
    set related ""
    set check ""
    set edge ""
    set rewritten 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set input 0
            set check ""
        } elseif {$pin ne "" && [regexp {^\s*direction : input;} $line]} {
            set input 1
        } elseif {$input && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            set check ""
        } elseif {$input && [regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
            if {$type in {setup_rising hold_rising}} {
                set check [lindex [split $type _] 0]
            } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
                set check ""
            } else {
                error "$file: input $pin has a $type arc, which is not rewritten"
            }
        } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
        } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent value tail]} {
            set port [get_ports $pin]
            if {[llength $port] != 1} {
                error "$file: pin $pin is not a port of the design"
            }
            set new [input_check $port $related $check $edge]
            set line [format {%svalues("%.5f")%s} $indent $new $tail]
            incr rewritten
            set edge ""
        } elseif {$check ne "" && [regexp {_constraint\(} $line]} {
            error "$file: input $pin has a constraint table that is not scalar"
        }
        lappend out $line
    }
    if {$rewritten == 0} {
        error "$file has no input check"
    }
    write_lines $file $out
    puts "Input checks of $file: $rewritten values from the ports' paths"
}

# Arrival and slew at an output port for each edge, on the latest paths
# (max) or the earliest (min), with the port loaded by load. Arrivals count
# from the clock edge at its port, as the Liberty arcs do.
proc port_timing {port load delay} {
    set_load [expr {max(0.0, $load)}] $port
    set pin [sta::get_port_pin $port]
    set result {}
    foreach edge {rise fall} {
        set path_ends [find_timing_paths -path_delay $delay -${edge}_to $port \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path_ends] != 1} {
            error "no $delay path to [get_full_name $port] for a $edge edge"
        }
        set points [get_property [lindex $path_ends 0] points]
        dict set result $edge [list [get_property [lindex $points end] arrival] \
            [get_property $pin slew_${delay}_$edge]]
    }
    return $result
}

# The loads of a table with the geometric mean of each neighbouring pair
# added. The writer's tables double the load at each step, and between
# 5.76 and 11.52 fF their linear reading missed flat timing at the block's
# 10 fF by up to 5.7 ps (scan_out[9] at FF, trial on final-4e's database).
proc dense_loads {loads} {
    set dense {}
    foreach load $loads next [lrange $loads 1 end] {
        lappend dense $load
        if {$next ne ""} {
            lappend dense [format %.5f [expr {sqrt($load * $next)}]]
        }
    }
    return $dense
}

# The Liberty view in_file written to out_file as library_name, with each
# output's clock-to-output and transition tables taken from its latest
# (max) or earliest (min) paths at each load of the table, with the loads
# made denser by dense_loads
proc rewrite_output_arcs {in_file out_file library_name delay} {
    set lines [read_lines $in_file]

    # Loads of each table template
    set templates [dict create]
    set template ""
    foreach line $lines {
        if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
        } elseif {$template ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
            dict set templates $template [dense_loads [split [string map {" " ""} $values] ,]]
            set template ""
        }
    }

    set out {}
    set pin ""
    set output 0
    set table ""
    set loads {}
    set rewritten 0
    set cache [dict create]
    set defined ""
    foreach line $lines {
        if {[regexp {^library \((\S+)\) \{$} $line]} {
            set line "library ($library_name) \{"
        } elseif {[regexp {^\s*lu_table_template\((\S+)\)} $line -> defined]} {
        } elseif {$defined ne "" && [regexp {^(\s*)index_1\("([^"]*)"\)(.*)$} $line -> indent values tail]} {
            set line "${indent}index_1(\"[join [dict get $templates $defined] ,]\")$tail"
            set defined ""
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set output 0
            set arcs 0
        } elseif {$pin ne "" && [regexp {^\s*direction : output;} $line]} {
            set output 1
            set pin_capacitance ""
        } elseif {$output && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> pin_capacitance]} {
        } elseif {$output && [regexp {^\s*related_pin\s*:} $line]} {
            # Arrivals are taken from the port's paths of any clock, so an
            # output may have one arc only.
            if {[incr arcs] > 1} {
                error "$in_file: output $pin has more than one timing arc"
            }
        } elseif {$output && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((\S+)\)} $line -> table template]} {
            if {![dict exists $templates $template]} {
                error "$in_file: $pin uses table $template, which has no loads"
            }
            set loads [dict get $templates $template]
            set indexed 0
        } elseif {$table ne "" && [regexp {^(\s*)index_1\("([^"]*)"\)(.*)$} $line -> indent values tail]} {
            set loads [dense_loads [split [string map {" " ""} $values] ,]]
            set line "${indent}index_1(\"[join $loads ,]\")$tail"
            set indexed 1
        } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent values tail]} {
            if {!$indexed} {
                error "$in_file: $pin $table has no index of its own"
            }
            set port [get_ports $pin]
            if {[llength $port] != 1} {
                error "$in_file: pin $pin is not a port of the design"
            }
            # The writer gives an output pin the capacitance of the block's
            # own wire to it and indexes the tables by the whole net's
            # capacitance, so the port is loaded with the rest. The first
            # trial loaded it with the whole index, and the top, which adds
            # the pin's capacitance, then read east_data[232] at 15.6 fF for
            # 10 fF.
            if {$pin_capacitance eq ""} {
                error "$in_file: output $pin has no capacitance ahead of its tables"
            }
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            set new {}
            foreach load $loads {
                if {![dict exists $cache $pin $load]} {
                    dict set cache $pin $load [port_timing $port [expr {$load - $pin_capacitance}] $delay]
                }
                lassign [dict get $cache $pin $load $edge] arrival slew
                lappend new [format %.5f [expr {[string match cell_* $table] ? $arrival : $slew}]]
            }
            set line "${indent}values(\"[join $new ,]\")$tail"
            set table ""
            incr rewritten
        }
        lappend out $line
    }
    if {$rewritten == 0} {
        error "$in_file has no output arc"
    }
    write_lines $out_file $out
    puts "Output arcs of $out_file: $rewritten tables from the [dict get {max latest min earliest} $delay] paths"
}

switch $view {
    abstract {
        read_db $::env(HANDOFF_ODB)
        write_abstract_lef -bloat_occupied_layers $view_file

        # Supply layers
        # M8 and M9 carry only the supply straps, which are the block's pins,
        # but the writer obstructs every occupied layer over the whole block.
        # Their obstructions are taken out, or the top could not strap onto
        # the pins.
        set channel [open $view_file]
        set lines [split [read $channel] \n]
        close $channel
        set kept {}
        set obstruction 0
        set supply_layer 0
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set obstruction 1
            } elseif {[regexp {^\s*END\M} $line]} {
                set obstruction 0
                set supply_layer 0
            } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set supply_layer [expr {$layer in {M8 M9}}]
            }
            if {!$supply_layer} {
                lappend kept $line
            }
        }
        set channel [open $view_file w]
        puts -nonewline $channel [join $kept \n]
        close $channel
    }

    netlist {
        read_db $::env(HANDOFF_ODB)

        # Physical-only cells
        # Fill and decap cells are spacers in the kit's LEF, and taps are well taps.
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $view_file
    }

    parasitics {
        foreach library $::env(SLOW_LIB_FILES) {
            read_liberty $library
        }
        read_db $::env(HANDOFF_ODB)

        # Extraction, or the flow's estimate for a trial
        if {$::env(HANDOFF_PARASITICS) eq "extracted"} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            write_spef $view_file

            # write_spef only reports that there is nothing to write when no
            # net has wires, so a missing file is an error here.
            if {![file exists $view_file]} {
                error "no parasitics extracted from $::env(HANDOFF_ODB)"
            }
        } else {
            source $::env(LAYER_PARASITICS_FILE)
            estimate_parasitics -$::env(HANDOFF_PARASITICS) -spef_file $view_file
        }
    }

    timing {
        set corner $::env(HANDOFF_CORNER)
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty $library
        }
        read_db $::env(HANDOFF_ODB)
        read_spef $::env(HANDOFF_SPEF)

        # Ports without driving cells
        # write_timing_model counts a port's driving cell into its arcs, and
        # the top counts its own driver into the same pin capacitance again,
        # which hides hold at the top. The constraints are read with
        # set_driving_cell left out.
        proc set_driving_cell {args} {}
        set ::clock_tree_built 1
        read_sdc $::env(FUNC_SDC)

        # The constraints carry sign-off's 5% on-chip variation (10% on the
        # SRAM), so the arcs include it and the top does not derate them.
        report_worst_slack -max
        report_worst_slack -min

        set library_name reuss_fec_[dict get {slow ss fast ff} $corner]
        write_timing_model -library_name $library_name -cell_name reuss_fec $view_file

        # Input checks
        # write_timing_model leaves the 5% derate out of its setup and hold
        # arcs: final-4e's west_valid read 36.3 ps more setup slack and
        # 30.0 ps more hold slack at SS than flat timing. Each input's setup
        # and hold are taken again from its paths, with the derate.
        rewrite_input_checks $view_file

        # Output arcs
        # write_timing_model gives each output one clock-to-output arc, from
        # the latest path, which a top would use for hold as well: final-4e's
        # east_valid then read 137.6 ps more hold slack at SS than flat
        # timing. Its late arcs also read up to 20 ps less than the latest
        # paths (east_valid at SS). Every output's tables are taken again from
        # its paths: the latest in this view, the earliest in the early view,
        # which the top reads with read_liberty -min.
        rewrite_output_arcs $view_file $::env(HANDOFF_EARLY_FILE) ${library_name}_early min
        rewrite_output_arcs $view_file $view_file $library_name max
    }

    constraints {
        define_corners slow fast
        foreach corner {slow fast} {
            foreach library $::env([string toupper $corner]_LIB_FILES) {
                read_liberty -corner $corner $library
            }
        }
        read_db $::env(HANDOFF_ODB)
        read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
        read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        write_sdc -no_timestamp $view_file
    }

    default {
        error "unknown view $view"
    }
}
