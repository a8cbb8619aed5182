# Placed design and flow settings against the floorplan and scan plan
set problems {}
proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::problems $message
    }
}
proc overlaps {area box} {
    lassign $area left bottom right top
    return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Utilization at the floorplan, scan flops included
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(RESULTS_DIR)/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization at the floorplan: %.1f%%" $utilization]
check {abs($utilization - 52.0) <= 2.0} [format "utilization at the floorplan is %.1f%%, planned 52%%" $utilization]

# Outline, height to width 2:3
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $width $height [um [$die dx]] [um [$die dy]]]
check {abs($height - $width * 2.0 / 3.0) <= 0.27} [format "core is %.3f x %.3f um, not 3:2" $width $height]

# Macros
# Banks 0 to 2 flush with the north core edge and 3 to 5 with the south
# edge, rows centred, pin edge west, mirrored only
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set edge_tolerance [ord::microns_to_dbu 0.05]
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
        dict set macros $bank $inst
    }
}
check {[lsort [dict keys $macros]] eq {0 1 2 3 4 5}} "expected banks 0 to 5, found [lsort [dict keys $macros]]"
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]

# Cells are held to the keep-out once they stand on rows. Global placement
# lets cells overlap anything, so before legalization only the blockage that
# carries the keep-out is checked.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells {}
set legalized 1
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        lappend cells $inst
        lassign [$inst getLocation] x y
        if {($y - [$core yMin]) % $row_height != 0} {
            set legalized 0
        }
    }
}
foreach row {{0 1 2} {3 4 5}} {
    set left [[[dict get $macros [lindex $row 0]] getBBox] xMin]
    set right [[[dict get $macros [lindex $row 2]] getBBox] xMax]
    check {abs(($left + $right) / 2.0 - $core_middle) <= [ord::microns_to_dbu 1.0]} "macro row $row is not centred"
}
dict for {bank inst} $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set name [$inst getName]
    if {$bank < 3} {
        check {abs([$box yMax] - [$core yMax]) <= $edge_tolerance} "$name is not flush with the north core edge"
        check {$orientation eq "R0"} "$name is $orientation, planned R0 (read data towards the corridor)"
    } else {
        check {abs([$box yMin] - [$core yMin]) <= $edge_tolerance} "$name is not flush with the south core edge"
        check {$orientation eq "MX"} "$name is $orientation, planned MX (read data towards the corridor)"
    }

    # Pin edge channel of at least 10 um to the macro on the west
    if {$bank % 3 != 0} {
        set neighbour [[dict get $macros [expr {$bank - 1}]] getBBox]
        set channel [um [expr {[$box xMin] - [$neighbour xMax]}]]
        check {$channel >= 10.0} [format "%s has a pin channel of %.2f um" $name $channel]
    }

    # Keep-out: no rows and no cells within the halo
    set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    foreach row [$block getRows] {
        check {![overlaps $keep_out [$row getBBox]]} "row [$row getName] runs into the keep-out of $name"
    }
    if {$legalized} {
        foreach other $cells {
            check {![overlaps $keep_out [$other getBBox]]} "[$other getName] lies in the keep-out of $name"
        }
    } else {
        # Outside the core there are no rows, so the blockage need only
        # cover the keep-out within it.
        lassign $keep_out left bottom right top
        set inside [list [expr {max($left, [$core xMin])}] [expr {max($bottom, [$core yMin])}] \
            [expr {min($right, [$core xMax])}] [expr {min($top, [$core yMax])}]]
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area xMin] <= [lindex $inside 0] && [$area yMin] <= [lindex $inside 1] \
                    && [$area xMax] >= [lindex $inside 2] && [$area yMax] >= [lindex $inside 3]} {
                set covered 1
            }
        }
        check {$covered} "no placement blockage covers the keep-out of $name"
    }
}

