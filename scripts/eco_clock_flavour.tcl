# CLOCK FLAVOUR STEP OF THE ECO
# The pixel tree's two last stages go from SLVT to LVT: the register buffers and the cache
# gates, whose outputs clock the registers and the macros, and the clock gates and group
# buffers that drive the register buffers. At SS an SLVT buffer or gate leaks about six times
# as much as its LVT twin, and the 895 register buffers behind the gates leak at idle while
# their gates are off. On the sixth pass's tree stage netlist, without wires, the swap took
# idle power from 5.16 to 4.50 mW and full load from 27.45 to 25.96 mW (runs/route_sixth.rst).
#
# An LVT cell is slower, so the step keeps the spread of the registers' clock arrivals: a
# register whose late arrival at SS ends up later than the earliest early arrival after the
# swap plus the spread before it takes its branch back, the gate or group buffer first and
# then the register buffer. A branch whose registers then launch a setup path under the ECO's
# setup target, or capture a hold path under zero, goes back whole as well, and so does a gate
# whose enable misses the target: the enable is captured at the gate's clock pin, above the
# step, and an LVT gate needs more setup time on it. The setup and hold rounds after the step
# repair what is left.
#
# Sourced by scripts/eco.tcl after the parasitics are read; the test bench in
# tests/eco_clock_flavour.tcl runs it on a tree stage database.

namespace eval clock_flavour {
    variable rounds_max 6
}

# Called after each set of swaps. The ECO's parasitics come from an extraction and stay with
# the nets; a caller whose parasitics are estimated redefines it to estimate them again.
proc clock_flavour::refresh {} {
}

# The cells of the tree below a clock port, through buffers, inverters and gates.
proc clock_flavour::tree_cells {block port} {
    set cells [dict create]
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $cells $inst] ||
                    ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            dict set cells $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $cells
}

