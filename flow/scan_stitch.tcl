set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pixel_chains 15
set fabric_chain 15
set strip_height [expr {int(3.24 * $dbu)}]
set band_height [expr {int(36 * $dbu)}]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set repeater_spacing [expr {int(60 * $dbu)}]

# A chain must not end on the first stage of a synchronizer, or the scan output port would be a
# second load on it. The reset synchronizers count their first two stages.
set no_tail_patterns {*_sync_*/stage1$* *_reset/stage1$* *_reset/stage2$*}

# CLOCK DOMAINS
# Walk each clock from its port through clock gates and buffers to the flop clock pins. Each
# flop comes with the clock gate in front of it, or with the port's name when it has none.
proc domain_flops {block port} {
    set flops {}
    set pending [list [list [[$block findBTerm $port] getNet] $port]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net group
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name]} {
                lappend flops [list $inst $group]
            } elseif {[regexp {^(ICG|BUF|CKINV|INV|HB)} $master_name]} {
                set next_group [expr {[string match ICG* $master_name] ? [$inst getName] : $group}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [list [$output getNet] $next_group]
                    }
                }
            }
        }
    }
    return $flops
}

set fabric_flops [domain_flops $block fab_clk]
set pixel_flops [domain_flops $block pix_clk]

set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flop_count
    }
}
if {[llength $fabric_flops] + [llength $pixel_flops] != $scan_flop_count} {
    utl::error FLW 921 "[llength $pixel_flops] pix_clk and [llength $fabric_flops] fab_clk flops found, of $scan_flop_count scan flops"
}

# PLACEMENT ORDER
# Strips alternate in direction, so consecutive flops are neighbours.
proc serpentine {flops strip_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set strip [expr {$y / $strip_height}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A chain runs through the flops of one clock gate before it moves to the next, and within a
# gate through clusters of at most 16 flops within 25 um, one after the other, so that
# consecutive flops are neighbours. The groups follow each other in a serpentine of their
# centres over bands of the core. The tree stage cuts and stitches the chains again from the
# tree's own groups by clock arrival (scan_reorder.tcl), since arrivals exist only once the tree
# is built and the tree's region groups no longer match these clusters, so this order serves
# placement and the port buffers and repeaters drawn below.
#
# Both sorts take their minor key first: the lists are sorted by the major key last, which
# keeps the minor order within it.
set scan_cluster_max 16
set scan_cluster_span [expr {int(25.0 * $dbu)}]
set scan_cluster_band [expr {int(12.0 * $dbu)}]
source [file join [file dirname [info script]] clock_clusters.tcl]

proc centre_key {insts band_height} {
    set x_sum 0
    set y_sum 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set x [expr {$x_sum / [llength $insts]}]
    set band [expr {$y_sum / [llength $insts] / $band_height}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc group_order {entries strip_height band_height} {
    global scan_cluster_max scan_cluster_span scan_cluster_band
    set groups [dict create]
    foreach entry $entries {
        lassign $entry inst group
        dict lappend groups $group [$inst findITerm CLK]
    }
    set keyed {}
    dict for {group clock_pins} $groups {
        set insts {}
        foreach iterm $clock_pins {
            lappend insts [$iterm getInst]
        }
        lappend keyed [concat [centre_key $insts $band_height] [list $group]]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set clusters {}
        foreach cluster [bisect_clusters [dict get $groups [lindex $item 2]] $scan_cluster_max $scan_cluster_span] {
            set insts {}
            foreach iterm $cluster {
                lappend insts [$iterm getInst]
            }
            lappend clusters [concat [centre_key $insts $scan_cluster_band] [list $insts]]
        }
        foreach cluster [lsort -integer -index 0 [lsort -integer -index 1 $clusters]] {
            set ordered [concat $ordered [serpentine [lindex $cluster 2] $strip_height]]
        }
    }
    return $ordered
}

proc is_excluded_tail {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Move the last allowed flop to the end when the tail is a synchronizer stage.
proc fix_tail {chain patterns} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_excluded_tail [lindex $chain $index] $patterns]} {
            set inst [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    utl::error FLW 922 "no flop of a chain may end it"
}

# CHAIN SPLIT
set pixel_order [group_order $pixel_flops $strip_height $band_height]
set pixel_count [llength $pixel_order]
set chains {}
set start 0
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
    set end [expr {($chain + 1) * $pixel_count / $pixel_chains}]
    lappend chains [fix_tail [lrange $pixel_order $start [expr {$end - 1}]] $no_tail_patterns]
    set start $end
}
lappend chains [fix_tail [group_order $fabric_flops $strip_height $band_height] $no_tail_patterns]

# TIES AND PORTS
# The SI ties from the scan swap and the TIELO cells on scan_out are removed.
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
        set net [[$inst findITerm L] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }
    }
}

proc port_location {block name} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers at even steps from one place towards another, the first at the start. Detailed
# placement legalizes them. Returns the net that the last buffer drives.
proc buffer_line {block master prefix input_net from to spacing} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set net $input_net
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $master "${prefix}_$step"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${prefix}_net_$step"]
        [$buffer findITerm Y] connect $net
        set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $count}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    return $net
}

