# PIXEL CLOCK TREE
# The pixel clock tree is built here in full, without the tree builder:
# - a root buffer at the southwest pin and two repeaters carry pix_clk unbranched north into
#   the centre band and east to the die centre, where the last repeater drives pix_clk_centre;
# - from the centre, three H stages of four branches each split the core into a grid of 8 by 8
#   points;
# - every clock pin on pix_clk takes the nearest grid point, and a leaf buffer at the centre of
#   its pins drives them directly (more than leaf_sinks_max pins get a leaf buffer each run);
# - the pins are clock gates, one for each gate and region of the grid, each driving register
#   buffers (clock_gate_split.tcl), and group buffers that drive the free registers' register
#   buffers in the same way.
# Every register is then the same number of cells from the pin: trunk (3), H (3), leaf, a gate
# or group buffer, and a register buffer. clock_trim.tcl sizes the last three stages to their
# loads, and the cache gates stay off the tree and are tapped by clock_balance.tcl.
#
# The third pass let the tree builder build below 16 leaves, with a tree behind every gate: its
# leaves' trees differed by one or two levels and its gated branches by up to 130 ps, and it
# gave 511.7 ps of insertion and 174.7 ps of skew after the tree (468.4 and 173.2 routed). This
# tree gave 334.7 ps and 74.1 ps on the same placement (runs/cts_fifth.rst), with 944 gates on the
# leaves; with one gate a region and register buffers behind it, and clock_trim.tcl, it gave
# 348.5 ps and 69.6 ps with 383 gates on the fifth pass's placement.
#
# The clock cells are SLVT: the same tree in LVT gave 390 ps of insertion on the placement's
# estimate, over the 350 ps cap (runs/cts_fifth.rst). The flip-flops stay LVT.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set centre_x [expr {[$core xMin] + $core_width / 2}]
set centre_y [expr {[$core yMin] + $core_height / 2}]
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set group_master [$db findMaster BUFx6f_ASAP7_75t_SL]
# A cache macro's clock pin loads its gate with 25 fF, which takes an ICGx2 90 ps at the slow
# corner, so those gates are ICGx5.
set macro_gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set h_stages 3
set leaf_sinks_max 24
set group_sinks_max 16
set group_buffers_max 6
set free_group_master [$db findMaster BUFx5_ASAP7_75t_SL]
set group_span [expr {int(25.0 * $dbu)}]

set pin_net [[$block findBTerm pix_clk] getNet]
set pin_box [lindex [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Buffers land beside a macro, never on it, toward the centre band.
proc clear_of_macros {block x y centre_y} {
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
                $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            set y [expr {$y < $centre_y ? [$box yMax] + $margin : [$box yMin] - $margin}]
        }
    }
    return [list $x $y]
}

proc clock_buffer {block master name x y input_net output_name} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block $output_name]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    return $output_net
}

# CLOCK GATES
# The gates that drive a cache macro leave the tree here and get their own tap after it is
# built. The others stay as sinks of the leaves.
set ::clock_gates_off {}
foreach iterm [$pin_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    $inst swapMaster $gate_master
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            $inst swapMaster $macro_gate_master
            lappend ::clock_gates_off [$inst getName]
            $iterm disconnect
            break
        }
    }
}

set pin_sinks {}
foreach iterm [$pin_net getITerms] {
    lappend pin_sinks $iterm
    $iterm disconnect
}

# TRUNK
set ::clock_trunk_nets [list [$pin_net getName]]
set net $pin_net
set stage 0
foreach point [list [list $pin_x [expr {[$core yMin] + $dbu}]] [list $pin_x $centre_y] [list $centre_x $centre_y]] {
    set net_name [expr {$stage == 2 ? "pix_clk_centre" : "pix_clk_trunk_$stage"}]
    set net [clock_buffer $block $buffer_master clock_trunk_$stage {*}$point $net $net_name]
    lappend ::clock_trunk_nets $net_name
    incr stage
}

# The trunk is drawn at double spacing on M4 to M7, which keeps its coupling small against the
# branches, and at the minimum width. The kit's rules forbid an M6 height or an M7 width that is
# an even multiple of the minimum (M6.W.3, M7.W.3) and a wide wire that spans an even number of
# tracks (M6.W.4, M7.W.4), and the technology LEF allows only the widths of its width table on
# M6 and M7 (32, 160, 288 nm and up). The pin's own net keeps the default rule, since a wider
# spacing left off-grid M5 shapes at the pin.
create_ndr -name CLOCK_TRUNK -spacing {M4:M7 *2}
foreach net_name [lrange $::clock_trunk_nets 1 end-1] {
    assign_ndr -ndr CLOCK_TRUNK -net $net_name
}

# H STAGES
# Each stage's buffer drives the four centres of its area's quarters over one H, which joins
# two levels of a binary H-tree in one buffer stage.
proc h_points {x y width height} {
    set points {}
    foreach dy {-1 1} {
        foreach dx {-1 1} {
            lappend points [list [expr {$x + $dx * $width / 4}] [expr {$y + $dy * $height / 4}]]
        }
    }
    return $points
}

set level_nets [list [list $net $centre_x $centre_y]]
set span_x $core_width
set span_y $core_height
for {set level 1} {$level <= $h_stages} {incr level} {
    set next {}
    set index 0
    foreach entry $level_nets {
        lassign $entry input_net x y
        foreach point [h_points $x $y $span_x $span_y] {
            lassign $point px py
            set location [clear_of_macros $block $px $py $centre_y]
            set output [clock_buffer $block $buffer_master clock_branch_${level}_$index \
                {*}$location $input_net pix_clk_branch_${level}_$index]
            lappend next [list $output $px $py]
            incr index
        }
    }
    set level_nets $next
    set span_x [expr {$span_x / 2}]
    set span_y [expr {$span_y / 2}]
}