proc clock_flavour::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc clock_flavour::clock_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc clock_flavour::is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getName] eq "clk"}]
    }
    return [expr {[regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc clock_flavour::lvt_twin {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem]} {
        return ""
    }
    if {[[ord::get_db] findMaster ${stem}L] eq "NULL"} {
        return ""
    }
    return ${stem}L
}

# True when every load of a cell's output is one of the given cells: a leaf buffer that also
# drives gates or other branches is not an upper cell.
proc clock_flavour::drives_only {inst cells} {
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $cells [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

# The database name of the instance that owns a timing pin, or "" for a port.
proc clock_flavour::owner_name {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    return [[sta::sta_to_db_inst $cell] getName]
}

# Marks for taking back the swapped cells of a register's branch.
proc clock_flavour::mark_branch {back_name chain_of_inst swapped owner} {
    upvar 1 $back_name back
    if {![dict exists $chain_of_inst $owner]} {
        return
    }
    foreach cell [dict get $chain_of_inst $owner] {
        if {[dict exists $swapped $cell]} {
            dict set back $cell 1
        }
    }
}

# Swaps the marked cells back to their first flavour.
proc clock_flavour::take_back {swapped_name back} {
    upvar 1 $swapped_name swapped
    foreach cell [dict keys $back] {
        $cell swapMaster [[ord::get_db] findMaster [dict get $swapped $cell]]
        dict unset swapped $cell
    }
    refresh
}

# Late arrival at SS of every sink pin, and the earliest early arrival, over the given sinks.
proc clock_flavour::arrivals {sink_pins} {
    set late [dict create]
    set earliest ""
    dict for {name pin} $sink_pins {
        dict set late $name [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
    }
    return [list $late $earliest]
}

# Swaps the two last stages and takes branches back as described above. Returns a dict of the
# figures for the ECO's log.
proc clock_flavour::run {block setup_target_ps} {
    variable rounds_max
    set tree [tree_cells $block pix_clk]

    # Bottom cells drive sinks; upper cells drive bottom buffers. Each sink keeps its chain of
    # swappable cells, the nearest first.
    # Sinks are keyed by the database's names, which escape brackets where the timing
    # graph's do not.
    set sink_pins [dict create]
    set pins [get_pins -of_objects [all_registers -edge_triggered -clock pix_clk] -filter "is_clock"]
    set macros [get_cells -quiet -hierarchical -filter "ref_name==fakeram7_64x256"]
    foreach pin [concat $pins [get_pins -quiet -of_objects $macros -filter "name==clk"]] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set sink_pins "[$inst getName]/[get_property $pin lib_pin_name]" $pin
    }
    set bottom [dict create]
    set chain_of [dict create]
    dict for {inst _} $tree {
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_sink $iterm]} {
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {![dict exists $sink_pins $name]} {
                    continue
                }
                dict set bottom $inst 1
                dict set chain_of $name [list $inst]
            }
        }
    }
    set upper [dict create]
    dict for {name chain} $chain_of {
        set cell [lindex $chain 0]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            continue
        }
        set driver_net [clock_input_net $cell]
        foreach iterm [$driver_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [dict exists $tree $driver] &&
                    [regexp {^(BUF|ICG)} [[$driver getMaster] getName]] && [drives_only $driver $bottom]} {
                dict set upper $driver 1
                dict set chain_of $name [list $cell $driver]
            }
        }
    }
    # Registers by instance, for the paths that start or end at them.
    set chain_of_inst [dict create]
    dict for {name chain} $chain_of {
        set instance_name [string range $name 0 [expr {[string last / $name] - 1}]]
        dict set chain_of_inst $instance_name $chain
    }

    lassign [arrivals $sink_pins] late_before earliest_before
    set latest_before [tcl::mathfunc::max {*}[dict values $late_before]]
    set spread_before [expr {$latest_before - $earliest_before}]
    set setup_before [sta::worst_slack -max -corner slow]
    set hold_before [sta::worst_slack -min -corner fast]

    set swapped [dict create]
    foreach inst [concat [dict keys $bottom] [dict keys $upper]] {
        set from [[$inst getMaster] getName]
        set to [lvt_twin $from]
        if {$to eq ""} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $to]
        dict set swapped $inst $from
    }
    set count_swapped [dict size $swapped]
    refresh

    # Arrival: take back the nearest-but-one swapped cell of each late sink's chain first.
    set back_arrival 0
    for {set round 1} {$round <= $rounds_max} {incr round} {
        lassign [arrivals $sink_pins] late earliest
        set late_max [expr {$earliest + $spread_before}]
        set back [dict create]
        dict for {name arrival} $late {
            if {$arrival <= $late_max} {
                continue
            }
            foreach cell [lreverse [dict get $chain_of $name]] {
                if {[dict exists $swapped $cell]} {
                    dict set back $cell 1
                    break
                }
            }
        }
        if {[dict size $back] == 0} {
            break
        }
        take_back swapped $back
        incr back_arrival [dict size $back]
    }

    # Timing: a setup path under the target launched by a swapped branch, or a hold path
    # under zero captured by one, takes that branch back whole.
    set back_timing 0
    for {set round 1} {$round <= $rounds_max} {incr round} {
        set back [dict create]
        foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target_ps \
                -group_path_count 2000 -endpoint_path_count 1] {
            mark_branch back $chain_of_inst $swapped [owner_name [get_property $path_end startpoint]]
            # A gate's enable is captured at its clock pin, above the step, and an LVT gate
            # needs more setup time on it.
            set end_cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
            if {$end_cell ne ""} {
                set end_inst [sta::sta_to_db_inst $end_cell]
                if {[dict exists $swapped $end_inst]} {
                    dict set back $end_inst 1
                }
            }
        }
        foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 \
                -group_path_count 2000 -endpoint_path_count 1] {
            mark_branch back $chain_of_inst $swapped [owner_name [get_property $path_end endpoint]]
        }
        if {[dict size $back] == 0} {
            break
        }
        take_back swapped $back
        incr back_timing [dict size $back]
    }

    lassign [arrivals $sink_pins] late_after earliest_after
    set latest_after [tcl::mathfunc::max {*}[dict values $late_after]]
    return [dict create \
        sinks [dict size $sink_pins] bottom [dict size $bottom] upper [dict size $upper] \
        swapped $count_swapped back_arrival $back_arrival back_timing $back_timing kept [dict size $swapped] \
        latest_before $latest_before spread_before $spread_before \
        latest_after $latest_after spread_after [expr {$latest_after - $earliest_after}] \
        setup_before $setup_before hold_before $hold_before]
}
