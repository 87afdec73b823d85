# CACHE GATE BALANCE
# Each cache clock gate, which drives one macro's clock pin, is tapped onto the pixel clock
# tree where the tap's arrival, plus the latency of the gate, comes closest to the mean arrival
# of all pixel clock registers less a lead. The lead clocks each macro ahead of the registers
# that feed it, which eases hold at its inputs: at a lead of 15 ps the third pass needed 10,092
# hold buffers, most of them at the macros' inputs, which need 50 ps of hold. The lead costs
# the macros' input paths its setup, where the third pass's routed database had at least 193 ps
# of setup slack at SS, and gives it to their read paths (at least 428 ps). The skew cap counts
# the macro clock pins too: in a trial of this tree a lead of 40 ps left the macros' early
# arrival 105 ps before the latest register's late one (89 ps of skew after the common path),
# so the lead is 25 ps.
set block [ord::get_db_block]
set tap_wire_ps_per_um 0.25
set tap_radius_um 80.0
set taps_per_net 6
set macro_lead_ps 25.0
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_balance_procs.tcl]

# Every register clock pin of the pixel clock, free or behind a gate on the tree.
proc all_register_sinks {block} {
    lassign [free_tree $block] nets sinks gates
    foreach gate $gates {
        if {[$gate getName] in $::clock_gates_off} {
            continue
        }
        foreach iterm [gated_sinks $gate] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}


# PROVISIONAL TAPS
# The cache gates were off the tree while it was built. Each first joins the free tree net
# whose driver is nearest, so that the latency of its branch can be measured.
lassign [free_tree $block] nets sinks gates
foreach gate_name $::clock_gates_off {
    set gate [$block findInst $gate_name]
    set nearest ""
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set distance [distance_um [$driver getInst] $gate $dbu]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    [$gate findITerm CLK] connect $nearest
}

# GATE LATENCY
estimate_parasitics -placement
lassign [free_tree $block] nets sinks gates
set branch_latency [dict create]
set macro_gates {}
foreach gate $gates {
    if {[$gate getName] ni $::clock_gates_off} {
        continue
    }
    set branch [gated_sinks $gate]
    if {[llength $branch] == 0} {
        continue
    }
    if {[[[[lindex $branch 0] getInst] getMaster] isBlock]} {
        lappend macro_gates [$gate getName]
    }
    set latency [expr {[mean_arrival $branch] - [late_arrival [$gate findITerm CLK]]}]
    dict set branch_latency [$gate getName] $latency
}

foreach gate $gates {
    if {[$gate getName] in $::clock_gates_off} {
        [$gate findITerm CLK] disconnect
    }
}

# TAPS
estimate_parasitics -placement
lassign [free_tree $block] nets sinks gates
set target [mean_arrival [all_register_sinks $block]]
set taps {}
foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    lappend taps [list $net [$driver getInst] [late_arrival $driver]]
}
set tap_count [dict create]

