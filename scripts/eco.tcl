# ECO ON THE ROUTED DATABASE
# The ECO changes the threshold voltage of placed cells. ASAP7's LVT, RVT and SLVT cells of one
# name share their footprint and their pins, so a swap needs no placement or routing, and the
# routed wires and the parasitics stay valid. Setup misses at the slow corner take faster cells on
# their paths; hold misses at the fast corner take slower ones where setup has slack. The pixel
# tree's two last stages go to LVT first, for leakage, where the clock's spread and the paths allow
# (scripts/eco_clock_flavour.tcl); SLVT logic, LVT scan flops and then LVT logic go one flavour
# slower where their slack allows (LEAKAGE RECOVERY). Nothing else is touched.
#
# The second pass's ECO repaired with buffers and sizes, and its detailed route then rerouted
# every net of the design against the kept wires (1,116,128 violations in its first
# iteration), so an ECO that moves or adds cells needs a full detailed route.
set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS_DIR)
file mkdir $eco_results

# PARASITICS
# The ECO reads the extraction of the flow's final report on the routed database, which ran in
# a session of its own and after the database was saved. The ECO never extracts in its own
# session: the third pass did, and the extractor rewrote the routed wires before the database
# was saved (on the saved result sign-off's routing check found 6,493 corner spacings and DRC
# 22,578 V1.M2.EN.2 enclosures that the database before the ECO did not have). A sign-off
# run's parasitics are not read, since the folder may hold those of an earlier layout.
set flow_spef [file join $::env(RESULTS_DIR) 6_final.spef]
if {![file exists $flow_spef]} {
    utl::error FLW 957 "No parasitics: $flow_spef does not exist."
}
read_spef -corner slow $flow_spef
read_spef -corner fast $flow_spef
utl::info FLW 955 "Parasitics from the final report's extraction, $flow_spef."

# LIMITS
# The SLVT share stays under the specification's 35% of cells with a margin; a hold guard
# keeps each swap from turning a setup repair into a hold miss.
set slvt_share_max 0.33
set hold_guard_ps 10.0
set setup_guard_ps 20.0
set rounds_max 8
# Setup is repaired to a small positive slack, since sign-off extracts the layout afresh.
set setup_target_ps 5.0

proc violations {} {
    return [list \
        [sta::endpoint_violation_count max] \
        [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

proc report_state {label} {
    lassign [violations] setup hold slew capacitance
    utl::info FLW 951 [format "%s: setup WNS %.1f ps (%d endpoints), hold WNS %.1f ps (%d), slew %d, capacitance %d" \
        $label [sta::worst_slack -max -corner slow] $setup [sta::worst_slack -min -corner fast] $hold \
        $slew $capacitance]
}

proc standard_cells {block} {
    set count 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
            continue
        }
        incr count
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $count $slvt]
}

# The same cell in another threshold voltage, or "" when the library has none.
proc flavour_of {master_name flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem]} {
        return ""
    }
    set target "$stem$flavour"
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
        return ""
    }
    return $target
}

# Instances that drive the data points of a path, clock tree cells excluded, each as its
# database and its timing object.
proc path_instances {path_end} {
    set instances {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        if {[get_property $pin is_clock]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {$inst eq ""} {
            continue
        }
        lappend instances [list [sta::sta_to_db_inst $inst] $inst]
    }
    return $instances
}

# The instances of all paths, read before any swap: a swap updates the timing graph and frees
# the paths that it found.
proc path_instance_set {path_ends} {
    set seen [dict create]
    foreach path_end $path_ends {
        foreach entry [path_instances $path_end] {
            dict set seen [lindex $entry 0] [lindex $entry 1]
        }
    }
    return $seen
}

proc instance_slack {inst kind} {
    set worst ""
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_state "Start"
lassign [standard_cells $block] cell_count slvt_count

# The flavour that a repair swaps a cell to, or "" when there is none: setup takes SLVT,
# hold takes one step slower (SLVT to LVT, LVT to RVT).
proc swap_target {master_name kind} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
        return ""
    }
    if {$kind eq "setup"} {
        return [expr {$flavour eq "SL" ? "" : [flavour_of $master_name SL]}]
    }
    set slower [dict create SL L L R]
    return [expr {[dict exists $slower $flavour] ? [flavour_of $master_name [dict get $slower $flavour]] : ""}]
}

