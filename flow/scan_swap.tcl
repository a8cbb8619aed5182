# Scan flops
# Every flop becomes an SDFHx1 with its scan enable on scan_en. SDFH has only
# QN, as the DFFHQN that synthesis maps to, so the function keeps its
# polarity. The scan inputs stay open until the chains are stitched after
# global placement.

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "scan_en drives nothing, so the scan flops would have no enable."
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
        continue
    }
    if {![string match DFFHQNx*_ASAP7_75t_* $master_name]} {
        utl::error FLW 912 "[$inst getName] is a $master_name, which has no scan twin."
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm SE] connect $scan_enable
    if {$output ne "NULL"} {
        [$scan_flop findITerm QN] connect $output
    }
    incr swapped
}
utl::info FLW 913 "Swapped $swapped flops for SDFHx1_ASAP7_75t_L."

# The supply pins of the new cells
global_connect
