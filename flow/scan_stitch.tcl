# Scan chains
# Sixteen chains on clk, between scan_in[i] and scan_out[i], and one on
# ring_clk, between ring_scan_in and ring_scan_out. The clk flops are cut by
# x into sixteen strips of equal count, one chain a strip, so that each
# chain lies roughly under its pins. A chain runs down the west half of its strip and back up the
# east half, so that it starts and ends near the north edge.

set block [ord::get_db_block]

# The port behind a pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set next NULL
        foreach pin [$gate getITerms] {
            if {[$pin isInputSignal] && ($next eq "NULL" || [[$pin getMTerm] getName] eq "CLK")} {
                set next $pin
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return ""
}

# The driving pin of a net
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# The net of a pin, made if the pin has none
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# The flop whose D pin a synchronizer's first stage drives, directly or
# through the inverter that the QN output needs
proc second_stage {first} {
    foreach pin [[[$first findITerm QN] getNet] getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "D"} {
            return $inst
        }
        if {[string match INV* $master] || [string match BUF* $master]} {
            foreach load [[[$inst getFirstOutput] getNet] getITerms] {
                set next [$load getInst]
                if {[string match SDFH* [[$next getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                    return $next
                }
            }
        }
    }
    return NULL
}

# Down the west half of the flops, then up the east half
proc chain_order {flops} {
    # The first stage of a synchronizer drives only its own second stage, so
    # the second stage is taken out here and put back right behind it.
    set members {}
    foreach flop $flops {
        lappend members [lindex $flop 0]
    }
    set second_stages [dict create]
    set placed {}
    foreach flop $flops {
        set inst [lindex $flop 0]
        if {![string match {*.stage1$*} [$inst getName]]} {
            continue
        }
        set second [second_stage $inst]
        if {$second ne "NULL" && $second in $members} {
            dict set second_stages [$inst getName] $second
        }
    }
    set taken [dict values $second_stages]
    foreach flop $flops {
        if {[lindex $flop 0] ni $taken} {
            lappend placed $flop
        }
    }

    set by_x [lsort -real -index 1 $placed]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -index 2 [lrange $by_x $half end]]
    set order {}
    foreach flop [concat $west $east] {
        set inst [lindex $flop 0]
        lappend order $inst
        if {[dict exists $second_stages [$inst getName]]} {
            lappend order [dict get $second_stages [$inst getName]]
        }
    }

    # A chain must not end on the first stage of a synchronizer, which can be
    # metastable when the tester samples the scan output.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match {*.stage1$*} [[lindex $order $last] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
        incr last -1
    }
    return $order
}

# Join the flops from an input port to an output port.
proc stitch {order input output} {
    set block [ord::get_db_block]

    # The scan input, through its input buffer where the port has one
    set net [[$block findBTerm $input] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
            set net [net_of [[$pin getInst] findITerm Y]]
        }
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [net_of [$flop findITerm QN]]
    }

    # The scan output, where synthesis left a constant, through its output
    # buffer where the port has one
    set port [$block findBTerm $output]
    set driver [driver_of [$port getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set sink [[$driver getInst] findITerm A]
        set old [$sink getNet]
        $sink connect $net
    } else {
        set old [$port getNet]
        $port disconnect
        $port connect $net
    }
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [[driver_of $old] getInst]
        odb::dbNet_destroy $old
    }
}

# Every clock gate must open in shift, or the flops behind it stop.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        if {[clock_source $enable] ne "scan_en"} {
            utl::error FLW 921 "Clock gate [$inst getName] has no scan_en on SE, so its flops would not shift."
        }
    }
}

# Scan flops by clock, with their locations
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        utl::error FLW 922 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
}

# Chains of clk
set flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $flops]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last [expr {($chain + 1) * $count / 16 - 1}]
    stitch [chain_order [lrange $flops $first $last]] "scan_in\[$chain\]" "scan_out\[$chain\]"
}
utl::info FLW 923 "Stitched $count clk flops into 16 chains."

# Chain of ring_clk
set flops [dict get $domains ring_clk]
stitch [chain_order $flops] ring_scan_in ring_scan_out
utl::info FLW 924 "Stitched [llength $flops] ring_clk flops into one chain."

# Supply pins of the cells that placement added
global_connect
