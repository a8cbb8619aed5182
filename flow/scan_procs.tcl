# Scan chain procedures, shared by the stitch after global placement and the
# reorder after the clock tree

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
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $net
        set net [net_of [$flop findITerm QN]]
    }

    # The scan output, where synthesis left a constant, through its output
    # buffer where the port has one
    # A buffer counts as the port's own only when the port's net has no
    # other load. After repair, a chain end's buffer can drive both the port
    # and a slew buffer in front of that flop's functional loads (run
    # final-1: scan_out[10], [11] and [14]); moving such a buffer's input
    # would hand those loads to the new chain end.
    set port [$block findBTerm $output]
    set driver [driver_of [$port getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
            && [llength [[$port getNet] getITerms]] == 1} {
        set sink [[$driver getInst] findITerm A]
        set old [$sink getNet]
        $sink disconnect
        $sink connect $net
    } else {
        set old [$port getNet]
        $port disconnect
        $port connect $net

        # A net keeps the name of the port it was made for. One that still
        # has pins once the port has left must be renamed, or the written
        # netlist joins them to the port again.
        if {[llength [$old getITerms]] > 0} {
            $old rename "[string map {[ _ ] _} [$port getName]]_unchained"
        }
    }
    # A constant that synthesis left on the scan output goes with its tie
    # cell. A restitched chain's old end keeps its functional loads.
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set tie [driver_of $old]
        if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $old
        }
    }
}

# Chain order after the clock tree: the flops of one clock leaf follow each
# other, so that a scan link between them sees no skew and needs no hold
# delay. Leaves are taken down the west half of the strip and up the east
# half, by the centre of their flops, as in chain_order.
proc leaf_order {flops} {
    set members {}
    foreach flop $flops {
        lappend members [lindex $flop 0]
    }
    set second_stages [dict create]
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

    # Flops by leaf net, and the middle of the strip
    set leaves [dict create]
    set xs {}
    foreach flop $flops {
        set inst [lindex $flop 0]
        if {$inst in $taken} {
            continue
        }
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $flop
        lappend xs [lindex $flop 1]
    }
    set xs [lsort -real $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]

    set west {}
    set east {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
            set sum_x [expr {$sum_x + [lindex $flop 1]}]
            set sum_y [expr {$sum_y + [lindex $flop 2]}]
        }
        set count [llength $members]
        set group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
        if {[lindex $group 0] < $middle} {
            lappend west $group
        } else {
            lappend east $group
        }
    }
    set order {}
    foreach group [lsort -real -decreasing -index 1 $west] {
        foreach flop [lsort -real -decreasing -index 2 [lindex $group 2]] {
            lappend order [lindex $flop 0]
        }
    }
    foreach group [lsort -real -index 1 $east] {
        foreach flop [lsort -real -index 2 [lindex $group 2]] {
            lappend order [lindex $flop 0]
        }
    }

    set chain {}
    foreach inst $order {
        lappend chain $inst
        if {[dict exists $second_stages [$inst getName]]} {
            lappend chain [dict get $second_stages [$inst getName]]
        }
    }
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match {*.stage1$*} [[lindex $chain $last] getName]]} {
        set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
        incr last -1
    }
    return [list $chain [dict size $leaves]]
}

# Scan flops by the port at the root of their clock, with their locations
proc scan_flops_by_clock {} {
    set block [ord::get_db_block]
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
    return $domains
}