# Each round takes the worst path to every endpoint under its target and swaps the cells on
# it, unless a cell's worst slack of the other kind is within its guard: a setup repair keeps
# hold_guard_ps of hold, a hold repair setup_guard_ps of setup. SLVT stays under its share.
# Returns the number of cells swapped.
proc swap_rounds {kind} {
    global block rounds_max setup_target_ps hold_guard_ps setup_guard_ps slvt_share_max cell_count
    global slvt_count
    if {$kind eq "setup"} {
        set find [list -path_delay max -corner slow -slack_max $setup_target_ps]
        set guard_kind min
        set guard $hold_guard_ps
    } else {
        set find [list -path_delay min -corner fast -slack_max 0]
        set guard_kind max
        set guard $setup_guard_ps
    }
    set total 0
    for {set round 1} {$round <= $rounds_max} {incr round} {
        set path_ends [find_timing_paths {*}$find -group_path_count 2000 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} {
            break
        }
        set swapped 0
        dict for {db_inst sta_inst} [path_instance_set $path_ends] {
            set master_name [[$db_inst getMaster] getName]
            set target [swap_target $master_name $kind]
            if {$target eq ""} {
                continue
            }
            set to_slvt [string match *_SL $target]
            if {$to_slvt && double($slvt_count + 1) / $cell_count > $slvt_share_max} {
                continue
            }
            set other [instance_slack $sta_inst $guard_kind]
            if {$other ne "" && $other < $guard} {
                continue
            }
            $db_inst swapMaster [[ord::get_db] findMaster $target]
            incr swapped
            if {$to_slvt} {
                incr slvt_count
            } elseif {[string match *_SL $master_name]} {
                incr slvt_count -1
            }
        }
        incr total $swapped
        report_state "[string totitle $kind] round $round, $swapped cells swapped"
        if {$swapped == 0} {
            break
        }
    }
    return $total
}

# CLOCK FLAVOUR
# The pixel tree's two last stages go to LVT where the clock arrivals and the paths allow
# (scripts/eco_clock_flavour.tcl), ahead of the setup and hold rounds, which repair what it
# leaves.
source [file join $eco_dir eco_clock_flavour.tcl]
set clock_step [clock_flavour::run $block $setup_target_ps]
utl::info FLW 968 [format "Clock flavour: %d of %d register buffers, cache gates, clock gates and group buffers to LVT (%d back for their arrival, %d for their paths); latest register arrival %.1f ps before, %.1f ps after; spread %.1f ps before, %.1f ps after." \
    [dict get $clock_step kept] [dict get $clock_step swapped] [dict get $clock_step back_arrival] \
    [dict get $clock_step back_timing] [dict get $clock_step latest_before] [dict get $clock_step latest_after] \
    [dict get $clock_step spread_before] [dict get $clock_step spread_after]]
lassign [standard_cells $block] cell_count slvt_count
report_state "Clock flavour"

set setup_swaps [swap_rounds setup]
set hold_swaps [swap_rounds hold]

