# SCAN CHAIN ORDER BY CLOCK ARRIVAL
# The scan stage stitches the chains before the tree exists, so a link can capture a few ps
# after it launches, and hold repair then buffers it. Once the tree is built, each chain is
# stitched again from the tree's own register groups: a pixel register's group is the gate copy
# or group buffer that drives its register buffer (clock_gate_split.tcl, clock_trunk.tcl), and a
# fabric register's is the cell that drives its clock pin. The groups follow a serpentine of
# their centres over the core, as in the scan stage, and are cut into chains of equal length.
# Along each chain the groups, and the registers within each group, then run from the latest
# clock arrival to the earliest, so that a link captures no later than it launches except at a
# junction between two groups. The chain order file is written again for make scan-shift, and
# the junction links, with how much later each captures than it launches, beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reorder_band_height [expr {int(36 * $dbu)}]
set reorder_pixel_chains 15
set reorder_tail_patterns {*_sync_*/stage1$* *_reset/stage1$* *_reset/stage2$*}

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc scan_in_pin {inst} {
    return [$inst findITerm SI]
}

# CHAINS AS STITCHED
# Each chain is traced from its scan_in port through the port buffer and repeaters to its head,
# then from flop to flop along the QN nets, to the first scan_out repeater or gate.
proc next_scan_load {net} {
    set flop_loads {}
    set other_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend flop_loads $inst
        } elseif {[regexp {^scan_(in_buffer|out_repeater|out_gate)_} [$inst getName]]} {
            lappend other_loads $iterm
        }
    }
    return [list $flop_loads $other_loads]
}

set chains {}
set heads {}
set tails {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        lassign [next_scan_load $net] flop_loads other_loads
        if {[llength $flop_loads] == 1} {
            break
        }
        if {[llength $other_loads] != 1} {
            utl::error FLW 970 "scan_in\[$chain\]: no single path to the chain's head at net [$net getName]"
        }
        set net [[[lindex $other_loads 0] getInst] findITerm Y]
        set net [$net getNet]
    }
    lappend heads $net
    set flops {}
    set flop [lindex $flop_loads 0]
    while 1 {
        lappend flops $flop
        set qn_net [[$flop findITerm QN] getNet]
        lassign [next_scan_load $qn_net] flop_loads other_loads
        if {[llength $flop_loads] == 1} {
            set flop [lindex $flop_loads 0]
        } elseif {[llength $flop_loads] == 0 && [llength $other_loads] == 1} {
            lappend tails [lindex $other_loads 0]
            break
        } else {
            utl::error FLW 971 "chain $chain: [llength $flop_loads] scan loads after [$flop getName]"
        }
    }
    lappend chains $flops
}
if {[llength $chains] != $reorder_pixel_chains + 1} {
    utl::error FLW 972 "[llength $chains] scan chains traced, [expr {$reorder_pixel_chains + 1}] expected"
}

# TREE GROUPS
# Arrivals are the fast corner's rising clock edge at each flop, with the tree and the
# placement's parasitics.
proc clock_arrival {inst} {
    set pin [get_pins "[$inst getName]/CLK"]
    return [get_property $pin arrival_min_rise]
}

proc tree_group {inst levels} {
    set driver [clock_driver [$inst findITerm CLK]]
    if {$levels == 2 && $driver ne "" && [$driver findITerm A] ne "NULL"} {
        set upper [clock_driver [$driver findITerm A]]
        if {$upper ne ""} {
            return $upper
        }
    }
    return $driver
}

# group name -> list of {arrival inst}
proc group_members {flops levels} {
    set groups [dict create]
    foreach inst $flops {
        set group [tree_group $inst $levels]
        if {$group eq ""} {
            utl::error FLW 973 "[$inst getName] has no clock driver"
        }
        dict lappend groups [$group getName] [list [clock_arrival $inst] $inst]
        set ::flop_group([$inst getName]) [$group getName]
    }
    return $groups
}

