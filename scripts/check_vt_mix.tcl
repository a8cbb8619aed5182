# SLVT share of the logic instances, fill, tap and decap cells and macros excluded
# Usage: openroad -exit -no_init scripts/check_vt_mix.tcl with DATABASE set
read_db $::env(DATABASE)
set limit_pct 28.0

set logic 0
set slvt 0
set lvt 0
set rvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr logic
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { incr slvt }
        {_ASAP7_75t_L$} { incr lvt }
        {_ASAP7_75t_R$} { incr rvt }
        default {
            puts "VT FAIL: cell $name of [$inst getName] has no known Vt"
            exit 1
        }
    }
}

if {$logic == 0} {
    puts "VT FAIL: no logic instances in $::env(DATABASE)"
    exit 1
}
set share [expr {100.0 * $slvt / $logic}]
puts [format "Logic instances %d: SLVT %d (%.1f%%), LVT %d, RVT %d" $logic $slvt $share $lvt $rvt]
if {$share > $limit_pct} {
    puts [format "VT FAIL: SLVT share %.1f%% above %.1f%%" $share $limit_pct]
    exit 1
}
puts "VT PASS"
