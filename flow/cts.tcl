# Clock tree finish and timing repair after it
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_groups.tcl]
set buffer_master BUFx8_ASAP7_75t_L

# The register clock pins behind a clock net, through the tree's buffers
# The tree builder adds dummy loads, buffers without an output net.
proc clock_sinks {net} {
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
            lappend sinks $pin
        } elseif {[[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend sinks {*}[clock_sinks [[$inst getFirstOutput] getNet]]
        }
    }
    return $sinks
}

# Clock arrival of a pin at SS, midway between early and late as sign-off
# takes it
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
}

# Clocks propagated
# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Stranded tree buffers
# The tree builder can legalize a buffer of a gate's subtree far from every
# one of its loads: in run final-13 staging group 11's west buffer stood
# right of bank 4, 104 to 138 um from its four cluster buffers, and the
# routed wire made those 42 registers 77 ps later than the mean, where the
# placement estimate read 10. Such a buffer moves a fifth of the way from
# its loads' centre back to its driver, and out of any macro and its halo.
set stranded_reach [expr {60.0 * $units}]
set stranded_halo [expr {3.0 * $units}]
set stranded_moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output [$inst getFirstOutput]
    set input [$inst findITerm A]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$output getAvgXY] ok buffer_x buffer_y
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    set nearest ""
    foreach pin [[$output getNet] getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        lassign [$pin getAvgXY] ok x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0 || $nearest <= $stranded_reach} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set x [expr {round($sum_x / $count * 0.8 + $driver_x * 0.2)}]
    set y [expr {round($sum_y / $count * 0.8 + $driver_y * 0.2)}]
    foreach macro_inst [$block getInsts] {
        if {![[$macro_inst getMaster] isBlock]} {
            continue
        }
        set macro [$macro_inst getBBox]
        if {$x > [$macro xMin] - $stranded_halo && $x < [$macro xMax] + $stranded_halo
                && $y > [$macro yMin] - $stranded_halo && $y < [$macro yMax] + $stranded_halo} {
            if {$x - [$macro xMin] < [$macro xMax] - $x} {
                set x [expr {[$macro xMin] - $stranded_halo - 2 * $units}]
            } else {
                set x [expr {[$macro xMax] + $stranded_halo}]
            }
        }
    }
    puts [format "Stranded buffer %s: nearest load %.1f um away, moved from %.1f %.1f to %.1f %.1f" \
        [$inst getName] [expr {$nearest / $units}] [expr {$buffer_x / $units}] [expr {$buffer_y / $units}] \
        [expr {$x / $units}] [expr {$y / $units}]]
    $inst setLocation $x $y
    incr stranded_moved
}
puts "Stranded tree buffers moved: $stranded_moved"
estimate_parasitics -placement

# SRAM clock branch
# Each macro clock pin gets its own buffer, fed from the tree node nearest to
# it among those 60 to 110 ps ahead of the mean register arrival at SS. The
# buffer and the wire to the macro take up most of that lead, and the rest
# is set once the tree is finished.
set register_mean [mean_clock_arrival clk slow]

# A buffer fed from the clock port through buffers alone, with no clock gate
# on the way. A tap behind a gate would clock the macro only while the gate
# is open; with register clusters below wide gates, trial cts-12 found gated
# nodes inside the window.
proc ungated_clock_buffer {inst} {
    for {set level 0} {$level < 64} {incr level} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [[$input getNet] getBTerms]] > 0}]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
            return 0
        }
    }
    return 0
}

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST) || ![ungated_clock_buffer $inst]} {
        continue
    }
    set output [$inst getFirstOutput]
    set pin [get_pins [$output getName /]]
    if {[get_full_name [get_property $pin clocks]] ne "clk"} {
        continue
    }
    set advance [expr {$register_mean - [slow_arrival [$output getName /]]}]
    if {$advance >= 60 && $advance <= 110} {
        lappend taps [list [$output getNet] {*}[$inst getLocation]]
    }
}
puts "SRAM clock taps: [llength $taps] tree nodes 60 to 110 ps ahead at SS"
if {[llength $taps] == 0} {
    error "no ungated tree node for the SRAM clock branch"
}

