# Hand-off views in VIEWS against the final database, one VIEWS_STEP a session
set views $::env(VIEWS)
set checks $::env(VIEWS_CHECKS)
source $::env(PLATFORM_TCL)

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.0005}]
}

# Side, layers and part of the edge that the pin plan gives a signal port
proc planned {name} {
    if {[regexp {^west_llr\[(\d+)\]$} $name -> bit]} {
        return [list west {M4 M6} [expr {$bit < 384 ? "north" : "south"}]]
    }
    if {$name in {west_valid west_hold}} {
        return {west {M4 M6} middle}
    }
    if {[regexp {^east_data\[(\d+)\]$} $name -> bit]} {
        return [list east {M4 M6} [expr {$bit / 10 < 12 ? "north" : "south"}]]
    }
    if {[regexp {^east_flag\[(\d+)\]$} $name -> symbol]} {
        return [list east {M4 M6} [expr {$symbol < 12 ? "north" : "south"}]]
    }
    if {$name eq "east_valid"} {
        return {east {M4 M6} middle}
    }
    return {north {M5 M7} any}
}

# Nominal voltage and temperature in the header of a Liberty file
proc operating_point {file} {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set header [read $channel 20000]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $header -> voltage]
            || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature]} {
        error "$file gives no nominal voltage and temperature"
    }
    return [list $voltage $temperature]
}

