# Timing ECO on the routed database
# The repair before routing used global-route estimates. Here the routed
# wires are extracted, and any setup or hold miss left against the margins
# is repaired in place, with only the changed nets routed again.

# Routed parasitics
# The extraction rules have one process corner, and the timer must take the
# result at both library corners, or FF hold reads a few ps off.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_3_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Routed worst slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_tns
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Output ports
# Timing repair takes out buffers it finds idle, which left the scan outputs
# driven straight from their chains' last flops. Each output port gets a
# buffer of its own again.
set port_buffers 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
        continue
    }
    set driver NULL
    foreach pin [[$port getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set box [$port getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$port getNet] getName] \
        -location [list $x $y] -buffer_name port_buffer -net_name port
    incr port_buffers
}
puts "Output ports buffered: $port_buffers"

# Slew, capacitance and timing
# A few ps of hold are kept in hand, because sign-off extracts the layout
# afresh.
set hold_margin 4.0
repair_design -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup_margin 0 -hold_margin $hold_margin -repair_tns 100 -verbose
set_placement_padding -global -left 0 -right 0
detailed_placement

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Timing ECO: [dict size $touched] nets to route again"
global_route -end_incremental
if {[dict size $touched] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
}

# The stage places the fill cells again right after this script.
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
puts [format "After the ECO: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
