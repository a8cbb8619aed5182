# Post-route ECO
# Runs on the routed database ahead of the last fill. Timing, slew and port
# buffers are judged on extracted parasitics at both corners, with the 5%
# derate that sign-off applies. Only what misses is repaired, and only the
# nets whose pins changed are routed again, in this session: global routing
# restarts from the stage's own guides, so every other net keeps its guide
# and its wires.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/5_3_route_eco.rpt
set ::report_file [open $report w]
set ::eco_start [clock seconds]
proc note {text} {
    set line [format "%5d s  %s" [expr {[clock seconds] - $::eco_start}] $text]
    puts "ECO: $line"
    puts $::report_file $line
    flush $::report_file
}

# Timing on extracted parasitics
# Extraction runs in an OpenROAD process of its own, on a copy of the
# database. In this session it would rewrite the wires' encoding, and the
# database written at the end of the stage would carry the rewritten wires:
# run final-1 lost vias and wire ends that way (20,786 minimum-area and
# 4,605 corner-spacing errors on M3 at sign-off, 16 shapes short in the
# GDS), while detailed routing had ended with none.
proc extracted_timing {} {
    set copy $::env(RESULTS_DIR)/5_3_route_eco_copy.odb
    set spef $::env(RESULTS_DIR)/5_3_route_eco.spef
    set script $::env(RESULTS_DIR)/5_3_route_eco_rcx.tcl
    write_db $copy
    set out [open $script w]
    puts $out "read_db {$copy}"
    puts $out "define_process_corner -ext_model_index 0 X"
    puts $out "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
    puts $out "write_spef {$spef}"
    close $out
    file delete $spef
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $threads -exit $script \
            >& $::env(LOG_DIR)/5_3_route_eco_rcx.log} error] || ![file exists $spef]} {
        error "ECO: extraction failed ($error); see $::env(LOG_DIR)/5_3_route_eco_rcx.log"
    }
    file delete $copy
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $::env(LAYER_PARASITICS_FILE)
extracted_timing

# Ports that switch and meet logic without a buffer of their own
proc unbuffered_outputs {} {
    set ports {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        foreach pin [[$port getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend ports $port
        }
    }
    return $ports
}

proc misses {} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    set ports [llength [unbuffered_outputs]]
    return [list $setup $hold $slews $caps $ports]
}

set before [misses]
lassign $before setup hold slews caps ports
note [format "before: setup %.1f ps, hold %.1f ps, %d slew and %d load misses, %d outputs without a buffer" \
    $setup $hold $slews $caps $ports]
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $ports == 0} {
    note "nothing to fix; the routed database passes on unchanged"
    close $::report_file
    return
}

# Repair mode
# By default (ECO_MODE = swaps) the ECO mends what it can by swapping cells
# for their twins of another threshold voltage, which leaves every wire as
# it is; on run final-4's routed database two swaps took hold from -0.8 to
# +5.7 ps with setup unchanged. ECO_MODE = cells goes on, where swaps fall
# short, to new and resized cells with an incremental global and detailed
# route in this session; its detailed route started over on the whole
# block when it was tried, so it is not the default. ECO_MODE = report
# only reports the misses.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "swaps"}]
if {$mode ni {report swaps cells}} {
    error "ECO: unknown ECO_MODE $mode"
}
if {$mode eq "report"} {
    note "misses reported, not repaired (ECO_MODE = report); the routed database passes on unchanged"
    close $::report_file
    return
}

# Threshold-voltage swaps
# A cell swapped for its twin of another threshold voltage keeps its size
# and pins, so the routing stands as it is. Hold is mended by slowing the
# fastest cell on each short path that has setup slack to spare (the
# launching flop included, since many scan links have no cell between the
# flops), and slew by speeding up the driver of each net over its limit.
# The cell ECO below, whose detailed route in this OpenROAD starts over on
# the whole block, is left for what swaps cannot mend.
proc vt_twin {master step} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    # Each corner's library holds its own copy; the first stands for both.
    set twin [get_lib_cells -quiet $stem[lindex $order $index]]
    return [expr {[llength $twin] ? [lindex $twin 0] : ""}]
}

