# Instance counts of DATABASE by kind, with hold cells by the pin they serve
read_db $::env(DATABASE)
set block [ord::get_db_block]

source [file join [file dirname [info script]] cell_kinds.tcl]

# The pin that a hold cell serves, past any further hold cells
proc served_pin {inst} {
    set seen 0
    while {$seen < 100} {
        incr seen
        set net [[$inst getFirstOutput] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set next ""
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set load [$pin getInst]
            if {[string match hold* [$load getName]]} {
                set next $load
                continue
            }
            if {[[$load getMaster] isBlock]} {
                return "macro input"
            }
            set mterm [[$pin getMTerm] getName]
            if {[string match SDFH* [[$load getMaster] getName]]} {
                return "flop $mterm"
            }
            return other
        }
        if {$next eq ""} {
            return other
        }
        set inst $next
    }
    return other
}

set counts [dict create]
set served [dict create]
foreach inst [$block getInsts] {
    set kind [kind $inst]
    dict incr counts $kind
    if {$kind eq "hold"} {
        dict incr served [served_pin $inst]
    }
}
set logic 0
dict for {kind count} $counts {
    if {$kind ne "physical" && $kind ne "macro"} {
        incr logic $count
    }
}
foreach kind {flop gate logic port tree hold macro physical} {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    puts [format "%-12s %7d" $kind $count]
}
puts [format "%-12s %7d" "placed cells" $logic]
dict for {pin count} $served {
    puts [format "hold cells serving %-12s %6d" $pin $count]
}
