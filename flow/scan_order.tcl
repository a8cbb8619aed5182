# Chains in clock-leaf order
# Sourced by the clock tree hook, once the leaves exist and before timing
# repair. Each chain keeps its strip of flops from the stitch after global
# placement (sixteen strips of equal count by x), but the flops of one leaf
# now follow each other, so that most scan links join two flops on the same
# leaf net and need no hold delay. A synchronizer's second stage still
# follows its first, and no chain ends on a first stage.

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]

# Buffers that an earlier repair put on the old scan links and that drive
# nothing once the links are gone
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
    return $removed
}

set domains [scan_flops_by_clock]
set flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $flops]
set links 0
set leaf_changes 0
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last [expr {($chain + 1) * $count / 16 - 1}]
    lassign [leaf_order [lrange $flops $first $last]] order leaves
    stitch $order "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr links [expr {[llength $order] - 1}]
    incr leaf_changes [expr {$leaves - 1}]
}
lassign [leaf_order [dict get $domains ring_clk]] order leaves
stitch $order ring_scan_in ring_scan_out
incr links [expr {[llength $order] - 1}]
incr leaf_changes [expr {$leaves - 1}]
utl::info FLW 925 "Restitched $count clk flops into 16 chains and [llength $order] ring_clk flops into one, in leaf order: $leaf_changes of $links scan links change leaf."
utl::info FLW 926 "Buffers left idle by the old scan links and removed: [remove_idle_buffers]"
