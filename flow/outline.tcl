# Core outline from the synthesized netlist
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Scan flops and the clock tree add about 10% to the cells. The core then
# holds cells and macros at 52%, with height to width 2:3.
set core_area [expr {($cell_area * 1.10 + $macro_area) / 0.52}]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {round(sqrt(1.5 * $core_area) / $site_width) * $site_width}]
set height [expr {round($width * 2.0 / 3.0 / $row_height) * $row_height}]

# Four rows of margin to the die edge
set margin [expr {4 * $row_height}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
puts [format "Core %.3f x %.3f um" $width $height]
puts [format "export CORE_AREA ?= %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "export DIE_AREA ?= 0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