set sram_buffers {}
foreach pin $::sram_clock_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net $tap_x $tap_y]
        }
    }
    lassign $nearest distance tap_net tap_x tap_y
    connect_pin [$tap_net getName] [$pin getName /]
    puts "[[$pin getInst] getName] on [$tap_net getName], [expr {$distance / $units}] um away"

    # The buffer stands at the tap, so that the long wire to the macro loads
    # the buffer and not the tree node.
    lappend sram_buffers [$pin getName /] [expr {$tap_x / $units}] [expr {$tap_y / $units}]
}

# The estimate must be redone after connect_pin, or insert_buffer stops with EST-0104.
estimate_parasitics -placement

# insert_buffer appends a number to the names it is given.
set sram_buffer_names {}
foreach {pin x y} $sram_buffers {
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [list $pin] \
        -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock]
    lappend sram_buffer_names [get_full_name $buffer]
}
estimate_parasitics -placement

# Long leaves
# The tree builder legalizes a buffer that it wanted over a macro to the
# macro's edge, and some of its nets then reach flops 40 to 70 um away along
# the macro rows; routed, their clock pins saw up to 167 ps of slew at TT,
# while the placement estimate read 70 ps. Every clock pin further than
# leaf_reach from its driver gets a buffer near its group, so that no leaf
# wire is long. Where the driver is a tree buffer, the new one is fed from
# the driver's own input, which keeps the group's count of buffers and so
# its latency. A macro clock pin is a group on its own and keeps the added
# buffer, since its branch is set afterwards.
set leaf_reach [expr {20.0 * $units}]
set leaf_group [expr {15.0 * $units}]
proc clock_driver {inst} {
    set master [[$inst getMaster] getName]
    return [expr {$master in $::env(CTS_BUF_LIST) || [string match ICG* $master]}]
}
proc clock_load {pin} {
    set inst [$pin getInst]
    set master [$inst getMaster]
    set name [[$pin getMTerm] getName]
    return [expr {([$master isBlock] && $name eq "clk") || ($name eq "CLK" && ![clock_driver $inst])
        || ($name eq "CLK" && [string match ICG* [$master getName]])}]
}
set leaf_buffers 0
set leaf_pins 0
set leaf_promoted 0
set promotions {}
foreach inst [$block getInsts] {
    if {![clock_driver $inst]} {
        continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    lassign [$output getAvgXY] ok driver_x driver_y
    set far {}
    foreach pin [[$output getNet] getITerms] {
        if {![$pin isInputSignal] || ![clock_load $pin]} {
            continue
        }
        lassign [$pin getAvgXY] ok x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
            lappend far [list $pin $x $y]
        }
    }
    foreach group [location_groups $far $leaf_group] {
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $group {
            lassign $entry pin x y
            lappend loads [get_pins [$pin getName /]]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $group]
        # A fifth of the way from the group's centre back to the driver
        set x [expr {($sum_x / $count * 0.8 + $driver_x * 0.2) / $units}]
        set y [expr {($sum_y / $count * 0.8 + $driver_y * 0.2) / $units}]
        set cell [expr {$count > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
            -buffer_name clock_leaf_buffer -net_name clock_leaf]
        set macro_pin 0
        foreach entry $group {
            if {[[[[lindex $entry 0] getInst] getMaster] isBlock]} {
                set macro_pin 1
            }
        }
        set driver_input [$inst findITerm A]
        if {!$macro_pin && $driver_input ne "NULL" && [$driver_input getNet] ne "NULL"} {
            lappend promotions [list [sta::sta_to_db_inst $buffer] [$driver_input getNet]]
        }
        incr leaf_buffers
        incr leaf_pins $count
    }
}
foreach promotion $promotions {
    lassign $promotion buffer net
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    incr leaf_promoted
}
puts "Long leaves: $leaf_buffers buffers for $leaf_pins clock pins beyond [expr {$leaf_reach / $units}] um, $leaf_promoted fed from their driver's input"
estimate_parasitics -placement

# Late branches
# The tree builder pads the branch of a gate or of a register cluster with
# delay buffers (delaybuf_*) to meet its own estimate of the deepest
# branch, and some branches come out late on this estimate: in trial
# cts-14 a cluster of west input hold flops sat behind six of them, 28 ps
# after the mean at SS (the plan allows port registers 30). A branch whose
# registers' mean comes more than late_lift after the mean of all registers
# moves its clock pin to the input of the delay buffer ahead of it, one
# buffer at a time, while such a buffer drives it. A delay buffer left
# without loads is removed. Arrivals here are late ones at SS.
set late_lift 12.0
proc late_arrival_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins [$pin getName /]] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set registers [all_registers -clock clk -edge_triggered -clock_pins]
set total 0.0
foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $registers]}]
set branches {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend branches [list [$inst findITerm CLK] [$inst findITerm GCLK]]
    }
}
foreach name $::clock_cluster_buffers {
    set inst [$block findInst $name]
    lappend branches [list [$inst findITerm A] [$inst findITerm Y]]
}
set lifts 0
set removed 0
foreach branch $branches {
    lassign $branch clock_pin output
    if {[get_full_name [get_property [get_pins [$clock_pin getName /]] clocks]] ne "clk"} {
        continue
    }
    set sinks [clock_sinks [$output getNet]]
    if {[llength $sinks] == 0} {
        continue
    }
    for {set i 0} {$i < 6} {incr i} {
        if {[late_arrival_mean $sinks] - $register_mean <= $late_lift} {
            break
        }
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
            break
        }
        set delay_buffer [$driver getInst]
        set upstream [[$delay_buffer findITerm A] getNet]
        disconnect_pin [$net getName] [$clock_pin getName /]
        connect_pin [$upstream getName] [$clock_pin getName /]
        incr lifts
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            disconnect_pin [$upstream getName] [[$delay_buffer findITerm A] getName /]
            disconnect_pin [$net getName] [$driver getName /]
            odb::dbInst_destroy $delay_buffer
            odb::dbNet_destroy $net
            incr removed
        }
        estimate_parasitics -placement
    }
}
puts "Late branches: $lifts delay buffers passed, $removed removed"

