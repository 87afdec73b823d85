# CACHE MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set banks(prev) {}
set banks(next) {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_64x256"} {
        continue
    }
    set ram_width [expr {[$master getWidth] / double($dbu)}]
    set ram_height [expr {[$master getHeight] / double($dbu)}]
    switch -glob [$inst getName] {
        *cache_prev* { lappend banks(prev) [$inst getName] }
        *cache_next* { lappend banks(next) [$inst getName] }
        default { utl::error FLW 921 "[$inst getName] belongs to neither cache" }
    }
}
foreach frame {prev next} {
    if {[llength $banks($frame)] != 4} {
        utl::error FLW 922 "the $frame cache has [llength $banks($frame)] macros, not 4"
    }
    set banks($frame) [lsort -dictionary $banks($frame)]
}

# ROWS
# Each row holds two pairs. The macros of a pair face each other across a pin channel, and the
# orientations turn the clock and address pins (top of the pin edge in R0) toward the centre band.
set west_strip 30.0
set channel 25.0
set pair_gap 15.0
set mouth_depth 5.0
set channel_density 50

set row(prev) [list [expr {$core_top - $ram_height}] R180 MX]
set row(next) [list $core_bottom MY R0]

# place_macro moves the pins onto M4 tracks, which can push a north macro past the core edge.
# It then goes down by one track.
proc place_in_core {name x y orientation} {
    set block [ord::get_db_block]
    set core_top [[$block getCoreArea] yMax]
    set inst [$block findInst $name]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    while {[[$inst getBBox] yMax] > $core_top} {
        set y [expr {$y - 0.048}]
        $inst setPlacementStatus UNPLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
    return [expr {[[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron])}]
}

set site_width 0.054
foreach frame {prev next} {
    lassign $row($frame) y left_orientation right_orientation
    for {set pair 0} {$pair < 2} {incr pair} {
        set left_x [expr {$core_left + $west_strip + $pair * (2 * $ram_width + $channel + $pair_gap)}]
        set left_x [expr {$core_left + round(($left_x - $core_left) / $site_width) * $site_width}]
        set right_x [expr {$left_x + $ram_width + $channel}]
        set y [place_in_core [lindex $banks($frame) [expr {2 * $pair}]] $left_x $y $left_orientation]
        set y [place_in_core [lindex $banks($frame) [expr {2 * $pair + 1}]] $right_x $y $right_orientation]

        # Each channel carries about 1,000 nets. Global placement keeps the channel half empty
        # and leaves its mouth to the router. Both blockages are soft, so that legalization and
        # the hold buffers of the macro inputs can still use the rows there.
        set channel_left [expr {round(($left_x + $ram_width) * $dbu)}]
        set channel_right [expr {round($right_x * $dbu)}]
        set channel_low [expr {round($y * $dbu)}]
        set channel_high [expr {round(($y + $ram_height) * $dbu)}]
        set partial [odb::dbBlockage_create $block $channel_left $channel_low $channel_right $channel_high]
        $partial setMaxDensity $channel_density
        $partial setSoft

        if {$frame eq "prev"} {
            set mouth_high $channel_low
            set mouth_low [expr {$channel_low - round($mouth_depth * $dbu)}]
        } else {
            set mouth_low $channel_high
            set mouth_high [expr {$channel_high + round($mouth_depth * $dbu)}]
        }
        set mouth [odb::dbBlockage_create $block $channel_left $mouth_low $channel_right $mouth_high]
        $mouth setSoft
    }
}
