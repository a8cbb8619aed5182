# Gate-tree step of trials power-2 and power-3 (power-3 added the 50 um reach
# test), which stood at the head of flow/cts.tcl, ahead of "Clocks
# propagated"; not in the flow, see runs/power.rst
# Gate trees
# Below a gate the tree builder puts two levels of buffers ahead of the
# gate's two to four cluster buffers (trial power-1: 238 gates, 864 tree
# buffers in all), which the gate drives as well by itself. Those buffers
# are taken out, and the late-branch and early-gate steps below balance
# the gates again against the ungated clusters.
proc tree_buffers_below {net} {
    set buffers {}
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set output [$inst getFirstOutput]
        if {[string match clkbuf_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lassign [tree_buffers_below [$output getNet]] more_buffers more_sinks
            lappend buffers $inst {*}$more_buffers
            lappend sinks {*}$more_sinks
        } else {
            lappend sinks $pin
        }
    }
    return [list $buffers $sinks]
}

# Only a compact gate drives its clusters itself. Trial power-2 also took
# the buffers out below the LLR staging gates, whose registers span the die,
# and at global route a cluster of staging group 4 clocked 58.6 ps after the
# mean at SS at the end of the gate's long net.
set gate_sink_limit 4
set gate_reach [expr {50.0 * [$block getDbUnitsPerMicron]}]
set bypassed_gates 0
set gate_tree_buffers [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [tree_buffers_below [[$inst findITerm GCLK] getNet]] buffers sinks
    if {![llength $buffers] || [llength $sinks] > $gate_sink_limit} {
        continue
    }
    lassign [[$inst findITerm GCLK] getAvgXY] ok gate_x gate_y
    set far 0
    foreach pin $sinks {
        lassign [$pin getAvgXY] ok x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_reach} {
            set far 1
        }
    }
    if {$far} {
        continue
    }
    foreach buffer $buffers {
        dict set gate_tree_buffers [$buffer getName] 1
    }
    incr bypassed_gates
}

# The resizer removes them, so that timing sees every change. Editing the
# database directly crashed the repair below (trial power-2a). The cells are
# passed as objects: remove_buffers strips every buffer, the tree too, when
# no name matches, and bracketed names did not match by name.
set removed_cells {}
foreach cell [get_cells -quiet clkbuf_*] {
    if {[dict exists $gate_tree_buffers [[sta::sta_to_db_inst $cell] getName]]} {
        lappend removed_cells $cell
    }
}
if {[llength $removed_cells] != [dict size $gate_tree_buffers]} {
    error "gate trees: [dict size $gate_tree_buffers] buffers found, [llength $removed_cells] matched"
}
if {[llength $removed_cells]} {
    remove_buffers {*}$removed_cells
}
set removed_buffers [llength $removed_cells]
puts "Gate trees: $removed_buffers tree buffers taken out below $bypassed_gates gates"