# Early clock gates
# The tree builder balances the gates' branches coarsely, and some gates sit
# on short branches, so their flops clock up to 60 ps before the rest. Buffers
# in front of such a gate's clock pin delay its whole group alike, about 20 ps
# each at SS. Arrivals here are late ones at SS.
set buffer_delay 20.0
set late_bound 15.0
set registers [all_registers -clock clk -edge_triggered -clock_pins]
set total 0.0
foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $registers]}]
set gate_buffers 0

# Buffers ahead of the clock pin of a gate or cluster buffer, from its
# registers' late arrivals at SS
proc delay_early_branch {clock_pin output_net register_mean buffer_delay late_bound} {
    set sinks [clock_sinks $output_net]
    if {[llength $sinks] == 0} {
        return 0
    }
    set total 0.0
    foreach sink $sinks {
        set late [get_property [get_pins [$sink getName /]] arrival_max_rise]
        set total [expr {$total + $late}]
    }
    set deficit [expr {$register_mean - $total / [llength $sinks]}]
    set count [expr {int(round(($deficit - 5.0) / $buffer_delay))}]
    # A gate whose mean is early can still hold late flops behind a long
    # leaf's buffer. Run final-1 delayed such a gate (LLR buffer staging
    # group 5) by 25 ps, and routed, its last port register clocked 51 ps
    # after the port registers' mean at SS (sign-off allows 44.45), while
    # the flops of its neighbouring group captured a port register's data
    # 5.9 ps too late for hold at FF. No flop of a delayed gate may end
    # later than late_bound after the mean.
    set latest 0.0
    foreach sink $sinks {
        set latest [expr {max($latest, [get_property [get_pins [$sink getName /]] arrival_max_rise])}]
    }
    set room [expr {int(floor(($register_mean + $late_bound - $latest) / $buffer_delay))}]
    set count [expr {max(0, min($count, $room))}]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [$clock_pin getName /]] \
            -buffer_name gate_delay_buffer -net_name gate_delay
    }
    return $count
}

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[get_full_name [get_property [get_pins [$clock_pin getName /]] clocks]] ne "clk"} {
        continue
    }
    incr gate_buffers [delay_early_branch $clock_pin [[$inst findITerm GCLK] getNet] \
        $register_mean $buffer_delay $late_bound]
}

