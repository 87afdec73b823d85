source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp_no_spares.odb 2_floorplan.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP MIX
# Kind, master and count. RVT at the smallest drive that DONT_USE_CELLS allows, and the flop
# that the scan swap makes.
set group_mix {
    inverter INVx1_ASAP7_75t_R 1
    buffer BUFx2_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 1
    nor2 NOR2x1_ASAP7_75t_R 1
    and2 AND2x2_ASAP7_75t_R 1
    or2 OR2x2_ASAP7_75t_R 1
    ao21 AO21x1_ASAP7_75t_R 1
    oa21 OA21x2_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    gate ICGx1_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 2
}
foreach {kind master_name count} [concat $group_mix {tie TIELOx1_ASAP7_75t_R 1}] {
    if {[$db findMaster $master_name] eq "NULL"} {
        utl::error FLW 987 "Spare master $master_name is not in the loaded libraries."
    }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# CLOCK AND ENABLE NETS
set scan_enable [[$block findBTerm scan_en] getNet]
set pixel_clock [[$block findBTerm pix_clk] getNet]
set fabric_clock [[$block findBTerm fab_clk] getNet]

# SPARE GROUP
# A TIELO holds every spare input low, the clock gate's CLK, ENA and SE too, so the gate is a
# spare like the logic cells. The flops sit on the group's clock net and join the free
# registers in the tree. Behind a gate with ENA tied they were untimed in both modes, because
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, or both at 0,
# and they kept their own state in functional mode. The flops are left as the scan swap
# leaves every flop (SE on scan_en, SI held low), so that the scan stitch and the scan enable
# tree take them in with the others. The tie, the gate and the logic cells are collected for
# dont_touch. The flops stay free of it, because the clock tree is built to them.
set untouchable {}
proc spare_group {group x y clock_net mix} {
    global block db tie_master scan_enable untouchable
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_0]
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    [$tie findITerm L] connect $tie_net
    set insts [list $tie]
    lappend untouchable $tie
    set used [dict create]
    foreach {kind master_name count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set index [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
            dict set used $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_${kind}_$index]
            lappend insts $inst
            switch $kind {
                flop {
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm D] connect $tie_net
                    [$inst findITerm SI] connect $tie_net
                    [$inst findITerm SE] connect $scan_enable
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                    lappend untouchable $inst
                }
            }
        }
    }
    foreach inst $insts {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    set ::group_insts $insts
    return [llength $insts]
}

# ECO GROUP LAYOUT
# An ECO group is laid out here on legal sites, row by row, and made FIRM, so that
# legalization and repair move the other cells and not the group. The rows nearest the point
# (x, y) take the cells first; each row takes at most row_width_um, filled outward from x in
# turn to the right and the left, past fixed cells. A group that detailed placement spreads
# from one point moves its centre away from its registers where that point lies on a row edge:
# in the twelfth pass mci_regs' registers had their centre inside a macro halo, 4.6 um below
# the centre band's first row, and the group legalized above that row ended 5.1 um away.
proc pack_group {insts x y row_width_um} {
    global block dbu
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        lappend rows [list [expr {hypot($px - $x, $py - $y)}] $row]
    }
    set half [expr {$row_width_um * $dbu / 2}]
    set left_to_place $insts
    foreach entry [lsort -real -index 0 $rows] {
        if {[llength $left_to_place] == 0} {
            break
        }
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x0 [$box xMin]
        set row_y [$box yMin]
        set row_top [$box yMax]
        set start [expr {$x0 + int((min(max($x, $x0), [$box xMax]) - $x0) / $site) * $site}]
        set low [expr {max($x0, $start - $half)}]
        set high [expr {min([$box xMax], $start + $half)}]
        # Free site spans of the row inside [low, high), fixed cells cut out.
        set taken {}
        foreach f $fixed {
            lassign $f fx0 fy0 fx1 fy1
            if {$fy0 < $row_top && $fy1 > $row_y && $fx0 < $high && $fx1 > $low} {
                lappend taken [list $fx0 $fx1]
            }
        }
        set right $start
        set left $start
        set side 0
        set still {}
        foreach inst $left_to_place {
            set width [[$inst getMaster] getWidth]
            set placed 0
            for {set turn 0} {$turn < 2 && !$placed} {incr turn} {
                set go_right [expr {($side + $turn) % 2 == 0}]
                while {1} {
                    set cx [expr {$go_right ? $right : $left - $width}]
                    if {$cx < $low || $cx + $width > $high} {
                        break
                    }
                    set clash ""
                    foreach t $taken {
                        if {[lindex $t 0] < $cx + $width && [lindex $t 1] > $cx} {
                            set clash $t
                            break
                        }
                    }
                    if {$clash eq ""} {
                        $inst setOrient [$row getOrient]
                        $inst setLocation $cx $row_y
                        $inst setPlacementStatus FIRM
                        lappend taken [list $cx [expr {$cx + $width}]]
                        if {$go_right} {
                            set right [expr {$cx + $width}]
                        } else {
                            set left $cx
                        }
                        set placed 1
                        break
                    }
                    # Step past the fixed cell, back onto the site grid.
                    if {$go_right} {
                        set right [expr {$x0 + int(ceil(double([lindex $clash 1] - $x0) / $site)) * $site}]
                    } else {
                        set left [expr {$x0 + int(floor(double([lindex $clash 0] - $x0) / $site)) * $site}]
                    }
                }
            }
            if {$placed} {
                set side [expr {1 - $side}]
            } else {
                lappend still $inst
            }
        }
        foreach inst $insts {
            if {$inst ni $still && [$inst getPlacementStatus] eq "FIRM"} {
                set box [$inst getBBox]
                lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set left_to_place $still
    }
    if {[llength $left_to_place] > 0} {
        utl::error FLW 989 "[llength $left_to_place] cells of an ECO group found no site."
    }
}

# STANDARD-CELL BLOCKS
# The rows stop at the macros' halos. Rows of one extent that touch form a block: the west and
# east regions, the centre band, and the pin channels and gaps between the macros.
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set blocks {}
foreach box [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $row_boxes]]] {
    lassign $box x0 x1 y0 y1
    set last [lindex $blocks end]
    if {$last ne "" && [lindex $last 0] == $x0 && [lindex $last 2] == $x1 && [lindex $last 3] == $y0} {
        lset blocks end 3 $y1
    } else {
        lappend blocks [list $x0 $y0 $x1 $y1]
    }
}