# SCAN MODE
# The scan_out gates take scan_mode after its port buffer, when the port has one.
set out_gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set scan_mode_loads [$scan_mode_net getITerms]
if {[llength $scan_mode_loads] == 1} {
    set port_buffer [[lindex $scan_mode_loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
        set scan_mode_net [[$port_buffer findITerm Y] getNet]
    }
}
utl::info FLW 924 "scan_out gates take scan_mode from net [$scan_mode_net getName]."

# STITCHING
# Chains 0 to 14 shift on pix_clk and chain 15 on fab_clk.
set chains_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chains_file "chain\tposition\tclock\tinstance"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [expr {$chain == $fabric_chain ? "fab_clk" : "pix_clk"}]

    # Port buffer and repeaters from scan_in to the head
    set in_port "scan_in\[$chain\]"
    set in_net [[$block findBTerm $in_port] getNet]
    set previous_net [buffer_line $block $buffer_master "scan_in_buffer_$chain" $in_net \
        [port_location $block $in_port] [flop_location [lindex $flops 0]] $repeater_spacing]

    # SDFH has QN only, so the data inverts at every link.
    set position 0
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set qn [$inst findITerm QN]
        set previous_net [$qn getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $qn connect $previous_net
        }
        puts $chains_file "$chain\t$position\t$clock\t[$inst getName]"
        incr position
    }

    # Repeaters from the tail, a gate and a port buffer to scan_out, in place of the TIELO. The
    # gate is an AND with scan_mode, so that in func mode scan_out stays low, as the RTL ties
    # it, and does not follow a data register that has no reset: the third pass's four-state
    # simulation of the routed netlist found scan_out unknown after reset. The port buffer
    # stands between the gate and the port, as sign-off wants of every port (the fourth pass
    # drove the ports from the gates, and its electrical check failed on them).
    set out_port "scan_out\[$chain\]"
    set out_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIELO* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set out_location [port_location $block $out_port]
    set line_net [buffer_line $block $buffer_master "scan_out_repeater_$chain" $previous_net \
        [flop_location [lindex $flops end]] $out_location $repeater_spacing]
    set out_gate [odb::dbInst_create $block $out_gate_master "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$out_gate findITerm A] connect $line_net
    [$out_gate findITerm B] connect $scan_mode_net
    [$out_gate findITerm Y] connect $gated_net
    $out_gate setLocation {*}$out_location
    $out_gate setPlacementStatus PLACED
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $gated_net
    [$out_buffer findITerm Y] connect $out_net
    $out_buffer setLocation {*}$out_location
    $out_buffer setPlacementStatus PLACED
}
close $chains_file

set lengths {}
set spares {}
foreach flops $chains {
    lappend lengths [llength $flops]
    set count 0
    foreach inst $flops {
        if {[string match spare_* [$inst getName]]} {
            incr count
        }
    }
    lappend spares $count
}
utl::info FLW 923 "Stitched [llength $chains] scan chains of $lengths flops."
utl::info FLW 994 "[tcl::mathop::+ {*}$spares] spare flops in the chains, by chain $spares."
