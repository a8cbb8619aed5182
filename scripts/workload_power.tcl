# Power at TT on the bench's workload, of POWER_ODB, by cell kind
# Sign-off's activity file of an earlier run (POWER_SIGNOFF, its output
# folder) gives each pin its toggle rate. Names from synthesis and placement
# match across runs; tree cells are named anew by every tree build, so each
# takes the activity of the clock port or gate output that drives it. On
# run final-11's routed database with sign-off's TT SPEF (POWER_SPEF) this
# gave sign-off's 81.878 mW, to which the SRAMs' locked 3 mW each are added.
set signoff $::env(POWER_SIGNOFF)
source [file join [file dirname [info script]] cell_kinds.tcl]

# TT views as sign-off reads them
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]]
        read_liberty [lindex $files 0]
    }
}
read_liberty $signoff/power/macro0.lib
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Parasitics
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# Workload activity
namespace eval ::so {}
source $signoff/activity/activity.tcl

proc tree_cell {inst} {
    return [expr {[kind $inst] eq "tree"}]
}

proc annotate_branch {net activity} {
    set count 0
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![tree_cell $inst]} {
            continue
        }
        sta::set_power_pin_activity [get_pins [$pin getName /]] {*}$activity
        incr count
        set output [$inst getFirstOutput]
        if {$output ne "NULL"} {
            sta::set_power_pin_activity [get_pins [$output getName /]] {*}$activity
            if {[$output getNet] ne "NULL"} {
                incr count [annotate_branch [$output getNet] $activity]
            }
        }
    }
    return $count
}

set annotated 0
foreach clock {clk ring_clk} {
    if {![info exists ::so::activity($clock)]} {
        error "no workload activity for the clock port $clock"
    }
    incr annotated [annotate_branch [$block findNet $clock] $::so::activity($clock)]
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} {
        continue
    }
    set key [string map {\\ {}} [$inst getName]].GCLK
    if {![info exists ::so::activity($key)]} {
        error "no workload activity for $key"
    }
    incr annotated [annotate_branch [$output getNet] $::so::activity($key)]
}
puts "Tree pins given their driver's activity: $annotated"

# Power by kind, with the tree's dummy loads apart
set totals [dict create]
set counts [dict create]
foreach sta_inst [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set kind [kind $inst]
    if {$kind eq "tree" && [string match clkload* [$inst getName]]} {
        set kind "dummy load"
    }
    set power [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    dict incr counts $kind
    dict set totals $kind [expr {([dict exists $totals $kind] ? [dict get $totals $kind] : 0.0) + $power * 1e3}]
}
set sum 0.0
foreach kind {macro flop tree {dummy load} logic hold port gate physical} {
    if {![dict exists $totals $kind]} {
        continue
    }
    puts [format "POWER %-12s %7d %8.3f mW" $kind [dict get $counts $kind] [dict get $totals $kind]]
    set sum [expr {$sum + [dict get $totals $kind]}]
}
puts [format "POWER %-12s %7s %8.3f mW, SRAMs' locked power not included" total "" $sum]