# LEAKAGE RECOVERY
# At SS an SLVT cell leaks about eight times as much as its LVT twin, and in the fifth pass
# SLVT logic took half of the standard cells' leakage, which is most of the idle power that the
# specification holds to 15% of full load. Every logic cell whose worst setup slack at SS on
# all its pins is over leakage_guard_ps goes from SLVT to LVT, and a round that leaves a setup
# path under leakage_setup_floor_ps or a hold path under zero takes its cells on those paths
# back. Clock tree cells keep their flavour.
#
# The scan flops then go from LVT to RVT where their paths allow (flop_guard_ps). At SS the
# kit's SDFHx1 leaks 1.9 nW in RVT against 12.7 nW in LVT, and its clock pin takes about 5%
# less energy for each edge, which every load pays; the seventh pass's final netlist held
# 10,786 LVT SDFHx1, its sequential cells took 11.2 of the 28.9 mW of full load and 0.32 mW of
# leakage at idle (runs/route_seventh.rst). The RVT flop costs a path about 18 ps more clock to
# QN and 11 ps more setup at SS, and at FF 2 ps more hold at SI and D, so a flop goes only
# when the worst setup slack on all its pins exceeds the guard and its hold slack the hold
# guard; its clock pin load is 0.014 fF less, too little to move its neighbours' arrivals.
# A round's flop whose path then breaks goes back, as above, whether it launches the path or
# captures it.
#
# Last, LVT logic goes to RVT under the same setup guard as SLVT logic (rvt_guard_ps). A first
# try on the fifth pass left setup and hold misses that no cell of the round lay on, since a
# slower cell's input pin slows its driver on another path, so in this step a cell also goes
# back when it loads a net of a broken path. On the thirteenth pass's routed database the step
# took 13,481 cells to RVT with setup and hold unchanged (+7.6 ps and +6.4 ps), and make power
# read 27.82 mW at full load, idle 12.8% and half load 59.0%, against 28.30 mW, 13.3% and
# 59.1% without it (runs/route_thirteenth.rst).
set leakage_guard_ps 60.0
set flop_guard_ps 40.0
set leakage_hold_guard_ps 10.0
set leakage_setup_floor_ps 10.0
set leakage_slew_max_ps 180.0
set rvt_guard_ps 60.0

proc pin_slack {inst kind} {
    set worst ""
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Cells of the clock trees, found from the clock ports through buffers, inverters and gates.
# The timing graph's is_clock marks missed the tree's buffers: on the fifth pass the first
# version of this step moved 127 of the pixel tree's 163 buffers to LVT.
proc clock_cells {block} {
    return [dict merge [clock_flavour::tree_cells $block pix_clk] [clock_flavour::tree_cells $block fab_clk]]
}

# The loads of every net that drives a data point of the paths: a slower cell's input pin can
# slow the net's driver on a path that the cell is not on.
proc path_load_set {path_ends} {
    set seen [dict create]
    foreach path_end $path_ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 1} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set inst [get_cells -quiet -of_objects $load]
                if {$inst ne ""} {
                    dict set seen [sta::sta_to_db_inst $inst] $inst
                }
            }
        }
    }
    return $seen
}

