# Hand-off view HANDOFF_VIEW of HANDOFF_ODB, written to HANDOFF_FILE
set view $::env(HANDOFF_VIEW)
set view_file $::env(HANDOFF_FILE)
source $::env(PLATFORM_TCL)

switch $view {
    abstract {
        read_db $::env(HANDOFF_ODB)
        write_abstract_lef -bloat_occupied_layers $view_file

        # Supply layers
        # M8 and M9 carry only the supply straps, which are the block's pins,
        # but the writer obstructs every occupied layer over the whole block.
        # Their obstructions are taken out, or the top could not strap onto
        # the pins.
        set channel [open $view_file]
        set lines [split [read $channel] \n]
        close $channel
        set kept {}
        set obstruction 0
        set supply_layer 0
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set obstruction 1
            } elseif {[regexp {^\s*END\M} $line]} {
                set obstruction 0
                set supply_layer 0
            } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set supply_layer [expr {$layer in {M8 M9}}]
            }
            if {!$supply_layer} {
                lappend kept $line
            }
        }
        set channel [open $view_file w]
        puts -nonewline $channel [join $kept \n]
        close $channel
    }

    netlist {
        read_db $::env(HANDOFF_ODB)

        # Physical-only cells
        # Fill and decap cells are spacers in the kit's LEF, and taps are well taps.
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $view_file
    }

    parasitics {
        foreach library $::env(SLOW_LIB_FILES) {
            read_liberty $library
        }
        read_db $::env(HANDOFF_ODB)

        # Extraction, or the flow's estimate for a trial
        if {$::env(HANDOFF_PARASITICS) eq "extracted"} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            write_spef $view_file

            # write_spef only reports that there is nothing to write when no
            # net has wires, so a missing file is an error here.
            if {![file exists $view_file]} {
                error "no parasitics extracted from $::env(HANDOFF_ODB)"
            }
        } else {
            source $::env(LAYER_PARASITICS_FILE)
            estimate_parasitics -$::env(HANDOFF_PARASITICS) -spef_file $view_file
        }
    }

    timing {
        set corner $::env(HANDOFF_CORNER)
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty $library
        }
        read_db $::env(HANDOFF_ODB)
        read_spef $::env(HANDOFF_SPEF)

        # Ports without driving cells
        # write_timing_model counts a port's driving cell into its arcs, and
        # the top counts its own driver into the same pin capacitance again,
        # which hides hold at the top. The constraints are read with
        # set_driving_cell left out.
        proc set_driving_cell {args} {}
        set ::clock_tree_built 1
        read_sdc $::env(FUNC_SDC)

        # The block's own 5% on-chip variation goes into its arcs, as its
        # timing was signed off with it.
        set_timing_derate -early 0.95
        set_timing_derate -late 1.05
        report_worst_slack -max
        report_worst_slack -min

        set library_name reuss_fec_[dict get {slow ss fast ff} $corner]
        write_timing_model -library_name $library_name -cell_name reuss_fec $view_file
    }

    constraints {
        define_corners slow fast
        foreach corner {slow fast} {
            foreach library $::env([string toupper $corner]_LIB_FILES) {
                read_liberty -corner $corner $library
            }
        }
        read_db $::env(HANDOFF_ODB)
        read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
        read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        write_sdc -no_timestamp $view_file
    }

    default {
        error "unknown view $view"
    }
}
