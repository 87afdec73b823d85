# PORT BUFFERS AT THEIR PORTS
# Sourced by flow/spares.tcl after global placement, before legalization.
# buffer_ports gives every signal port a buffer, so that the top's driver or load sees one pin
# and a short net. Global placement draws a buffer toward its loads: in the fifteenth pass the
# buffers of out_ready, ahb_hwrite, pix_rst_n and fab_rst_n stood 49 to 51 um from their ports.
# The top's driver then drives that wire, whose resistance shields part of its capacitance, and
# the Liberty views, which give a port one lumped capacitance, read hold at FF 1.1 ps later than
# flat timing on out_ready and ahb_hwrite (make views-test, limit 1.0 ps). Each port buffer is
# put on the nearest point of the rows to its port, and detailed placement legalizes it there.
# A port buffer is the only cell on its port's net, a BUF master that buffer_ports named
# inputN or outputN.
proc port_buffer_rows {} {
    set boxes {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc place_port_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [port_buffer_rows]
    set moved 0
    set farthest 0.0
    set farthest_name ""
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            continue
        }
        set pin [$bterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set best ""
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            set cx [expr {min(max($px, $x0 + $width / 2), $x1 - $width / 2)}]
            set cy [expr {min(max($py, $y0 + $height / 2), $y1 - $height / 2)}]
            set distance [expr {hypot($cx - $px, $cy - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
            }
        }
        lassign $best distance cx cy
        set box [$inst getBBox]
        set before [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $px, ([$box yMin] + [$box yMax]) / 2 - $py) / $dbu}]
        if {$before > $farthest} {
            set farthest $before
            set farthest_name [$inst getName]
        }
        $inst setLocation [expr {int($cx - $width / 2)}] [expr {int($cy - $height / 2)}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    if {$moved == 0} {
        utl::error FLW 905 "No port buffer found."
    }
    utl::info FLW 906 [format "Put %d port buffers at their ports; the farthest, %s, stood %.1f um from its port." \
        $moved $farthest_name $farthest]
}

place_port_buffers
