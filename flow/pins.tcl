# Pin placement
# West and east pins follow the two codewords, codeword 0 in the north half
# and codeword 1 in the south half. Clocks, resets, scan and the ring are on
# the north edge, each scan chain's pins above the strip of the core that the
# chain covers.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set middle_x [expr {($die_left + $die_right) / 2.0}]
set middle_y [expr {($die_bottom + $die_top) / 2.0}]

# Place a pin on the nearest track of its layer, with the layer's width.
proc place_on_track {name layer_name x y} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [ord::dbu_to_microns [$layer getWidth]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set y [ord::dbu_to_microns [expr {$origin + round(([ord::microns_to_dbu $y] - $origin) / double($step)) * $step}]]
        set size [list 0.5 $width]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set x [ord::dbu_to_microns [expr {$origin + round(([ord::microns_to_dbu $x] - $origin) / double($step)) * $step}]]
        set size [list $width 0.5]
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Spread pins evenly from one end of a span to the other, on two layers in turn.
proc place_along {names layers edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    for {set i 0} {$i < $count} {incr i} {
        set position [expr {$from + ($i + 0.5) * $step}]
        set layer [lindex $layers [expr {$i % 2}]]
        lassign $edge side coordinate
        if {$side eq "vertical"} {
            place_on_track [lindex $names $i] $layer $coordinate $position
        } else {
            place_on_track [lindex $names $i] $layer $position $coordinate
        }
    }
}

# West edge, lane DSP
set gap 1.0
for {set codeword 0} {$codeword < 2} {incr codeword} {
    set names {}
    for {set bit 0} {$bit < 384} {incr bit} {
        lappend names "west_llr\[[expr {384 * $codeword + $bit}]\]"
    }
    if {$codeword == 0} {
        place_along $names {M4 M6} [list vertical $die_left] [expr {$die_top - $gap}] [expr {$middle_y + $gap}]
    } else {
        place_along $names {M4 M6} [list vertical $die_left] [expr {$middle_y - $gap}] [expr {$die_bottom + $gap}]
    }
}
place_along {west_valid west_hold} {M4 M6} [list vertical $die_left] [expr {$middle_y + 0.5}] [expr {$middle_y - 0.5}]

# East edge, KP4 decoder
for {set half 0} {$half < 2} {incr half} {
    set names {}
    for {set symbol [expr {12 * $half}]} {$symbol < 12 * $half + 12} {incr symbol} {
        for {set bit 0} {$bit < 10} {incr bit} {
            lappend names "east_data\[[expr {10 * $symbol + $bit}]\]"
        }
        lappend names "east_flag\[$symbol\]"
    }
    if {$half == 0} {
        place_along $names {M4 M6} [list vertical $die_right] [expr {$die_top - $gap}] [expr {$middle_y + $gap}]
    } else {
        place_along $names {M4 M6} [list vertical $die_right] [expr {$middle_y - $gap}] [expr {$die_bottom + $gap}]
    }
}
place_on_track east_valid M4 $die_right $middle_y

# North edge, clock and reset in the middle
place_on_track clk M7 $middle_x $die_top
place_on_track rst_n M5 [expr {$middle_x - 1.0}] $die_top
place_on_track scan_en M5 [expr {$middle_x - 2.0}] $die_top

# Scan chain pins, one pair above each of 16 strips
set strip [expr {($die_right - $die_left) / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    set centre [expr {$die_left + ($chain + 0.5) * $strip}]
    place_on_track "scan_in\[$chain\]" M5 [expr {$centre - 0.5}] $die_top
    place_on_track "scan_out\[$chain\]" M7 [expr {$centre + 0.5}] $die_top
}

# Register ring, between the pins of chains 11 and 12
set names {ring_clk ring_rst_n ring_scan_in ring_in_valid}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "ring_in_data\[$bit\]"
}
lappend names ring_out_valid
for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "ring_out_data\[$bit\]"
}
lappend names ring_scan_out
set ring_centre [expr {$die_left + 12 * $strip}]
set ring_span [expr {0.3 * [llength $names]}]
place_along $names {M7 M5} [list horizontal $die_top] [expr {$ring_centre - $ring_span / 2}] [expr {$ring_centre + $ring_span / 2}]