# kind is logic (SLVT logic to LVT), flops (LVT scan flops to RVT) or rvt (LVT logic to RVT).
proc leakage_rounds {kind} {
    global block rounds_max leakage_setup_floor_ps leakage_guard_ps leakage_hold_guard_ps leakage_slew_max_ps
    global slvt_count flop_guard_ps rvt_guard_ps
    set held [clock_cells $block]
    set guard_ps [dict get [dict create flops $flop_guard_ps logic $leakage_guard_ps rvt $rvt_guard_ps] $kind]
    set total 0
    for {set round 1} {$round <= $rounds_max} {incr round} {
        set candidates {}
        foreach sta_inst [sta::network_leaf_instances] {
            set inst [sta::sta_to_db_inst $sta_inst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $held $inst]} {
                continue
            }
            # Clock gates keep their flavour, which sets their registers' clock arrival.
            if {[string match ICG* [$master getName]]} {
                continue
            }
            set is_flop [regexp {^(SDF|DFF)} [$master getName]]
            if {$kind eq "flops"} {
                set target [expr {$is_flop && [string match *_L [$master getName]] ? [flavour_of [$master getName] R] : ""}]
            } elseif {$kind eq "rvt"} {
                set target [expr {!$is_flop && [string match *_L [$master getName]] ? [flavour_of [$master getName] R] : ""}]
            } else {
                set target [expr {!$is_flop && [string match *_SL [$master getName]] ? [swap_target [$master getName] hold] : ""}]
            }
            if {$target eq ""} {
                continue
            }
            # A slower cell also drives a slower edge, so a cell near the slew limit stays.
            set keep 0
            foreach pin [get_pins -of_objects $sta_inst -filter "direction==output"] {
                if {[get_property $pin is_clock] || [get_property $pin slew_max_rise] > $leakage_slew_max_ps || \
                        [get_property $pin slew_max_fall] > $leakage_slew_max_ps} {
                    set keep 1
                }
            }
            if {$keep} {
                continue
            }
            set setup [pin_slack $sta_inst max]
            set hold [pin_slack $sta_inst min]
            if {$setup eq "" || $setup < $guard_ps || ($hold ne "" && $hold < $leakage_hold_guard_ps)} {
                continue
            }
            lappend candidates [list $inst [$master getName] $target]
        }
        if {[llength $candidates] == 0} {
            break
        }
        set swapped [dict create]
        foreach candidate $candidates {
            lassign $candidate inst from to
            $inst swapMaster [[ord::get_db] findMaster $to]
            dict set swapped $inst $from
            if {[string match *_SL $from]} {
                incr slvt_count -1
            }
        }

        # Cells of this round on any path that it broke go back, and stay, until no path is
        # broken or none of its cells moved in this round.
        set reverted 0
        while 1 {
            # A search frees the paths of the one before, so each set is read at once.
            # A slower flop can also need more hold, so a hold path's endpoint goes back too.
            # A setup path's endpoint goes back too, since a slower flop needs more setup.
            set setup_ends [find_timing_paths -path_delay max -corner slow \
                -slack_max $leakage_setup_floor_ps -group_path_count 2000 -endpoint_path_count 4]
            set on_broken [path_instance_set $setup_ends]
            if {$kind eq "rvt"} {
                set on_broken [dict merge $on_broken [path_load_set $setup_ends]]
            }
            foreach path_end $setup_ends {
                set end_inst [get_cells -quiet -of_objects [get_property $path_end endpoint]]
                if {$end_inst ne ""} {
                    dict set on_broken [sta::sta_to_db_inst $end_inst] $end_inst
                }
            }
            set hold_ends [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 2000 \
                -endpoint_path_count 4]
            set on_broken [dict merge $on_broken [path_instance_set $hold_ends]]
            if {$kind eq "rvt"} {
                set on_broken [dict merge $on_broken [path_load_set $hold_ends]]
            }
            foreach path_end $hold_ends {
                set end_inst [get_cells -quiet -of_objects [get_property $path_end endpoint]]
                if {$end_inst ne ""} {
                    dict set on_broken [sta::sta_to_db_inst $end_inst] $end_inst
                }
            }
            set back 0
            dict for {db_inst sta_inst} $on_broken {
                if {[dict exists $swapped $db_inst]} {
                    set from [dict get $swapped $db_inst]
                    $db_inst swapMaster [[ord::get_db] findMaster $from]
                    dict unset swapped $db_inst
                    dict set held $db_inst 1
                    if {[string match *_SL $from]} {
                        incr slvt_count
                    }
                    incr back
                }
            }
            incr reverted $back
            if {$back == 0} {
                break
            }
        }
        set kept [dict size $swapped]
        incr total $kept
        report_state "Leakage round $round ($kind), [llength $candidates] cells slower, $reverted back"
        if {$kept == 0} {
            break
        }
    }
    return $total
}

set leakage_swaps [leakage_rounds logic]
utl::info FLW 962 "Swapped $leakage_swaps cells from SLVT to LVT for leakage."
set flop_swaps [leakage_rounds flops]
utl::info FLW 980 "Swapped $flop_swaps scan flops from LVT to RVT for leakage and clock pin energy."
set rvt_swaps [leakage_rounds rvt]
utl::info FLW 932 "Swapped $rvt_swaps logic cells from LVT to RVT for leakage."

