# Clock net rules
# The tree builder gives each root net a double-spacing rule of its own, 242
# in all. Global routing then counted 200 tracks used on those nets in gcells
# of 13 to 21 and did not converge, so the rules are taken off before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "Non-default rules taken off $cleared clock nets"
