# CLOCK GATE SPLIT
# Every pixel clock gate is copied once for each region of the tree's 8 by 8 grid that holds
# its registers, and each copy drives them through register buffers, one for each cluster of
# at most clock_gate_sinks_max registers within clock_cluster_span_um. A copy with more than
# copy_buffers_max buffers is split again by their locations. A copy takes the same enable and
# test inputs, so each register sees the same gating. Every gated register is then a leaf, a
# gate and a register buffer below the H stages, as a free register is a leaf, a group buffer
# and a register buffer below them (clock_trunk.tcl). The cache gates, which drive one macro
# each, are not split.
#
# The fifth pass split each gate into clusters of at most 16 registers that it drove directly:
# 944 gates on the leaves, each of which takes a clock edge every cycle at idle. Their clock
# pins (2.2 fF each), the leaf nets that fed them and their own latches took 3.5 mW of the
# 6.1 mW that the standard cells drew at idle (runs/route_fifth.rst). With the buffers behind
# the gate, a gate that is off stops its buffers too.
set block [ord::get_db_block]

set clock_gate_sinks_max 16
set clock_cluster_span_um 25.0
set copy_buffers_max 6
set clock_cluster_span [expr {int($clock_cluster_span_um * [$block getDbUnitsPerMicron])}]
set ::clock_regions 8
set ::clock_region_box [$block getCoreArea]
set register_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set pix_net [[$block findBTerm pix_clk] getNet]
source [file join [file dirname [info script]] clock_clusters.tcl]

# The fabric clock's gates stay with the tree builder, so later steps work on these and their
# copies only (::pixel_gates).
set gates {}
set ::pixel_gates [dict create]
foreach iterm [$pix_net getITerms] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
        lappend gates $gate
        dict set ::pixel_gates [$gate getName] 1
    }
}
set split_gates 0
set copies 0
set register_buffers 0
set copy_enables {}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set drives_macro 0
    foreach load [$gated_net getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks $load
            if {[[[$load getInst] getMaster] isBlock]} {
                set drives_macro 1
            }
        }
    }
    if {$drives_macro || [llength $sinks] == 0} {
        continue
    }
    # Register buffers first, region by region; each buffer is left on the gate's net.
    set regions [dict create]
    foreach load $sinks {
        dict lappend regions [clock_region [$load getInst]] $load
    }
    set buffer_index 0
    set region_inputs {}
    foreach region [lsort [dict keys $regions]] {
        set inputs {}
        foreach cluster [bisect_clusters [dict get $regions $region] $clock_gate_sinks_max $clock_cluster_span] {
            set buffer [odb::dbInst_create $block $register_buffer_master "[$gate getName]_buffer_$buffer_index"]
            set buffer_net [odb::dbNet_create $block "[$gated_net getName]_buffer_$buffer_index"]
            $buffer_net setSigType CLOCK
            [$buffer findITerm Y] connect $buffer_net
            foreach load $cluster {
                $load disconnect
                $load connect $buffer_net
            }
            $buffer setLocation {*}[cluster_centre $cluster]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $gated_net
            lappend inputs [$buffer findITerm A]
            incr register_buffers
            incr buffer_index
        }
        lappend region_inputs {*}[bisect_clusters $inputs $copy_buffers_max [expr {1 << 30}]]
    }
    # Then one gate for each region's run of buffers: the gate itself takes the first.
    set part 0
    foreach inputs $region_inputs {
        if {$part == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$part"]
            dict set ::pixel_gates [$copy getName] 1
            foreach pin [$gate getITerms] {
                set name [[$pin getMTerm] getName]
                if {$name in {CLK GCLK} || [$pin getNet] eq "NULL"} {
                    continue
                }
                [$copy findITerm $name] connect [$pin getNet]
            }
            lappend copy_enables [$copy findITerm SE]
            [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_split_$part"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach input $inputs {
                $input disconnect
                $input connect $copy_net
            }
            incr copies
        }
        $copy setLocation {*}[cluster_centre $inputs]
        $copy setPlacementStatus PLACED
        incr part
    }
    if {$part > 1} {
        incr split_gates
    }
}
# SCAN ENABLE OF THE COPIES
# scan_en is held by case analysis in both modes, so no repair buffers it, and the scan stage
# gave each of its leaf buffers at most 12 SE pins (scan_enable_tree.tcl). The copies' SE pins
# would pile onto their gate's leaf (125 pins on one leaf in a trial), so they get leaf buffers
# of their own, one for each 8 um square of copies and at most 12 pins, each driven by the
# nearest scan enable branch.
set enable_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set enable_square [expr {int(8 * [$block getDbUnitsPerMicron])}]
set enable_branches {}
foreach inst [$block getInsts] {
    if {[string match scan_enable_branch_* [$inst getName]]} {
        lappend enable_branches $inst
    }
}
if {[llength $copy_enables] > 0 && [llength $enable_branches] == 0} {
    utl::error FLW 958 "No scan enable branch buffer to drive the clock gate copies' SE pins."
}
set squares [dict create]
foreach iterm $copy_enables {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend squares "[expr {$x / $enable_square}],[expr {$y / $enable_square}]" [list $y $iterm]
}
set enable_leaves 0
dict for {key members} $squares {
    foreach group [equal_runs [lsort -integer -index 0 $members] 12] {
        lassign [cluster_centre $group] gx gy
        set buffer [odb::dbInst_create $block $enable_leaf_master scan_enable_copy_leaf_$enable_leaves]
        set net [odb::dbNet_create $block scan_enable_copy_leaf_net_$enable_leaves]
        [$buffer findITerm Y] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation $gx $gy
        $buffer setPlacementStatus PLACED
        set nearest ""
        foreach branch $enable_branches {
            lassign [$branch getLocation] bx by
            set distance [expr {abs($bx - $gx) + abs($by - $gy)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $branch
                set best $distance
            }
        }
        [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
        incr enable_leaves
    }
}
utl::info FLW 959 "The copies' [llength $copy_enables] SE pins take $enable_leaves scan enable leaf buffers."

global_connect
utl::info FLW 940 "Split $split_gates clock gates into $copies more copies, one for each region's run of at most $copy_buffers_max register buffers; $register_buffers register buffers of at most $clock_gate_sinks_max registers within $clock_cluster_span_um um."
