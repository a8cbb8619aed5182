# Scan chains
# Sixteen chains on clk, between scan_in[i] and scan_out[i], and one on
# ring_clk, between ring_scan_in and ring_scan_out. The clk flops are cut by
# x into sixteen strips of equal count, one chain a strip, so that each
# chain lies roughly under its pins. A chain runs down the west half of its strip and back up the
# east half, so that it starts and ends near the north edge.

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]

# Every clock gate must open in shift, or the flops behind it stop.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        if {[clock_source $enable] ne "scan_en"} {
            utl::error FLW 921 "Clock gate [$inst getName] has no scan_en on SE, so its flops would not shift."
        }
    }
}

# Scan flops by clock, with their locations
set domains [scan_flops_by_clock]

# Chains of clk
set flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $flops]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last [expr {($chain + 1) * $count / 16 - 1}]
    stitch [chain_order [lrange $flops $first $last]] "scan_in\[$chain\]" "scan_out\[$chain\]"
}
utl::info FLW 923 "Stitched $count clk flops into 16 chains."

# Chain of ring_clk
set flops [dict get $domains ring_clk]
stitch [chain_order $flops] ring_scan_in ring_scan_out
utl::info FLW 924 "Stitched [llength $flops] ring_clk flops into one chain."

# Supply pins of the cells that placement added
global_connect