# FREE REGISTER GROUPS
# Free registers sit behind register buffers in clusters like the gated registers', and the
# buffers of each region behind a group buffer in runs like a gate copy's
# (clock_gate_split.tcl), so that every register is a leaf, a gate or group buffer and a
# register buffer below the H stages. The group buffer is a BUFx5, whose delay into a few
# buffers is within 2 ps of the gate's (ICGx5) at the slow corner.
set register_sinks {}
set leaf_loads {}
foreach iterm $pin_sinks {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
        lappend register_sinks $iterm
    } else {
        lappend leaf_loads $iterm
    }
}
set regions [dict create]
foreach iterm $register_sinks {
    dict lappend regions [clock_region [$iterm getInst]] $iterm
}
set groups 0
set free_buffers 0
foreach region [lsort [dict keys $regions]] {
    set inputs {}
    foreach cluster [bisect_clusters [dict get $regions $region] $group_sinks_max $group_span] {
        set buffer [odb::dbInst_create $block $group_master clock_free_buffer_$free_buffers]
        $buffer setLocation {*}[cluster_centre $cluster]
        $buffer setPlacementStatus PLACED
        set buffer_net [odb::dbNet_create $block clock_free_net_$free_buffers]
        $buffer_net setSigType CLOCK
        [$buffer findITerm Y] connect $buffer_net
        foreach iterm $cluster {
            $iterm connect $buffer_net
        }
        lappend inputs [$buffer findITerm A]
        incr free_buffers
    }
    foreach run [bisect_clusters $inputs $group_buffers_max [expr {1 << 30}]] {
        set group [odb::dbInst_create $block $free_group_master clock_group_$groups]
        $group setLocation {*}[cluster_centre $run]
        $group setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block clock_group_net_$groups]
        $group_net setSigType CLOCK
        [$group findITerm Y] connect $group_net
        foreach input $run {
            $input connect $group_net
        }
        lappend leaf_loads [$group findITerm A]
        incr groups
    }
}
utl::info FLW 960 "[llength $register_sinks] free registers behind $free_buffers register buffers and $groups group buffers."

# LEAVES
# Each load takes the nearest grid point. The point's leaf buffer then stands at the centre of
# its loads; a point with more than leaf_sinks_max loads gets a leaf buffer for each run of
# them along their longer side, all driven from the same H net, and one with none loses its
# buffer.
set point_loads [dict create]
foreach iterm $leaf_loads {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set index 0
    foreach entry $level_nets {
        lassign $entry leaf_net leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $index
            set best $distance
        }
        incr index
    }
    dict lappend point_loads $nearest $iterm
}
set leaf_buffers 0
set leaf_counts {}
set index 0
foreach entry $level_nets {
    lassign $entry leaf_net leaf_x leaf_y
    set leaf_inst [[$leaf_net getFirstOutput] getInst]
    set parent_net [[$leaf_inst findITerm A] getNet]
    set loads [expr {[dict exists $point_loads $index] ? [dict get $point_loads $index] : {}}]
    incr index
    set count [llength $loads]
    if {$count == 0} {
        odb::dbInst_destroy $leaf_inst
        odb::dbNet_destroy $leaf_net
        continue
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set part 0
    foreach run [equal_runs [lsort -integer -index 0 $keyed] $leaf_sinks_max] {
        if {$part == 0} {
            set buffer $leaf_inst
            set run_net $leaf_net
        } else {
            set buffer [odb::dbInst_create $block $buffer_master "[$leaf_inst getName]_part_$part"]
            [$buffer findITerm A] connect $parent_net
            set run_net [odb::dbNet_create $block "[$leaf_net getName]_part_$part"]
            $run_net setSigType CLOCK
            [$buffer findITerm Y] connect $run_net
        }
        foreach iterm $run {
            $iterm connect $run_net
        }
        lassign [cluster_centre $run] run_x run_y
        $buffer setLocation {*}[clear_of_macros $block $run_x $run_y $centre_y]
        $buffer setPlacementStatus PLACED
        lappend leaf_counts [llength $run]
        incr leaf_buffers
        incr part
    }
}
global_connect
set leaf_counts [lsort -integer $leaf_counts]
utl::info FLW 935 "Pixel clock trunk to the die centre, $leaf_buffers leaf buffers of [lindex $leaf_counts 0] to [lindex $leaf_counts end] loads, [llength $leaf_loads] loads, [llength $::clock_gates_off] cache gates off the tree."

# TREE BUILDER
# The tree builder builds fab_clk only. Its clock net repair would add repeaters to the
# trunk and the H stages on their M5 estimate, though they are routed on M6 and M7, so every
# pixel clock tree net is kept from it until cts_post.tcl.
foreach net [$block getNets] {
    if {[$net getName] in $::clock_trunk_nets || [string match pix_clk_branch_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
# The builder builds a tree below a gate only when the gate's output net is named too. The
# fabric gates of the status and configuration registers drive up to 83 registers each, whose
# clock pins reached 400 ps of slew at SS with no tree in the seventh pass.
set fab_net [[$block findBTerm fab_clk] getNet]
set fab_clock_nets [list [$fab_net getName]]
foreach iterm [$fab_net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        lappend fab_clock_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
utl::info FLW 968 "The tree builder takes fab_clk and [expr {[llength $fab_clock_nets] - 1}] gated fabric clock nets."
if {[cts::set_clock_nets [join $fab_clock_nets]]} {
    utl::error FLW 939 "The tree builder did not find fab_clk."
}
