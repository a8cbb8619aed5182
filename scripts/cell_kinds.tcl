# Kind of an instance, by its master and the name that the flow gave it:
# physical (fill, decap, tap, end cap), macro, hold, tree, port, flop, gate
# or logic. The cell census and the hand-off figures count by these kinds.
proc kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    foreach {pattern kind} {
        TAPCELL* physical FILLER* physical DECAP* physical PHY_EDGE* physical
    } {
        if {[string match $pattern $master] || [string match $pattern $name]} {
            return $kind
        }
    }
    foreach {pattern kind} {
        hold* hold clkbuf* tree clkload* tree clock_leaf_buffer* tree sram_clock_buffer* tree
        gate_delay_buffer* tree clock_cluster_buffer* tree delaybuf* tree input* port output* port port_buffer* port eco_port_buffer* port
    } {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    if {[string match SDFH* $master]} {
        return flop
    }
    if {[string match ICG* $master]} {
        return gate
    }
    return logic
}
