# Probe: clock latency of every register of clk and the driver of its clock pin,
# written to $DUMP_PREFIX_lat.txt and $DUMP_PREFIX_leaf.txt. The first part is
# scripts/clock_skew.tcl's as of this record; run through the flow's run target
# like make clock-skew, with DUMP_PREFIX set. Used for excerpts/skew_trials.txt.
# Clock tree of clk in CLOCK_ODB against the specification's targets, at CLOCK_CORNER
set skew_limit 80.0
set port_limit 30.0
set advance_limit 45.0
set hold_cell_limit 0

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
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew [expr {$latest - $earliest}]
puts [format "%s registers %d: latency %.1f to %.1f ps, mean %.1f, skew %.1f ps (target %.0f)" \
    $corner_name [llength $values] $earliest $latest $mean $skew $skew_limit]
if {$skew > $skew_limit} {
    miss [format "%s skew %.1f ps over %.0f" $corner_name $skew $skew_limit]
}


set f [open $::env(DUMP_PREFIX)_lat.txt w]
foreach {name l} $latencies { puts $f "$name $l" }
close $f
# leaf driver of each register clock pin
set f [open $::env(DUMP_PREFIX)_leaf.txt w]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set net [get_nets -of_objects $pin]
    set drv [get_pins -of_objects $net -filter "direction == output"]
    if {$drv eq ""} { continue }
    puts $f "[get_full_name [get_cells -of_objects $pin]] [get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name] [latency $drv]"
}
close $f
exit 0
