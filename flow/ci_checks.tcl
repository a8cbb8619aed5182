# Checks of the globally placed design for every landing
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set problems {}

# Constraints as written, each matching something
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend problems "constraints: $line"
    }
}

# Unconstrained endpoints, unclocked registers, ports without delays, loops
utl::teeStringBegin
check_setup -verbose
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
    lappend problems "check_setup: [lindex [split $messages \n] 0]"
}

# Macros inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] reaches outside the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend problems "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Supply pins, each on its net and on the grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend problems "grid $net_name: $message"
    }
}

# Placed timing at the slow corner
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

foreach problem [lrange $problems 0 49] {
    puts "FAIL $problem"
}
if {[llength $problems] > 0} {
    puts "CI checks: [llength $problems] problems"
    exit 1
}
puts "CI checks: clean"
