# Probe for the record of trials cts-12 to cts-15 (runs/closure.rst, section Register clusters); output in excerpts/skew_trials.txt.
# Run as make clock-skew runs scripts/clock_skew.tcl, with CLOCK_ODB set (and PROBE_GROUP, a glob of clock gate names, for the tree probe).
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(CLOCK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {[grt::have_routes]} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set rows {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set l [expr {([get_property $pin arrival_min_rise]+[get_property $pin arrival_max_rise])/2.0}]
  lappend rows [list $l [get_full_name $pin]]
}
set rows [lsort -real -index 0 $rows]
foreach r [lrange $rows end-25 end] { 
  lassign $r l p
  set net [get_nets -of_objects [get_pins $p]]
  set drv [get_pins -of_objects $net -filter "direction == output"]
  set dc [get_cells -of_objects $drv]
  puts [format "LATE %.1f %s net %s drv %s %s slew %.1f" $l $p [get_full_name $net] [get_full_name $dc] [get_property $dc ref_name] [get_property [get_pins $p] slew_max_rise]]
}
foreach r [lrange $rows 0 5] { puts [format "EARLY %.1f %s" {*}$r] }
set pin [lindex [lindex $rows end] 1]
report_checks -to $pin -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 
exit 0