# Register clusters, each alone, once the gates above them have moved
# Clusters of ring_clk's gates are left out, since the mean is clk's: trial
# power-1 put nine buffers ahead of a ring counter cluster and missed hold
# at ring_out_valid by 104 ps.
estimate_parasitics -placement
foreach name $::clock_cluster_buffers {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm A]
    if {[get_full_name [get_property [get_pins [$clock_pin getName /]] clocks]] ne "clk"} {
        continue
    }
    incr gate_buffers [delay_early_branch [$inst findITerm A] [[$inst findITerm Y] getNet] \
        $register_mean $buffer_delay $late_bound]
}
puts "Clock gate delay buffers: $gate_buffers"

# SRAM clock arrival
# The macro clock pins count in the skew of the clk domain, so each macro is
# clocked between sram_advance_low and sram_advance_high ahead of the
# register mean at SS. A macro too far ahead gets BUFx4 delay buffers ahead
# of its clock buffer, and one too late moves its buffer one tree level up.
# The estimate reads the long wire to a macro fast: run final-6's bank 4
# came 19 ps later at FF routed than here. The fakeram's 50 ps of input hold
# is left to hold repair.
set sram_advance_low 15.0
set sram_advance_high 40.0
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set sram_delays 0
foreach pin $::sram_clock_pins name $sram_buffer_names {
    set buffer [$block findInst $name]
    set macro_pin [$pin getName /]
    for {set level 0} {$level < 3} {incr level} {
        set advance [expr {$register_mean - [slow_arrival $macro_pin]}]
        set input [$buffer findITerm A]
        set driver [[$input getNet] getFirstOutput]
        if {$advance >= $sram_advance_low || $driver eq "NULL"} {
            break
        }
        set parent [[$driver getInst] findITerm A]
        if {$parent eq "NULL" || [$parent getNet] eq "NULL"} {
            break
        }
        disconnect_pin [[$input getNet] getName] [$input getName /]
        connect_pin [[$parent getNet] getName] [$input getName /]
        estimate_parasitics -placement
    }
    for {set count 0} {$count < 8} {incr count} {
        set advance [expr {$register_mean - [slow_arrival $macro_pin]}]
        if {$advance <= $sram_advance_high} {
            break
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list "$name/A"] \
            -buffer_name sram_delay_buffer -net_name sram_delay
        estimate_parasitics -placement
        incr sram_delays
    }
    puts [format "%s on %s: %.1f ps ahead of the mean at SS" $name \
        [[[$buffer findITerm A] getNet] getName] $advance]
}
puts "SRAM delay buffers: $sram_delays"

# Chains in leaf order, now that the leaves are built
source [file join [file dirname $::env(POST_CTS_TCL)] scan_order.tcl]

# Port buffers
# Every output port is driven by a buffer of its own. The scan outputs get
# theirs here, since the chains reach them only after placement's port
# buffering. Were they kept from repair, hold repair could not buffer the
# port nets, so the post-route ECO adds any that a later repair removes.
set port_buffers 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$port getNet]
    set driver NULL
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set name [string map {[ _ ] _} [$port getName]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "port_buffer_$name"]
        set port_net [odb::dbNet_create $block "port_net_$name"]
        $port disconnect
        $port connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set box [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
}
puts "Port buffers added: $port_buffers"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# Slew and load of the new scan links, with the margin of the configuration
repair_design_helper

# Timing repair
# The platform bars every xp cell, which includes the HB delay cells. Hold
# repair alone may use them, since one HB cell gives the delay of two or three
# buffers. Setup is repaired first, without them.
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Supply pins of the new buffers
global_connect