# SLEW
# A pin over its slew limit on the extraction takes its driver one flavour faster (RVT to LVT,
# LVT to SLVT): a faster cell of the same footprint drives a sharper edge into the same
# routing. On the tenth pass the final report's extraction left two pins of align_next 7 ps
# over the 320 ps limit at SS, on a 107 um net of 35 fF that an AO21x2_R drove. A driver whose
# hold slack is within hold_guard_ps keeps its flavour, and SLVT stays under its share. The
# rounds end when no pin is over or no driver can be swapped.
proc slew_pins {} {
    sta::with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
        utl::error FLW 985 "Read no pin over its slew limit where the timer counts [sta::max_slew_violation_count]."
    }
    return [lsort -unique $pins]
}

proc slew_rounds {} {
    global rounds_max hold_guard_ps slvt_share_max cell_count slvt_count
    set total 0
    for {set round 1} {$round <= $rounds_max} {incr round} {
        set pins [slew_pins]
        if {[llength $pins] == 0} {
            break
        }
        set drivers [dict create]
        foreach pin_name $pins {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
            if {[llength $net] != 1} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set inst [get_cells -of_objects $driver]
                dict set drivers [sta::sta_to_db_inst $inst] $inst
            }
        }
        set swapped 0
        set faster [dict create R L L SL]
        dict for {db_inst sta_inst} $drivers {
            set master_name [[$db_inst getMaster] getName]
            if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour] || ![dict exists $faster $flavour]} {
                continue
            }
            set target [flavour_of $master_name [dict get $faster $flavour]]
            set hold [instance_slack $sta_inst min]
            if {$target eq "" || ($hold ne "" && $hold < $hold_guard_ps)} {
                continue
            }
            if {[dict get $faster $flavour] eq "SL"} {
                if {double($slvt_count + 1) / $cell_count > $slvt_share_max} {
                    continue
                }
                incr slvt_count
            }
            $db_inst swapMaster [[ord::get_db] findMaster $target]
            incr swapped
        }
        incr total $swapped
        report_state "Slew round $round, [llength $pins] pins over, $swapped drivers swapped"
        if {$swapped == 0} {
            break
        }
    }
    return $total
}

# The step acts on pins over 290 ps, 30 ps under the kit's 320 ps limit, so that no pin exceeds
# 300 ps at SS. Release 1.1's step acted only on pins over the limit and left a worst cell slew
# of 306.3 ps in sign-off, whose extraction can read a few ps above the final report's. The
# limit stays in this session's constraints, and so in the ECO's SDC.
set slew_target_ps 290
set_max_transition $slew_target_ps [current_design]
set slew_swaps [slew_rounds]
utl::info FLW 986 "Swapped $slew_swaps drivers to a faster flavour for slew."

# The swaps also change the input loads of their drivers, so setup and hold are repaired once
# more.
incr setup_swaps [swap_rounds setup]
incr hold_swaps [swap_rounds hold]

utl::info FLW 956 [format "Swapped %d cells to SLVT for setup and %d to a slower flavour for hold; SLVT %d of %d cells (%.1f%%)." \
    $setup_swaps $hold_swaps $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

# CLOCK SKEW
# The skew of the pixel tree is measured as make clock-check measures it, and the clock cells at
# its worst pairs change flavour where the paths allow (scripts/eco_clock_skew.tcl).
source [file join $eco_dir eco_clock_skew.tcl]
set skew_step [clock_skew::run $block $setup_target_ps $flow_spef $eco_results]
utl::info FLW 915 [format "Clock skew: %.1f ps before, %.1f ps after, between %s and %s; %d swaps: %s." \
    [dict get $skew_step before] [dict get $skew_step after] [dict get $skew_step late] [dict get $skew_step early] \
    [llength [dict get $skew_step swaps]] [join [dict get $skew_step swaps] {, }]]

report_state "End"
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

orfs_write_db $eco_results/6_1_fill.odb
orfs_write_sdc $eco_results/6_1_fill.sdc
file copy -force $eco_results/6_1_fill.sdc $eco_results/6_final.sdc