proc serpentine_key {members band_height} {
    set x_sum 0
    set y_sum 0
    foreach member $members {
        lassign [[lindex $member 1] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set count [llength $members]
    set band [expr {$y_sum / $count / $band_height}]
    set x [expr {$x_sum / $count}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc mean_arrival {members} {
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [lindex $member 0]}]
    }
    return [expr {$sum / [llength $members]}]
}

# Parts of groups, in serpentine order, cut into count chains of equal length.
proc cut_chains {groups count band_height} {
    set keyed {}
    dict for {name members} $groups {
        lappend keyed [concat [serpentine_key $members $band_height] [list $name]]
    }
    set sequence {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set name [lindex $item 2]
        foreach member [lsort -real -decreasing -index 0 [dict get $groups $name]] {
            lappend sequence [list $name {*}$member]
        }
    }
    set total [llength $sequence]
    set parts {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set part [dict create]
        foreach entry [lrange $sequence $start [expr {$end - 1}]] {
            lassign $entry name arrival inst
            dict lappend part $name [list $arrival $inst]
        }
        lappend parts $part
        set start $end
    }
    return $parts
}

# Groups by mean arrival and flops within each by arrival, both latest first.
proc arrival_order {part} {
    set keyed {}
    dict for {name members} $part {
        lappend keyed [list [mean_arrival $members] $name]
    }
    set order {}
    foreach item [lsort -real -decreasing -index 0 $keyed] {
        foreach member [lsort -real -decreasing -index 0 [dict get $part [lindex $item 1]]] {
            lappend order [lindex $member 1]
        }
    }
    return $order
}

proc allowed_tail {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return 1
}

# NEW ORDER
set pixel_flops {}
foreach flops [lrange $chains 0 [expr {$reorder_pixel_chains - 1}]] {
    lappend pixel_flops {*}$flops
}
set fabric_flops [lindex $chains $reorder_pixel_chains]
set new_chains {}
foreach part [cut_chains [group_members $pixel_flops 2] $reorder_pixel_chains $reorder_band_height] {
    lappend new_chains [arrival_order $part]
}
lappend new_chains [arrival_order [group_members $fabric_flops 1]]

# A synchronizer's first stage must not end a chain: the latest allowed flop before it moves to
# the end, which costs one late link at most.
for {set chain 0} {$chain < [llength $new_chains]} {incr chain} {
    set order [lindex $new_chains $chain]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[allowed_tail [lindex $order $index] $reorder_tail_patterns]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 974 "no flop of chain $chain may end it"
    }
    set inst [lindex $order $index]
    lset new_chains $chain [concat [lreplace $order $index $index] [list $inst]]
}

# STITCH
# Every scan input leaves its net first, so that a QN net keeps only its new link.
foreach flops $chains tail $tails {
    foreach inst $flops {
        [scan_in_pin $inst] disconnect
    }
    $tail disconnect
}
foreach net [$block getNets] {
    if {[string match scan_link_* [$net getName]] && [llength [$net getITerms]] <= 1} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
}

set chains_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chains_file "chain\tposition\tclock\tinstance"
set junctions_file [open [file rootname $::env(SCAN_CHAINS_FILE)]_junctions.tsv w]
puts $junctions_file "chain\tposition\tinstance\tlate_ps"
set late_links 0
set late_junctions 0
set links 0
set junction_count 0
set lengths {}
for {set chain 0} {$chain < [llength $new_chains]} {incr chain} {
    set order [lindex $new_chains $chain]
    set clock [expr {$chain == $reorder_pixel_chains ? "fab_clk" : "pix_clk"}]
    set previous_net [lindex $heads $chain]
    set previous_arrival ""
    set previous_group ""
    set position 0
    foreach inst $order {
        [scan_in_pin $inst] connect $previous_net
        set arrival [clock_arrival $inst]
        set group $::flop_group([$inst getName])
        if {$previous_arrival ne ""} {
            incr links
            set junction [expr {$group ne $previous_group}]
            incr junction_count $junction
            if {$junction} {
                puts $junctions_file [format "%d\t%d\t%s\t%.1f" $chain $position [$inst getName] \
                    [expr {$arrival - $previous_arrival}]]
            }
            if {$arrival > $previous_arrival} {
                if {$junction} {
                    incr late_junctions
                } else {
                    incr late_links
                }
            }
        }
        set previous_arrival $arrival
        set previous_group $group
        set qn [$inst findITerm QN]
        set previous_net [$qn getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $qn connect $previous_net
        }
        puts $chains_file "$chain\t$position\t$clock\t[$inst getName]"
        incr position
    }
    [lindex $tails $chain] connect $previous_net
    lappend lengths [llength $order]
}
close $chains_file
close $junctions_file

utl::info FLW 975 "Scan chains stitched again by clock arrival: lengths $lengths."
utl::info FLW 976 "Of $links links, $junction_count join two groups; $late_junctions of those and $late_links others capture later than they launch."
