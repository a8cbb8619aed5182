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