# A path end from find_timing_paths is freed as soon as the timer searches
# again, which a slack query or a swap makes it do: reading one after that
# stopped the timer with signal 11 in PathExpanded. The output pins of every
# short path are therefore read first, and slacks and swaps come after.
proc swap_for_hold {margin} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
            -group_path_count 5000 -endpoint_path_count 1] {
        set outputs {}
        foreach point [lrange [get_property $path_end points] 0 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend outputs [get_full_name $pin]
            }
        }
        lappend paths $outputs
    }
    set chosen [dict create]
    foreach outputs $paths {
        set best ""
        foreach name $outputs {
            set pin [get_pins $name]
            set cell [get_cells -of_objects $pin]
            set twin [vt_twin [get_property $cell ref_name] 1]
            set spare [get_property $pin slack_max]
            if {$twin eq "" || $spare eq "" || $spare < 15.0} {
                continue
            }
            if {$best eq "" || $spare > [lindex $best 0]} {
                set best [list $spare $cell $twin]
            }
        }
        if {$best ne ""} {
            dict set chosen [get_full_name [lindex $best 1]] [get_name [lindex $best 2]]
        }
    }
    dict for {cell twin} $chosen {
        note "hold: [get_property [get_cells $cell] ref_name] $cell becomes $twin"
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$twin] 0]
    }
    return [dict size $chosen]
}

proc swap_for_slew {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set swaps 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set twin [vt_twin [get_property $cell ref_name] -1]
            if {$twin ne ""} {
                replace_cell $cell $twin
                incr swaps
            }
        }
    }
    return $swaps
}

if {$mode in {swaps cells} && $ports == 0} {
    set swaps 0
    for {set round 0} {$round < 8} {incr round} {
        set hold_swaps [swap_for_hold 5.0]
        set slew_swaps [swap_for_slew]
        incr swaps [expr {$hold_swaps + $slew_swaps}]
        lassign [misses] setup hold slews caps ports
        note [format "swap round %d: %d for hold, %d for slew; setup %.1f ps, hold %.1f ps, %d slew misses" \
            $round $hold_swaps $slew_swaps $setup $hold $slews]
        if {$hold >= 0 && $slews == 0 && $caps == 0 || $hold_swaps + $slew_swaps == 0} {
            break
        }
    }
    if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
        note "mended by $swaps threshold-voltage swaps; the routing stands as it is"
        close $::report_file
        return
    }
}
if {$mode eq "swaps"} {
    note [format "swaps left setup %.1f ps, hold %.1f ps, %d slew and %d load misses, %d outputs without a buffer; the database passes on with the swaps made (ECO_MODE = cells goes further)" \
        $setup $hold $slews $caps $ports]
    close $::report_file
    return
}

# Pins and places of every net, to find the nets that an edit touched
proc net_terminals {} {
    set terminals [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set terminals [$net getName] [lsort $pins]
    }
    return $terminals
}

# Edits
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set terminals_before [net_terminals]
note "pins of [dict size $terminals_before] nets recorded"
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental

