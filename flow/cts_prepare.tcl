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
# from the gate down, and halves a gate's region until a leaf holds 15
# sinks or fewer: a gate of 64 registers got a root and eight leaf BUFx8
# and seven dummy loads (run final-10, whose tree took 19.2 mW of its
# 99.9 mW at TT). Where a gate's registers spread over the die, its leaf
# buffers were also legalized to the macros' edges, up to 100 um from their
# flops (run final-6). The registers of every gate, and the ungated ones,
# are therefore split into clusters of at most cluster_size, each within
# cluster_reach of its first register, taken in order of x, so that no
# cluster spans a macro (33 um wide, with its halo 37 um). Each cluster
# gets a buffer at its centre on a net of its own, which the tree builder
# takes as a sink and leaves alone, and the tree stage delays an early
# cluster as it delays an early gate.
# Hook scripts run inside a procedure, so the settings are global.
source [file join [file dirname [info script]] clock_groups.tcl]
set ::cluster_units [[ord::get_db_block] getDbUnitsPerMicron]
set ::cluster_reach [expr {20.0 * $::cluster_units}]
set ::cluster_size 24
set ::clock_cluster_buffers {}
set ::clock_cluster_nets {}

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

proc cluster_registers {net label} {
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
    set clusters [location_groups $entries $::cluster_reach $::cluster_size]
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
        lappend ::clock_cluster_nets [$cluster_net getName]
    }
    puts [format "Register clusters: %s, %d registers over %.0f um in %d clusters" \
        $label [llength $pins] [expr {$span / $units}] [llength $clusters]]
    return [llength $clusters]
}

# Gated registers first, then the ungated ones on the clock net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        cluster_registers [[$inst findITerm GCLK] getNet] [$inst getName]
    }
}
cluster_registers [$block findNet clk] "ungated registers of clk"
puts "Register cluster buffers: [llength $::clock_cluster_buffers]"

# Clusters as finished leaves
# Each cluster net is one buffer with at most cluster_size registers within
# cluster_reach, which a BUFx8 drives at about 40 ps of slew at TT on the
# estimate. The tree builder would give it a root and leaves of its own.
set_cts_config -skip_nets $::clock_cluster_nets