# The tap whose estimate comes closest to the aim, within the radius and with room on its net.
# With none in reach, the nearest tap is taken.
proc choose_tap {gate latency aim taps tap_count radius wire_ps dbu} {
    set best ""
    set best_cost 0
    foreach tap $taps {
        lassign $tap net driver arrival
        set distance [distance_um $driver $gate $dbu]
        set used [expr {[dict exists $tap_count [$net getName]] ? [dict get $tap_count [$net getName]] : 0}]
        if {$distance > $radius || $used >= $::clock_taps_per_net} {
            continue
        }
        set cost [expr {abs($arrival + $wire_ps * $distance + $latency - $aim)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        foreach tap $taps {
            lassign $tap net driver arrival
            set distance [distance_um $driver $gate $dbu]
            if {$best eq "" || $distance < $best_cost} {
                set best $net
                set best_cost $distance
            }
        }
    }
    return $best
}

proc gate_aim {gate_name target macro_gates lead} {
    return [expr {$gate_name in $macro_gates ? $target - $lead : $target}]
}

# Gates with the longest branches go first, because they need the earliest taps.
set ::clock_taps_per_net $taps_per_net
set by_latency {}
dict for {gate_name latency} $branch_latency {
    lappend by_latency [list $gate_name $latency]
}
foreach entry [lsort -real -decreasing -index 1 $by_latency] {
    lassign $entry gate_name latency
    set gate [$block findInst $gate_name]
    set best [choose_tap $gate $latency [gate_aim $gate_name $target $macro_gates $macro_lead_ps] \
        $taps $tap_count $tap_radius_um $tap_wire_ps_per_um $dbu]
    [$gate findITerm CLK] connect $best
    dict incr tap_count [$best getName]
}

# SECOND PASS
# A long stub slows the gate's clock edge, which the estimate misses. Each gate more than 10 ps
# off its aim takes the latency that it showed at its tap, and is tapped again.
estimate_parasitics -placement
set target [mean_arrival [all_register_sinks $block]]
set moved 0
dict for {gate_name latency} $branch_latency {
    set gate [$block findInst $gate_name]
    set aim [gate_aim $gate_name $target $macro_gates $macro_lead_ps]
    set mean [mean_arrival [gated_sinks $gate]]
    if {abs($mean - $aim) <= 10.0} {
        continue
    }
    set clock_pin [$gate findITerm CLK]
    set tap_net [$clock_pin getNet]
    set driver [driver_of $tap_net]
    set shown [expr {$mean - [late_arrival $driver] - $tap_wire_ps_per_um * [distance_um [$driver getInst] $gate $dbu]}]
    $clock_pin disconnect
    dict incr tap_count [$tap_net getName] -1
    set best [choose_tap $gate $shown $aim $taps $tap_count $tap_radius_um $tap_wire_ps_per_um $dbu]
    $clock_pin connect $best
    dict incr tap_count [$best getName]
    incr moved
}

# LATE REGISTERS
# A cache gate tapped onto a net of the latest register's clock path loads that path with its
# stub: on the eighth pass the latest register (cand_queue's first table gate) came at 343.3 ps
# after the trim and at 351.9 ps once two cache gates were tapped onto its level-2 net with
# stubs of about 60 um. While the latest register is over the bound, each such gate is tapped
# again off the path, and the move is kept only if the latest arrival falls and the gate stays
# within 20 ps of its aim.
set late_bound_ps 346.0
set late_aim_window_ps 20.0

proc latest_sink {block} {
    set latest ""
    set late 0.0
    foreach iterm [all_register_sinks $block] {
        set arrival [late_arrival $iterm]
        if {$latest eq "" || $arrival > $late} {
            set latest $iterm
            set late $arrival
        }
    }
    return [list $latest $late]
}

# Names of the nets from a clock pin up to the tree's root.
proc clock_path_nets {iterm} {
    set names {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend names [$net getName]
        if {[$net getName] eq "pix_clk_centre"} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $names
}

estimate_parasitics -placement
set target [mean_arrival [all_register_sinks $block]]
lassign [latest_sink $block] latest late
utl::info FLW 977 [format "Latest register %s/%s at %.1f ps before the late register step." \
    [[$latest getInst] getName] [[$latest getMTerm] getName] $late]
set retapped 0
set tried {}
while {$late > $late_bound_ps} {
    set path [clock_path_nets $latest]
    set candidates {}
    dict for {gate_name latency} $branch_latency {
        set net [[[$block findInst $gate_name] findITerm CLK] getNet]
        if {$net ne "NULL" && [$net getName] in $path && $gate_name ni $tried} {
            lappend candidates $gate_name
        }
    }
    set kept 0
    foreach gate_name $candidates {
        lappend tried $gate_name
        set gate [$block findInst $gate_name]
        set aim [gate_aim $gate_name $target $macro_gates $macro_lead_ps]
        set clock_pin [$gate findITerm CLK]
        set old_net [$clock_pin getNet]
        set driver [driver_of $old_net]
        set shown [expr {[mean_arrival [gated_sinks $gate]] - [late_arrival $driver] \
            - $tap_wire_ps_per_um * [distance_um [$driver getInst] $gate $dbu]}]
        set off_path {}
        foreach tap $taps {
            if {[[lindex $tap 0] getName] ni $path} {
                lappend off_path $tap
            }
        }
        $clock_pin disconnect
        dict incr tap_count [$old_net getName] -1
        set best [choose_tap $gate $shown $aim $off_path $tap_count $tap_radius_um $tap_wire_ps_per_um $dbu]
        $clock_pin connect $best
        dict incr tap_count [$best getName]
        estimate_parasitics -placement
        lassign [latest_sink $block] new_latest new_late
        set offset [expr {[mean_arrival [gated_sinks $gate]] - $aim}]
        if {$new_late < $late - 0.05 && abs($offset) <= $late_aim_window_ps} {
            utl::info FLW 978 [format "Tapped %s from %s to %s: latest register %.1f ps (was %.1f), gate %+.1f ps off its aim." \
                $gate_name [$old_net getName] [$best getName] $new_late $late $offset]
            set latest $new_latest
            set late $new_late
            incr retapped
            set kept 1
            break
        }
        utl::info FLW 979 [format "Kept %s on %s: off the path at %s the latest register read %.1f ps and the gate %+.1f ps off its aim." \
            $gate_name [$old_net getName] [$best getName] $new_late $offset]
        $clock_pin disconnect
        dict incr tap_count [$best getName] -1
        $clock_pin connect $old_net
        dict incr tap_count [$old_net getName]
        estimate_parasitics -placement
    }
    if {!$kept} {
        break
    }
}
utl::info FLW 981 [format "Late register step: %d cache gates tapped again; latest register %s/%s at %.1f ps (bound %.1f ps)." \
    $retapped [[$latest getInst] getName] [[$latest getMTerm] getName] $late $late_bound_ps]

set removed [remove_idle_buffers $block]
utl::info FLW 937 "Tapped [dict size $branch_latency] clock gates, $moved of them twice, and removed $removed idle buffers."

# RESULT
estimate_parasitics -placement
set target [mean_arrival [all_register_sinks $block]]
set worst 0.0
set worst_gate ""
dict for {gate_name latency} $branch_latency {
    set gate [$block findInst $gate_name]
    set offset [expr {[mean_arrival [gated_sinks $gate]] - [gate_aim $gate_name $target $macro_gates $macro_lead_ps]}]
    if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_gate $gate_name
    }
}
utl::info FLW 938 [format "Registers at %.1f ps mean arrival; worst cache gate %+.1f ps off its aim (%s)." \
    $target $worst $worst_gate]
