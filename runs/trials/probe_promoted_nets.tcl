# Probe: each net that took promoted leaf buffers, with its worst input slew,
# printed as NET lines. The first part is scripts/clock_skew.tcl's as of this
# record; run like make clock-skew. Used for excerpts/skew_trials.txt.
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


set nets {}
foreach c [get_cells clock_leaf_buffer*] {
  set n [get_nets -of_objects [get_pins -of_objects $c -filter "direction == input"]]
  dict incr nets [get_full_name $n]
}
foreach {n cnt} $nets {
  set net [get_nets $n]
  set drv [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set worst 0
  foreach l $loads { set s [get_property $l slew_max_rise]; if {$s > $worst} {set worst $s} }
  puts [format "NET %-70s promoted %2d loads %2d driver %-45s %-22s arr %.1f worstslew %.1f" $n $cnt [llength $loads] [get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name] [get_property $drv arrival_max_rise] $worst]
}
exit 0
