# Clock tree finish and timing repair after it
set block [ord::get_db_block]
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

# Clocks propagated
# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# SRAM clock branch
# Each macro clock pin gets its own buffer, fed from the tree node nearest to
# it among those 90 to 130 ps ahead of the mean register arrival at FF. The
# macro asks 50 ps of hold on every input, so its clock must come at least
# 45 ps before the flops that drive it, or each input needs delay cells.
set register_mean [mean_clock_arrival clk fast]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
        continue
    }
    set output [$inst getFirstOutput]
    set pin [get_pins [$output getName /]]
    if {[get_full_name [get_property $pin clocks]] ne "clk"} {
        continue
    }
    set advance [expr {$register_mean - [get_property $pin arrival_min_rise]}]
    if {$advance >= 90 && $advance <= 130} {
        lappend taps [list [$output getNet] {*}[$inst getLocation]]
    }
}
puts "SRAM clock taps: [llength $taps] tree nodes 90 to 130 ps ahead at FF"

set units [$block getDbUnitsPerMicron]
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

# The wire to the macro is slow at FF, where the cells are fast. A macro
# still less than 55 ps ahead there moves its buffer one tree level up.
set register_mean [mean_clock_arrival clk fast]
foreach pin $::sram_clock_pins name $sram_buffer_names {
    set buffer [$block findInst $name]
    set macro_pin [get_pins [$pin getName /]]
    for {set level 0} {$level < 3} {incr level} {
        set advance [expr {$register_mean - [get_property $macro_pin arrival_min_rise]}]
        set input [$buffer findITerm A]
        set driver [[$input getNet] getFirstOutput]
        if {$advance >= 55 || $driver eq "NULL"} {
            break
        }
        set parent [[$driver getInst] findITerm A]
        disconnect_pin [[$input getNet] getName] [$input getName /]
        connect_pin [[$parent getNet] getName] [$input getName /]
        estimate_parasitics -placement
    }
    puts [format "%s on %s" [$buffer getName] [[[$buffer findITerm A] getNet] getName]]
}

# Early clock gates
# The tree builder balances the gates' branches coarsely, and some gates sit
# on short branches, so their flops clock up to 60 ps before the rest. Buffers
# in front of such a gate's clock pin delay its whole group alike, about 20 ps
# each at SS. Arrivals here are late ones at SS.
set buffer_delay 20.0
set registers [all_registers -clock clk -edge_triggered -clock_pins]
set total 0.0
foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $registers]}]
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[get_full_name [get_property [get_pins [$clock_pin getName /]] clocks]] ne "clk"} {
        continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    set total 0.0
    foreach sink $sinks {
        set late [get_property [get_pins [$sink getName /]] arrival_max_rise]
        set total [expr {$total + $late}]
    }
    set deficit [expr {$register_mean - $total / [llength $sinks]}]
    set count [expr {int(round(($deficit - 5.0) / $buffer_delay))}]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [$clock_pin getName /]] \
            -buffer_name gate_delay_buffer -net_name gate_delay
        incr gate_buffers
    }
}
puts "Clock gate delay buffers: $gate_buffers"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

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