foreach port [unbuffered_outputs] {
    set net [$port getNet]
    set name [string map {[ _ ] _} [$port getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "eco_port_buffer_$name"]
    set port_net [odb::dbNet_create $block "eco_port_net_$name"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
repair_design_helper
# The route stage drops the flow's slack margins, so the ECO gives its own.
if {$setup < 0} {
    repair_timing_helper -setup -setup_margin 0
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {$hold < 0} {
    repair_timing_helper -hold -hold_margin 5
}

# Places for new and resized cells
# Every other cell stays where routing left it. A new cell takes the place
# of the nearest run of filler and decap cells of exactly its width, so
# that no other cell moves and no filler is created.
# A resized cell first grows over the fillers beside it. Decap metal was
# routed around, so a new cell's pins can still meet a wire there, which
# the detailed route below repairs.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fills [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        set box [$inst getBBox]
        dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
dict for {row cells} $fills {
    dict set fills $row [lsort -integer -index 0 $cells]
}

# The fillers from the index-th one on in a row whose widths add up to
# exactly width, or nothing
proc exact_run {cells index width} {
    set names {}
    set start [lindex $cells $index 0]
    set end $start
    for {set i $index} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] left right name
        if {$left != $end} {
            return {}
        }
        lappend names $name
        set end $right
        if {$end - $start == $width} {
            return $names
        }
        if {$end - $start > $width} {
            return {}
        }
    }
    return {}
}

proc take_fillers {row names} {
    set block [ord::get_db_block]
    set kept {}
    foreach cell [dict get $::fills $row] {
        if {[lindex $cell 2] in $names} {
            odb::dbInst_destroy [$block findInst [lindex $cell 2]]
        } else {
            lappend kept $cell
        }
    }
    dict set ::fills $row $kept
}

set ::fills $fills
# The list is made first, since taking fillers destroys instances.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set vacated {}
foreach inst $changed {
    set name [$inst getName]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y

    # A resized cell grows over the fillers on its right.
    if {[dict exists $masters $name]} {
        set old_width [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]
        set growth [expr {$width - $old_width}]
        if {$growth <= 0} {
            continue
        }
        if {[dict exists $::fills $y]} {
            set cells [dict get $::fills $y]
            set index [lsearch -exact -integer -index 0 $cells [expr {$x + $old_width}]]
            if {$index >= 0} {
                set names [exact_run $cells $index $growth]
                if {[llength $names] > 0} {
                    take_fillers $y $names
                    continue
                }
            }
        }
        lappend vacated [list $x $y $old_width [$inst getOrient] [dict get $masters $name]]
    }

    # Search from the nearest row of the core, since repair and the port
    # buffers may leave a cell over a macro or at the die's edge.
    set core [$block getCoreArea]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    set best {}
    foreach reach {10 40 200} {
        for {set step -$reach} {$step <= $reach} {incr step} {
            set row [expr {$y + $step * $row_height}]
            if {![dict exists $::fills $row]} {
                continue
            }
            set cells [dict get $::fills $row]
            for {set index 0} {$index < [llength $cells]} {incr index} {
                set left [lindex $cells $index 0]
                set distance [expr {abs($left - $x) + abs($row - $y)}]
                if {$best ne "" && $distance >= [lindex $best 0]} {
                    continue
                }
                set names [exact_run $cells $index $width]
                if {[llength $names] > 0} {
                    set orient [[$block findInst [lindex $names 0]] getOrient]
                    set best [list $distance $left $row $orient $names]
                }
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "ECO: no run of fillers holds [$inst getName]"
    }
    lassign $best distance left row orient names
    take_fillers $row $names
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $left $row
    if {$status in {FIRM LOCKED}} {
        $inst setPlacementStatus $status
    }
}

# A resized cell that had to move leaves its old place to one-site fillers.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set plugged 0
foreach place $vacated {
    lassign $place x y width orient master
    regexp {_ASAP7_75t_(\w+)$} $master -> flavour
    set filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
    for {set site $x} {$site < $x + $width} {incr site $site_width} {
        set cell [odb::dbInst_create $block $filler "eco_plug_$plugged"]
        $cell setOrient $orient
        $cell setLocation $site $y
        $cell setPlacementStatus PLACED
        incr plugged
    }
}
note "new or resized cells: [llength $changed], of them moved off their old place: [llength $vacated]"
check_placement -verbose
global_connect

# Wires of the touched nets
set terminals_after [net_terminals]
set touched 0
dict for {name pins} $terminals_after {
    if {[dict exists $terminals_before $name] && [dict get $terminals_before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
global_route -end_incremental
note "nets rerouted: $touched"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after the ECO route"
}

extracted_timing
lassign [misses] setup hold slews caps ports
note [format "after: setup %.1f ps, hold %.1f ps, %d slew and %d load misses, %d outputs without a buffer" \
    $setup $hold $slews $caps $ports]
close $::report_file
