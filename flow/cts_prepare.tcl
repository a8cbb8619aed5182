# SRAM clock pins off the tree
# The tree builder puts the macros on the clock gates' tree, level with the
# gates, which clocked them no earlier than the flops that drive them. The
# macro clock pins leave the clock net for the build and return afterwards on
# an early branch.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend ::sram_clock_pins $pin
        $pin disconnect
    }
}
puts "SRAM clock pins taken off the clock net: [llength $::sram_clock_pins]"

# Reset synchronizer at its pin
# rst_n is bounded by one clk period from the pin to the synchronizer's
# first stage, ignoring clock latency, while its outside delay counts from
# the mean clock arrival, so every ps of insertion delay comes off that
# bound. Placement left the port's input buffer and the first stage 66 um
# from the pin (run final-7), where the port net alone took 57 ps at SS,
# and trial cts-12's register clusters raised the insertion delay by
# 24 ps, which left that path 33 ps short on the estimate. Both cells move
# beside the pin, next to the macro under it, before the tree is built; the
# tree stage's legalization then places them.
proc beside_pin {port_name} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set port [$block findBTerm $port_name]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - 2 * $units))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 1 * $units))}]
    # Out of any macro and its halo, to the nearer side
    set halo [expr {3 * $units}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getBBox]
        if {$x > [$macro xMin] - $halo && $x < [$macro xMax] + $halo
                && $y > [$macro yMin] - $halo && $y < [$macro yMax] + $halo} {
            if {$x - [$macro xMin] < [$macro xMax] - $x} {
                set x [expr {[$macro xMin] - $halo - 2 * $units}]
            } else {
                set x [expr {[$macro xMax] + $halo}]
            }
        }
    }
    return [list $x $y]
}

set block [ord::get_db_block]
lassign [beside_pin rst_n] reset_x reset_y
set reset_cells 0
foreach pin [[[$block findBTerm rst_n] getNet] getITerms] {
    if {![$pin isInputSignal]} {
        continue
    }
    set buffer [$pin getInst]
    $buffer setLocation $reset_x $reset_y
    $buffer setPlacementStatus PLACED
    incr reset_cells
    foreach load [[[$buffer getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal]} {
            [$load getInst] setLocation [expr {$reset_x + [$block getDbUnitsPerMicron]}] $reset_y
            [$load getInst] setPlacementStatus PLACED
            incr reset_cells
        }
    }
}
puts [format "Reset synchronizer beside rst_n: %d cells at (%.1f, %.1f)" $reset_cells \
    [expr {double($reset_x) / [$block getDbUnitsPerMicron]}] [expr {double($reset_y) / [$block getDbUnitsPerMicron]}]]

# Register clusters
# The tree builder gives each clock gate a tree of its own, balanced only
# from the gate down. Where a gate's registers spread over the die, its leaf
# buffers wanted places over the macros, were legalized to the macros' edges
# and left flops up to 100 um from their leaf: run final-6's LLR staging
# group 11 (64 registers from x = 2 to 218 um) then spanned 84 ps routed,
# the whole block's skew. The ungated registers, most of them port
# registers at both die edges, shared one tree built the same way, whose
# level-one nets took seven and eight long-leaf buffers and 70 ps of slew,
# so the west port registers came 31 to 35 ps after the mean. Such a set of
# registers is split into clusters, each within cluster_reach of its first
# register, taken in order of x, so that no cluster spans a macro (33 um
# wide, with its halo 37 um); trial cts-12's square bins of 45 um put flops
# from both sides of SRAM bank 3 in one cluster, whose tree then carried
# 96 ps of slew. Each cluster gets a buffer at its centre on a net of its
# own; the tree builder builds each cluster's tree locally, as below a
# gate, and the tree stage delays an early cluster as it delays an early
# gate.
# Hook scripts run inside a procedure, so the settings are global.
set ::cluster_units [[ord::get_db_block] getDbUnitsPerMicron]
set ::cluster_reach [expr {20.0 * $::cluster_units}]
set ::cluster_span [expr {100.0 * $::cluster_units}]
set ::clock_cluster_buffers {}

# Register clock pins on a net, macros, gates and buffers left out
proc register_clock_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set master [[$pin getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]
                || [string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc cluster_registers {net label always} {
    set block [ord::get_db_block]
    set units $::cluster_units
    set pins [register_clock_pins $net]
    if {[llength $pins] < 2} {
        return 0
    }
    set entries {}
    foreach pin $pins {
        lassign [$pin getAvgXY] ok x y
        lappend entries [list $pin $x $y]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {!$always && $span <= $::cluster_span} {
        return 0
    }
    set clusters {}
    foreach entry [lsort -real -index 1 $entries] {
        lassign $entry pin x y
        set placed 0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            lassign [lindex [lindex $clusters $i] 0] first first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $::cluster_reach} {
                lset clusters $i [concat [lindex $clusters $i] [list $entry]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $entry]
        }
    }
    foreach cluster $clusters {
        set index [llength $::clock_cluster_buffers]
        set count [llength $cluster]
        set master [expr {$count > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_cluster_buffer_$index]
        set cluster_net [odb::dbNet_create $block clock_cluster_$index]
        $cluster_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $cluster_net
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $cluster {
            lassign $entry pin x y
            $pin disconnect
            $pin connect $cluster_net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $buffer setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
        $buffer setPlacementStatus PLACED
        lappend ::clock_cluster_buffers [$buffer getName]
    }
    puts [format "Register clusters: %s, %d registers over %.0f um in %d clusters" \
        $label [llength $pins] [expr {$span / $units}] [llength $clusters]]
    return [llength $clusters]
}

# Gated registers first, then the ungated ones on the clock net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        cluster_registers [[$inst findITerm GCLK] getNet] [$inst getName] 0
    }
}
cluster_registers [$block findNet clk] "ungated registers of clk" 1
puts "Register cluster buffers: [llength $::clock_cluster_buffers]"
