# Tables of the final database for the integration notes, one FIGURES_STEP
# a session, written to FIGURES_FOLDER
#   layout:  pins.tsv (every signal port's side, layer and pin centre),
#            straps.tsv (the supply pins' M8 and M9 straps) and kinds.tsv
#            (every instance's kind, as the cell census counts it)
#   margins: margins_CORNER.tsv, with FIGURES_CORNER slow or fast: the mean
#            clock arrival at the registers and every port's worst slack in
#            the functional mode, with the constraints as sign-off reads
#            them (BUFx2 drivers, port delays from the mean arrival)
set folder $::env(FIGURES_FOLDER)
source $::env(PLATFORM_TCL)

# A table written whole, or not at all
proc write_table {file header rows} {
    set channel [open $file.partial w]
    puts $channel [join $header \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    file rename -force $file.partial $file
    puts "[llength $rows] rows written to $file"
}

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

switch $::env(FIGURES_STEP) {
    layout {
        read_db $::env(FIGURES_ODB)
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set width [$die xMax]
        set height [$die yMax]

        # Signal pins: one shape each, on the die edge
        set rows {}
        set straps {}
        foreach terminal [$block getBTerms] {
            set name [$terminal getName]
            set boxes {}
            foreach pin [$terminal getBPins] {
                foreach box [$pin getBoxes] {
                    lappend boxes $box
                }
            }
            if {[$terminal getSigType] in {POWER GROUND}} {
                foreach box $boxes {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni {M8 M9}} {
                        error "supply pin $name has a shape on $layer"
                    }
                    lappend straps [list $name $layer [microns [$box xMin]] [microns [$box yMin]] \
                        [microns [$box xMax]] [microns [$box yMax]]]
                }
                continue
            }
            if {[llength $boxes] != 1} {
                error "port $name has [llength $boxes] pin shapes, not one"
            }
            set box [lindex $boxes 0]
            set sides {}
            if {[$box xMin] == 0} { lappend sides west }
            if {[$box xMax] == $width} { lappend sides east }
            if {[$box yMax] == $height} { lappend sides north }
            if {[$box yMin] == 0} { lappend sides south }
            if {[llength $sides] != 1} {
                error "port $name touches [llength $sides] edges of the die"
            }
            lappend rows [list $name [string tolower [$terminal getIoType]] [lindex $sides 0] \
                [[$box getTechLayer] getName] \
                [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        write_table $folder/pins.tsv {port direction side layer x y} $rows
        write_table $folder/straps.tsv {net layer left bottom right top} $straps

        # Instances by kind
        source [file join [file dirname [info script]] cell_kinds.tcl]
        set rows {}
        foreach inst [$block getInsts] {
            lappend rows [list [$inst getName] [[$inst getMaster] getName] [kind $inst]]
        }
        write_table $folder/kinds.tsv {instance cell kind} $rows
    }

    margins {
        set corner $::env(FIGURES_CORNER)
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty $library
        }
        read_db $::env(FIGURES_ODB)
        read_spef $::env(FIGURES_SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(FUNC_SDC)

        set rows {}
        foreach clock {clk ring_clk} {
            lappend rows [list mean $clock [format %.2f [mean_clock_arrival $clock]] "" "" ""]
        }
        foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
            foreach port $ports {
                set row [list port [get_full_name $port]]
                foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                    set slack [get_property $port $property]
                    lappend row [expr {[string is double -strict $slack] ? [format %.2f $slack] : $slack}]
                }
                lappend rows $row
            }
        }
        write_table $folder/margins_$corner.tsv {kind name setup_rise setup_fall hold_rise hold_fall} $rows
    }

    default {
        error "unknown step $::env(FIGURES_STEP)"
    }
}
