# Clock tree of clk in CLOCK_ODB against the specification's targets, at CLOCK_CORNER
set skew_limit 80.0
set port_limit 30.0

set corner $::env(CLOCK_CORNER)
set corner_name [dict get {slow SS fast FF} $corner]
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CLOCK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

# Latency of a clock pin, midway between early and late
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return [expr {($early + $late) / 2.0}]
}

# Registers of clk
set macros [get_cells -filter "ref_name == fakeram7_64x256"]
if {[llength $macros] == 0} {
    puts "MISS no SRAM macro found"
    exit 1
}
set latencies {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {$cell ni $macros} {
        dict set latencies [get_full_name $cell] [latency $pin]
    }
}
if {[dict size $latencies] == 0} {
    puts "MISS no register is clocked by clk"
    exit 1
}
set values [dict values $latencies]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "%s registers %d: latency %.1f to %.1f ps, mean %.1f" $corner_name [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

# Skew over every sink of clk, the SRAM clock pins included
set sram_latencies {}
foreach macro $macros {
    set name [get_full_name $macro]
    dict set sram_latencies $name [latency [get_pins $name/clk]]
}
set sinks [concat $values [dict values $sram_latencies]]
set earliest [tcl::mathfunc::min {*}$sinks]
set latest [tcl::mathfunc::max {*}$sinks]
set skew [expr {$latest - $earliest}]
puts [format "%s sinks %d: latency %.1f to %.1f ps, skew %.1f ps (target %.0f)" \
    $corner_name [llength $sinks] $earliest $latest $skew $skew_limit]
if {$skew > $skew_limit} {
    miss [format "%s skew %.1f ps over %.0f" $corner_name $skew $skew_limit]
}

# Port registers
# Picked as in sign-off. Every input but the clocks counts, scan ports
# included, and so does the fan-in of every output. A path under
# set_max_delay is left out because its bound ignores clock latency, which
# drops the first flop of the rst_n synchronizer.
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
    puts "MISS no output port has an output delay"
    exit 1
}
foreach pin [get_fanin -to $output_pins -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
        lappend port_cells [get_cells -of_objects $pin]
    }
}

set port_registers {}
foreach cell $port_cells {
    set name [get_full_name $cell]
    if {[dict exists $latencies $name]} {
        dict set port_registers $name [expr {[dict get $latencies $name] - $mean}]
    }
}
if {[dict size $port_registers] == 0} {
    puts "MISS no port register found"
    exit 1
}
set offsets [dict values $port_registers]
set farthest 0.0
foreach {name offset} $port_registers {
    if {abs($offset) > abs($farthest)} {
        set farthest $offset
        set farthest_name $name
    }
}
puts [format "%s port registers %d: %.1f to %+.1f ps from the mean, farthest %s (target %.0f)" \
    $corner_name [dict size $port_registers] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] $farthest_name $port_limit]
foreach {name offset} $port_registers {
    if {abs($offset) > $port_limit} {
        miss [format "%s port register %s %+.1f ps from the mean" $corner_name $name $offset]
    }
}

# SRAM clock advance, and hold cells on SRAM inputs
foreach {name latency} $sram_latencies {
    puts [format "%s SRAM %s: clock %.1f ps ahead of the register mean" \
        $corner_name $name [expr {$mean - $latency}]]
}

# Hold repair names its delay cells hold<N> and puts them in series ahead of
# the pin, so each input is followed back through them.
set sram_inputs 0
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "clk"} {
            continue
        }
        incr sram_inputs
        set net [$pin getNet]
        while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
            set cell [$driver getInst]
            if {![string match hold* [$cell getName]]} {
                break
            }
            dict set hold_cells [$cell getName] 1
            set net NULL
            foreach term [$cell getITerms] {
                if {[$term isInputSignal]} {
                    set net [$term getNet]
                }
            }
        }
    }
}
puts [format "%s hold cells on %d SRAM inputs: %d" $corner_name $sram_inputs [dict size $hold_cells]]

if {[llength $misses]} {
    puts "clock check at $corner_name: [llength $misses] misses"
    exit 1
}
puts "clock check at $corner_name: met"