# GRID
# Each block is cut into the fewest equal tiles whose half-diagonal is at most spare_radius,
# and a group stands at the centre of each tile. The radius leaves 2 um under the check's
# 20 um for legalization.
set spare_radius [expr {18.0 * $dbu}]
set centres {}
foreach box $blocks {
    lassign $box x0 y0 x1 y1
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    set best ""
    for {set columns 1} {$columns <= ceil($width / $spare_radius)} {incr columns} {
        set half_width [expr {$width / (2 * $columns)}]
        if {$half_width >= $spare_radius} {
            continue
        }
        set rows [expr {int(ceil($height / (2 * sqrt($spare_radius ** 2 - $half_width ** 2))))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            lappend centres [list [expr {$x0 + int($width * (2 * $column + 1) / (2 * $columns))}] \
                [expr {$y0 + int($height * (2 * $row + 1) / (2 * $rows))}]]
        }
    }
}

# A group is named by the column and row of its centre among all centres.
set xs [lsort -integer -unique [lmap centre $centres {lindex $centre 0}]]
set ys [lsort -integer -unique [lmap centre $centres {lindex $centre 1}]]
set spare_cells 0
foreach centre $centres {
    lassign $centre x y
    set group [format "c%02d_r%02d" [lsearch -exact $xs $x] [lsearch -exact $ys $y]]
    incr spare_cells [spare_group $group $x $y $pixel_clock $group_mix]
}
utl::info FLW 990 [format "%d spare groups on pix_clk over %d standard-cell blocks, each at most %.1f um from its tile's corners." \
    [llength $centres] [llength $blocks] [expr {$spare_radius / $dbu}]]

# ECO GROUPS
# Three groups on fab_clk for ECOs on the registers that software sees. mci_regs has two sets
# that placement pulls apart: the bus side (address phase, write landing, read data, commit),
# drawn to the AHB pins, and the configuration registers (GEOMETRY, PHASE, THRESHOLD and the
# penalties), drawn to mci_config_sync in the centre band. In the fifteenth pass 100 of its 167
# flops lay in the west region and 67 in the centre band, so the centre of all of them fell
# over cache_next's bank 0, 5.3 um from the nearest row. Group regs stands at the centre of
# the bus side and group config at the centre of the configuration registers. Group status
# stands at the centre of mci_config_sync's status copy registers, with 48 more NOR2 and 4
# more buffers, enough to gate the 40 status bits. Each group is laid out FIRM on the rows
# nearest its registers' centre (pack_group); the scan stage makes it PLACED again.
# scripts/check_floorplan.py holds the same sets.
proc register_centre {pattern} {
    global block blocks
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 988 "No flop matches $pattern."
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set nearest ""
    foreach box $blocks {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $px $py]
        }
    }
    return [list {*}[lrange $nearest 1 2] $count $x $y]
}

set status_mix [concat $group_mix {nor2 NOR2x1_ASAP7_75t_R 48 buffer BUFx2_ASAP7_75t_R 4}]
# The configuration registers are those that a GEOMETRY, PHASE, THRESHOLD or PENALTY write
# sets: phase with an index is PHASE's value, while phase_word and phase_read belong to the bus
# side.
set config_names {stripes|groups|rows|phase\\?\[|threshold|penalty|shadow}
foreach {group pattern mix} [list \
        regs "^regs/(?!($config_names))" $group_mix \
        config "^regs/($config_names)" $group_mix \
        status {^config_sync/status_(pictures|errors)} $status_mix] {
    lassign [register_centre $pattern] x y count raw_x raw_y
    incr spare_cells [spare_group $group $x $y $fabric_clock $mix]
    pack_group $::group_insts $raw_x $raw_y 10.0
    set gx 0.0
    set gy 0.0
    foreach inst $::group_insts {
        set box [$inst getBBox]
        set gx [expr {$gx + ([$box xMin] + [$box xMax]) / 2.0 / [llength $::group_insts]}]
        set gy [expr {$gy + ([$box yMin] + [$box yMax]) / 2.0 / [llength $::group_insts]}]
    }
    utl::info FLW 991 [format "Spare group %s of %d cells, FIRM, centred at (%.1f, %.1f) um, %.1f um from the centre of its %d flops at (%.1f, %.1f) um." \
        $group [llength $::group_insts] [expr {$gx / $dbu}] [expr {$gy / $dbu}] \
        [expr {hypot($gx - $raw_x, $gy - $raw_y) / $dbu}] $count [expr {double($raw_x) / $dbu}] [expr {double($raw_y) / $dbu}]]
}

# PORT BUFFERS
source [file join [file dirname [info script]] port_buffers.tcl]

# DONT_TOUCH
# global_connect skips dont_touch cells, so the supplies are connected first.
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
utl::info FLW 992 "$spare_cells spare cells in [expr {[llength $centres] + 3}] groups, [llength $untouchable] of them dont_touch."

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
