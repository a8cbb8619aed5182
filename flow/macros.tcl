# LLR buffer macros
# Banks 0 to 2 hold codeword 0 and stand in a row flush with the north core
# edge, banks 3 to 5 hold codeword 1 flush with the south edge. The rows are
# centred, leaving a corridor between them for the west-to-east datapath.
# Every pin of the macro is on its west edge, so the macros are only
# mirrored: the south row upside down, so that the read data of both rows
# (the low end of the pin edge) is next to the corridor.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
        dict set banks $bank $inst
    }
}
if {[dict size $banks] != 6} {
    utl::error FLW 901 "Expected six fakeram7_64x256 banks, found [dict size $banks]."
}

# Row geometry
# The channels in front of the pin edges of banks 1, 2, 4 and 5 carry their
# 521 pins each to the corridor.
set master [[lindex [dict values $banks] 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set channel 12.0
set site_width 0.054
set row_width [expr {3 * $macro_width + 2 * $channel}]
set row_left [expr {($core_left + $core_right - $row_width) / 2.0}]
set row_left [expr {$core_left + round(($row_left - $core_left) / $site_width) * $site_width}]

dict for {bank inst} $banks {
    set column [expr {$bank % 3}]
    set x [expr {$row_left + $column * ($macro_width + $channel)}]
    if {$bank < 3} {
        # place_macro lifts each macro by up to one M4 pitch to put its pins
        # on the tracks, so the north row starts that much lower to stay inside
        # the core.
        set y [expr {$core_top - $macro_height - 0.048}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# Keep-out
# The rows stop short of each macro by the row halo. A hard blockage over the
# same band keeps the global placer's cells there too.
set keep_out_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set keep_out_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
# The keep-outs stop at the core, or the ones of the macros that sit on
# the core's edge would reach past the die and widen the GDS.
set core_box [$block getCoreArea]
dict for {bank inst} $banks {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $keep_out_x, [$core_box xMin])}] \
        [expr {max([$box yMin] - $keep_out_y, [$core_box yMin])}] \
        [expr {min([$box xMax] + $keep_out_x, [$core_box xMax])}] \
        [expr {min([$box yMax] + $keep_out_y, [$core_box yMax])}]
}

# Channel blockages
# Soft blockages keep the global placer's logic out of the channels, which
# would otherwise crowd the macro pins, while buffers may still go there.
foreach column {1 2} {
    set right [expr {$row_left + $column * ($macro_width + $channel)}]
    set left [expr {$right - $channel}]
    foreach {bottom top} [list [expr {$core_top - $macro_height}] $core_top $core_bottom [expr {$core_bottom + $macro_height}]] {
        set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
            [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
        $blockage setSoft
    }
}
