# Clock pins grouped by place
# Entries are {pin x y}. Taken in order of x, each joins the first group
# whose first entry lies within reach (Manhattan, database units) and that
# holds fewer than size entries (no limit at 0), or starts a group.
proc location_groups {entries reach {size 0}} {
    set groups {}
    foreach entry [lsort -real -index 1 $entries] {
        lassign $entry pin x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            set group [lindex $groups $i]
            lassign [lindex $group 0] first first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $reach
                    && ($size == 0 || [llength $group] < $size)} {
                lset groups $i [concat $group [list $entry]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $entry]
        }
    }
    return $groups
}
