# Pins are placed on tracks, west and east on M4, south and north on M5. Each group is spread
# evenly over its own stretch of an edge, given as fractions of the die side.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set ::die_width [expr {[$die dx] / double($dbu)}]
set ::die_height [expr {[$die dy] / double($dbu)}]

proc bus {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Each pin of a group gets its own track, and the group must fit its stretch. The tracks of
# M4 and M5 have the same pitch and offset.
proc place_group {edge from to names} {
    set width $::die_width
    set height $::die_height
    set pitch 0.048
    set offset 0.012
    set side_length [expr {$edge in {west east} ? $height : $width}]
    set start [expr {$from * $side_length}]
    set step [expr {($to - $from) * $side_length / [llength $names]}]
    if {$step < $pitch} {
        utl::error FLW 911 "[llength $names] pins do not fit on the $edge edge between $from and $to"
    }
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $height] }
        }
        set size [expr {$edge in {west east} ? {0.240 0.024} : {0.024 0.240}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# WEST EDGE
place_group west 0.05 0.41 [concat [bus fill_next_data 256] fill_next_valid fill_next_ready]
place_group west 0.43 0.57 [concat [bus cand_data 128] cand_valid cand_ready]
place_group west 0.59 0.95 [concat [bus fill_prev_data 256] fill_prev_valid fill_prev_ready]

# EAST EDGE
place_group east 0.35 0.65 [concat [bus out_data 80] out_valid out_ready]

# SOUTH EDGE
# The pixel clock takes the corner, with its reset and the fabric domain beside it.
place_group south 0.005 0.02 {pix_clk pix_rst_n}
place_group south 0.022 0.035 {fab_clk fab_rst_n}
set ahb_pins [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
    [bus ahb_hwdata 32] ahb_hready [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp]
place_group south 0.04 0.10 $ahb_pins

# NORTH EDGE
place_group north 0.01 0.09 [concat scan_en scan_mode [bus scan_in 16] [bus scan_out 16]]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        utl::error FLW 912 "[$bterm getName] has no place on the edges"
    }
}