# Whether the boxes cover the rectangle from 0,0 to width,height
proc covers {boxes width height} {
    set xs [list 0.0 $width]
    set ys [list 0.0 $height]
    foreach box $boxes {
        lassign $box left bottom right top
        lappend xs $left $right
        lappend ys $bottom $top
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        if {$x <= 0 || $x >= $width} continue
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            if {$y <= 0 || $y >= $height} continue
            set inside 0
            foreach box $boxes {
                lassign $box left bottom right top
                if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

switch $::env(VIEWS_STEP) {
    layout {
        read_db $::env(VIEWS_ODB)
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set die_width [ord::dbu_to_microns [$die dx]]
        set die_height [ord::dbu_to_microns [$die dy]]
        puts [format "Die of %s: %.3f x %.3f um" $::env(VIEWS_ODB) $die_width $die_height]
        if {[$die xMin] != 0 || [$die yMin] != 0} {
            fail "the die does not start at 0,0, so the abstract's origin is off"
        }

        # Abstract, read line by line
        # Every statement that write_abstract_lef writes is known here, and
        # any other line fails, so a changed writer is seen.
        set lef_file $views/reuss_fec.lef
        set channel [open $lef_file]
        set lines [split [read $channel] \n]
        close $channel
        set macro ""
        set size {}
        set pins [dict create]
        set pin_shapes [dict create]
        set obstructions [dict create]
        set section header
        set pin ""
        set layer ""
        set number 0
        foreach line $lines {
            incr number
            set words [regexp -all -inline {\S+} $line]
            if {![llength $words]} continue
            set keyword [lindex $words 0]
            if {$section eq "header" && ($keyword in {VERSION BUSBITCHARS DIVIDERCHAR UNITS DATABASE}
                    || [join $words] eq "END UNITS")} {
                continue
            }
            if {$section eq "macro" && $keyword in {FOREIGN CLASS}} {
                continue
            }
            if {$section eq "header" && $keyword eq "MACRO"} {
                set macro [lindex $words 1]
                set section macro
            } elseif {$section eq "macro" && [regexp {^SIZE (\S+) BY (\S+) ;$} [join $words] -> width height]} {
                set size [list $width $height]
            } elseif {$section eq "macro" && $keyword eq "PIN"} {
                set pin [lindex $words 1]
                dict set pins $pin {direction "" use ""}
                set section pin
            } elseif {$section eq "pin" && $keyword eq "DIRECTION"} {
                dict set pins $pin direction [lindex $words 1]
            } elseif {$section eq "pin" && $keyword eq "USE"} {
                dict set pins $pin use [lindex $words 1]
            } elseif {$section eq "pin" && $keyword eq "PORT"} {
                set section port
            } elseif {$section in {port obstruction} && $keyword eq "LAYER"} {
                set layer [lindex $words 1]
            } elseif {$section in {port obstruction} && [regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} [join $words] -> left bottom right top]} {
                if {$layer eq ""} {
                    fail "$lef_file line $number: RECT before LAYER"
                } elseif {$section eq "port"} {
                    dict lappend pin_shapes $pin [list $layer [list $left $bottom $right $top]]
                } else {
                    dict lappend obstructions $layer [list $left $bottom $right $top]
                }
            } elseif {$section eq "port" && $keyword eq "END" && [llength $words] == 1} {
                set section pin
                set layer ""
            } elseif {$section eq "pin" && $keyword eq "END" && [lindex $words 1] eq $pin} {
                set section macro
            } elseif {$section eq "macro" && $keyword eq "OBS"} {
                set section obstruction
            } elseif {$section eq "obstruction" && $keyword eq "END" && [llength $words] == 1} {
                set section macro
                set layer ""
            } elseif {$section eq "macro" && $keyword eq "END" && [lindex $words 1] eq $macro} {
                set section library
            } elseif {$section eq "library" && [join $words] eq "END LIBRARY"} {
                set section end
            } else {
                fail "$lef_file line $number not read: [string trim $line]"
            }
        }
        if {$section ne "end"} {
            fail "$lef_file ends inside its $section section"
        }

        # Outline
        if {$macro ne [$block getName]} {
            fail "the abstract's macro is '$macro', the database's block [$block getName]"
        }
        if {![llength $size]} {
            fail "the abstract has no SIZE"
        } else {
            lassign $size width height
            puts "Abstract $macro: SIZE $width BY $height"
            if {![near $width $die_width] || ![near $height $die_height]} {
                fail [format "SIZE %s BY %s differs from the die, %.3f x %.3f um" $width $height $die_width $die_height]
            }
        }

        # Signal pins against the database and the pin plan
        set middle [expr {$die_height / 2.0}]
        set terminals [dict create]
        foreach terminal [$block getBTerms] {
            if {[$terminal getSigType] in {POWER GROUND}} continue
            set shapes {}
            foreach pin_shape [$terminal getBPins] {
                foreach box [$pin_shape getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] \
                        [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]]
                }
            }
            dict set terminals [$terminal getName] [list [$terminal getIoType] $shapes]
        }
        set signal_pins 0
        dict for {name pin_data} $pins {
            if {[dict get $pin_data use] in {POWER GROUND}} continue
            incr signal_pins
            if {![dict exists $terminals $name]} {
                fail "pin $name of the abstract is not a port of the database"
                continue
            }
            lassign [dict get $terminals $name] direction database_shapes
            if {[dict get $pin_data direction] ne $direction} {
                fail "pin $name is [dict get $pin_data direction] in the abstract, $direction in the database"
            }
            set shapes [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
            if {[llength $shapes] != [llength $database_shapes]} {
                fail "pin $name has [llength $shapes] shapes in the abstract, [llength $database_shapes] in the database"
            } else {
                foreach shape $shapes database_shape $database_shapes {
                    set same [expr {[lindex $shape 0] eq [lindex $database_shape 0]}]
                    foreach value [lindex $shape 1] database_value [lindex $database_shape 1] {
                        set same [expr {$same && [near $value $database_value]}]
                    }
                    if {!$same} {
                        fail "pin $name is at $shape in the abstract, at $database_shape in the database"
                    }
                }
            }
            lassign [planned $name] side layers part
            foreach shape $shapes {
                lassign $shape layer box
                lassign $box left bottom right top
                set edges {}
                if {[near $left 0]} { lappend edges west }
                if {[near $right $die_width]} { lappend edges east }
                if {[near $top $die_height]} { lappend edges north }
                if {[near $bottom 0]} { lappend edges south }
                set centre [expr {($bottom + $top) / 2.0}]
                if {$edges ne $side} {
                    set touched [expr {[llength $edges] ? [join $edges " and "] : "no"}]
                    fail "pin $name touches the $touched edge, planned $side"
                } elseif {$layer ni $layers} {
                    fail "pin $name is on $layer, planned [join $layers " or "]"
                } elseif {($part eq "north" && $centre <= $middle) || ($part eq "south" && $centre >= $middle)
                        || ($part eq "middle" && abs($centre - $middle) > 1.0)} {
                    fail [format "pin %s is at y = %.3f um, planned in the %s of the %s edge" $name $centre $part $side]
                }
            }
        }
        dict for {name terminal_data} $terminals {
            if {![dict exists $pins $name]} {
                fail "port $name of the database has no pin in the abstract"
            }
        }
        puts "Signal pins: $signal_pins in the abstract, [dict size $terminals] in the database"

        # Supply pins
        # The M8 and M9 straps are the pins. The top straps onto M9, so
        # every net needs M9 straps over the full height.
        foreach {net use} {VDD POWER VSS GROUND} {
            if {![dict exists $pins $net] || [dict get $pins $net use] ne $use} {
                fail "the abstract has no $use pin $net"
                continue
            }
            set straps 0
            foreach shape [expr {[dict exists $pin_shapes $net] ? [dict get $pin_shapes $net] : {}}] {
                lassign $shape layer box
                lassign $box left bottom right top
                if {$layer ni {M8 M9}} {
                    fail "supply pin $net has a shape on $layer"
                }
                if {$layer eq "M9" && [near $bottom 0] && [near $top $die_height]} {
                    incr straps
                }
            }
            puts "$net: $straps M9 straps over the full height"
            if {$straps == 0} {
                fail "supply pin $net has no M9 strap over the full height"
            }
        }

        # Obstructions
        # Routing layers M1 to M7 are obstructed over the whole outline, and
        # the supply layers not at all, so that the top can strap onto M9.
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {![dict exists $obstructions $layer]} {
                fail "the abstract does not obstruct $layer"
            } elseif {![covers [dict get $obstructions $layer] $die_width $die_height]} {
                fail "the obstruction on $layer leaves part of the outline open"
            }
        }
        foreach layer {M8 M9} {
            if {[dict exists $obstructions $layer]} {
                fail "the abstract obstructs $layer, where the supply pins are"
            }
        }
        puts "Obstructed layers: [lsort [dict keys $obstructions]]"
    }

    timing {
        set side $::env(VIEWS_SIDE)
        set corner $::env(VIEWS_CORNER)
        set mode $::env(SIGNOFF_MODE)
        read_lef $::env(TECH_LEF)

        if {$side eq "flat"} {
            read_lef $::env(SC_LEF)
            foreach lef $::env(ADDITIONAL_LEFS) {
                read_lef $lef
            }
            foreach library $::env([string toupper $corner]_LIB_FILES) {
                read_liberty $library
            }
            read_verilog $views/reuss_fec.v
            link_design reuss_fec
            read_spef $::env(VIEWS_SPEF)

            # Parasitics on every net
            # Only the tree builder's dummy loads may stay unannotated, since
            # their outputs have no net.
            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set report [sta::redirect_string_end]
            set unannotated 0
            foreach line [split $report \n] {
                set name [string trim $line]
                if {$name eq "" || [string match "Found *" $name]} continue
                set pin [get_pins -quiet $name]
                if {$pin eq ""} {
                    fail "unannotated driver $name is not a pin of the netlist"
                } elseif {[$pin net] ne "NULL"} {
                    incr unannotated
                    if {$unannotated <= 5} {
                        fail "the net of $name has no parasitics in $::env(VIEWS_SPEF)"
                    }
                }
            }
            if {$unannotated > 5} {
                fail "[expr {$unannotated - 5}] more nets have no parasitics"
            }
        } else {
            read_lef $views/reuss_fec.lef
            set library_file $views/reuss_fec_[dict get {slow ss fast ff} $corner].lib
            set early_file $views/reuss_fec_[dict get {slow ss fast ff} $corner]_early.lib
            read_liberty -max $library_file
            read_liberty -min $early_file

            # Operating point against the corner's kit libraries
            lassign [operating_point [lindex $::env([string toupper $corner]_LIB_FILES) 0]] kit_voltage kit_temperature
            foreach file [list $library_file $early_file] {
                lassign [operating_point $file] voltage temperature
                puts "Liberty view $file: $voltage V, $temperature C"
                if {$voltage != $kit_voltage || $temperature != $kit_temperature} {
                    fail "the $corner Liberty view $file is at $voltage V and $temperature C, the kit's $corner corner at $kit_voltage V and $kit_temperature C"
                }
            }

            # Liberty pins against the abstract
            set master [[ord::get_db] findMaster reuss_fec]
            if {$master eq "NULL"} {
                error "$views/reuss_fec.lef has no macro reuss_fec"
            }
            set supplies {}
            set lef_pins {}
            foreach terminal [$master getMTerms] {
                if {[$terminal getSigType] in {POWER GROUND}} {
                    lappend supplies [$terminal getName]
                } else {
                    lappend lef_pins [$terminal getName]
                }
            }
            # Both views hold the cell; its pins are read from the late one.
            set late_library reuss_fec_[dict get {slow ss fast ff} $corner]
            set library_cell [get_lib_cells -quiet $late_library/reuss_fec]
            if {[llength $library_cell] != 1} {
                error "the Liberty view has no single cell reuss_fec"
            }

            # Top with the Liberty cell as its only instance
            set names {}
            set declarations {}
            set connections {}
            set library_pins {}
            foreach port [get_lib_pins $late_library/reuss_fec/*] {
                set name [get_name $port]
                if {[$port is_bus_bit] || $name in $supplies} continue
                set range ""
                if {[$port is_bus]} {
                    set indices {}
                    set members [$port member_iterator]
                    while {[$members has_next]} {
                        set member [get_name [$members next]]
                        lappend library_pins $member
                        regexp {\[(\d+)\]$} $member -> index
                        lappend indices $index
                    }
                    $members finish
                    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
                } else {
                    lappend library_pins $name
                }
                lappend names $name
                lappend declarations "  [get_property $port direction] $range$name;"
                lappend connections "    .$name\($name\)"
            }
            foreach name [lsort $lef_pins] {
                if {$name ni $library_pins} {
                    fail "pin $name of the abstract is not in the Liberty view"
                }
            }
            foreach name [lsort $library_pins] {
                if {$name ni $lef_pins} {
                    fail "pin $name of the Liberty view is not in the abstract"
                }
            }
            set top_file $checks/top_${corner}_$mode.v
            set channel [open $top_file w]
            puts $channel "module reuss_fec_top ([join $names {, }]);"
            puts $channel [join $declarations \n]
            puts $channel "  reuss_fec u_block ("
            puts $channel [join $connections ",\n"]
            puts $channel "  );"
            puts $channel "endmodule"
            close $channel
            read_verilog $top_file
            link_design reuss_fec_top
        }

        # Constraints
        # Read as before the tree, so that every port delay counts from the
        # clock at the clk pin on both sides: the Liberty cell has no
        # registers to take a mean arrival from. The views were written
        # without driving cells, so both sides leave them out.
        proc set_driving_cell {args} {}
        set ::clock_tree_built 0
        read_sdc $::env(VIEWS_SDC)
        set_propagated_clock [all_clocks]

        # On-chip variation
        # The constraints derate every cell and net by 5%, as sign-off does.
        # The Liberty views were written with that derate, so the top must
        # not derate the block's arcs again.
        if {$side eq "model"} {
            foreach type {cell_delay cell_check} {
                set_timing_derate -$type -early 1.0 [get_lib_cells */reuss_fec]
                set_timing_derate -$type -late 1.0 [get_lib_cells */reuss_fec]
            }
        }

        # OpenSTA passes no rising edge through a clock gate whose test
        # enable is held at 1, which leaves every gated chain flop unclocked
        # in shift. scan_en is held at the scan flops instead, and the gates
        # pass the clock as in the session that wrote the Liberty.
        if {$side eq "flat" && $mode eq "shift"} {
            unset_case_analysis [get_ports scan_en]
            set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
        }

        # Slack at every port
        set table_file $checks/${side}_${corner}_$mode.txt
        set table [open $table_file.partial w]
        puts $table "# $side $corner $mode"
        if {$side eq "flat"} {
            foreach clock {clk ring_clk} {
                puts $table [format "mean %s %.2f" $clock [mean_clock_arrival $clock]]
            }
        }
        foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
            foreach port $ports {
                set values {}
                foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                    set slack [get_property $port $property]
                    lappend values [expr {[string is double -strict $slack] ? [format %.2f $slack] : $slack}]
                }
                puts $table "port [get_full_name $port] $direction [join $values]"
            }
        }
        close $table
        file rename -force $table_file.partial $table_file
        puts "Port slacks written to $table_file"
    }

    default {
        error "unknown step $::env(VIEWS_STEP)"
    }
}

puts "$::env(VIEWS_STEP): $failures failures"
if {$failures} {
    exit 1
}