# Pins: side, half and layer
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    set layer [lindex $layers 0]
    set north [expr {[$box yMin] > $die_middle_y}]
    if {[string match west_* $name]} {
        check {[$box xMin] == [$die xMin]} "$name is not on the west edge"
        check {$layer in {M4 M6}} "$name is on $layer, planned M4 or M6"
        if {[regexp {west_llr\[(\d+)\]} $name -> bit]} {
            check {$north == ($bit < 384)} "$name is in the half of the other codeword"
        }
    } elseif {[string match east_* $name]} {
        check {[$box xMax] == [$die xMax]} "$name is not on the east edge"
        check {$layer in {M4 M6}} "$name is on $layer, planned M4 or M6"
        if {[regexp {east_data\[(\d+)\]} $name -> bit]} {
            check {$north == ($bit < 120)} "$name is in the half of the other codeword"
        }
        if {[regexp {east_flag\[(\d+)\]} $name -> symbol]} {
            check {$north == ($symbol < 12)} "$name is in the half of the other codeword"
        }
    } else {
        check {[$box yMax] == [$die yMax]} "$name is not on the north edge"
        check {$layer in {M5 M7}} "$name is on $layer, planned M5 or M7"
    }
}
set clock_box [[$block findBTerm clk] getBBox]
set clock_offset [um [expr {abs([$clock_box xMin] + [$clock_box xMax] - [$die xMin] - [$die xMax]) / 2}]]
check {$clock_offset <= 1.0} [format "clk is %.2f um from the middle of the north edge" $clock_offset]

# Routing layers: signals M2 to M7, supply on M8 and M9
check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"} \
    "signal routing is set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned M2 to M7"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set strap_layers {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                lappend strap_layers [[$shape getTechLayer] getName]
            }
        }
    }
    check {"M8" in $strap_layers && "M9" in $strap_layers} "$net_name has no M8 and M9 mesh"
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend pin_layers [[$shape getTechLayer] getName]
            }
        }
    }
    check {[llength $pin_layers] > 0 && [lsort -unique $pin_layers] in {M8 M9 {M8 M9}}} "$net_name pins are on [lsort -unique $pin_layers], planned M8 and M9"
}

# Scan chains
# Every flop is a scan flop, in exactly one chain: 16 on clk from scan_in[i]
# to scan_out[i] and one on ring_clk, none ending on a synchronizer's first stage

# The port behind a pin, through clock gates and buffers
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                foreach input [[$pin getInst] getITerms] {
                    if {[$input isInputSignal] && ($next eq "NULL" || [[$input getMTerm] getName] eq "CLK")} {
                        set next $input
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Scan inputs and output ports fed by a net, through buffers
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set master [[$pin getInst] getMaster]
        if {[[$pin getMTerm] getName] eq "SI"} {
            lappend loads $pin
        } elseif {[string match BUF* [$master getName]]} {
            set output [[[$pin getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_loads $output]
            }
        }
    }
    return $loads
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        check {[string match SDFH* [$master getName]]} "[$inst getName] is a [$master getName], not a scan flop"
        lappend flops $inst
    }
}
set chained [dict create]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
lappend chains {ring_scan_in ring_scan_out ring_clk}
foreach chain $chains {
    lassign $chain input output clock
    set net [[$block findBTerm $input] getNet]
    set length 0
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            check 0 "chain from $input forks or stops after $length flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            check {[$load getName] eq $output} "chain from $input ends at [$load getName]"
            break
        }
        set flop [$load getInst]
        if {[dict exists $chained [$flop getName]]} {
            check 0 "chain from $input loops at [$flop getName]"
            break
        }
        dict set chained [$flop getName] 1
        check {[source_port [$flop findITerm CLK]] eq $clock} "[$flop getName] in the chain from $input is not clocked by $clock"
        set last [$flop getName]
        set net [[$flop findITerm QN] getNet]
        incr length
    }
    check {![string match {*.stage1$*} $last]} "chain from $input ends on the synchronizer stage $last"
    puts "Chain $input to $output: $length flops"
}
check {[dict size $chained] == [llength $flops]} "[expr {[llength $flops] - [dict size $chained]}] of [llength $flops] flops are in no chain"

foreach problem [lrange $problems 0 49] {
    puts "FAIL $problem"
}
if {[llength $problems] > 0} {
    puts "Floorplan check: [llength $problems] problems"
    exit 1
}
puts "Floorplan check: clean"
