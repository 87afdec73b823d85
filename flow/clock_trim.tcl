# CLOCK TRIM
# Below the H stages, every pixel clock register is a leaf, a gate or group buffer and a
# register buffer away from the last H stage (clock_trunk.tcl, clock_gate_split.tcl), but the
# cells' delays follow their loads and wires: a leaf drives from 1 to 24 gates and group
# buffers over its region, a gate from 1 to 6 register buffers, and a register buffer from 1
# to 16 registers. In the tree's first trial the leaves alone took from 24 to 46 ps. Three
# stages are therefore sized here from the arrivals on the placement's estimate, every cell of
# a stage being measured at each candidate size, with the parasitics estimated again for each
# size, since a cell that changes size loses its nets' estimate:
# 1. each register buffer takes the size whose delay, from its input to the mean arrival of
#    its registers, comes closest to one common stage delay, the one that leaves the least
#    difference over all of them;
# 2. each leaf buffer, and then
# 3. each gate and group buffer, takes the size that brings the mean arrival of its registers
#    closest to the mean arrival of all of them, that mean being found again from the choices
#    until it settles.
# Every gate size has the same clock pin (2.2 fF), and a buffer's size changes its input pin by
# at most 1.8 fF, so within a stage one cell's size barely moves another's arrival, and a
# choice made from the measurements holds once all are applied. The cache gates are tapped
# after this (clock_balance.tcl).
source [file join [file dirname [info script]] clock_balance_procs.tcl]
set block [ord::get_db_block]
set register_buffer_masters {BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
set gate_masters {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set leaf_masters {BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set group_masters {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The drivers below the leaves: each gate on the tree (not a cache gate) and each group buffer,
# with its register buffers and their registers.
set drivers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_gate $inst]} {
        if {$name in $::clock_gates_off || ![dict exists $::pixel_gates $name]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match clock_group_* $name] && [is_tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
    } else {
        continue
    }
    set buffers {}
    foreach load [input_loads $output] {
        set buffer [$load getInst]
        if {![is_tree_buffer $buffer]} {
            utl::error FLW 962 "[$buffer getName] hangs on $name without a register buffer."
        }
        set registers [input_loads [[$buffer findITerm Y] getNet]]
        foreach register $registers {
            if {![is_register [$register getInst]]} {
                utl::error FLW 963 "[[$register getInst] getName] behind register buffer [$buffer getName] is not a register."
            }
        }
        lappend buffers [list $buffer $registers]
    }
    lappend drivers [list $inst $buffers]
}

proc driver_registers {entry} {
    set registers {}
    foreach buffer [lindex $entry 1] {
        lappend registers {*}[lindex $buffer 1]
    }
    return $registers
}

proc spread {drivers} {
    set means {}
    foreach entry $drivers {
        lappend means [mean_arrival [driver_registers $entry]]
    }
    set means [lsort -real $means]
    return [format "%.1f to %.1f ps" [lindex $means 0] [lindex $means end]]
}

proc set_master {inst name} {
    $inst swapMaster [[ord::get_db] findMaster $name]
}

proc master_counts {insts} {
    set counts [dict create]
    foreach inst $insts {
        dict incr counts [[$inst getMaster] getName]
    }
    return [lsort -stride 2 $counts]
}

estimate_parasitics -placement
utl::info FLW 964 "Clock trim: [llength $drivers] gates and group buffers, their registers' mean arrivals [spread $drivers] before."

# STAGE 0: TRUNK AND H LEVELS
# clock_trunk.tcl builds the trunk and every H stage of BUFx16f. Their nets are long, so on the
# placement's estimate, with the clock wires as M5, a buffer with a smaller input pin can give
# the registers an earlier arrival than a larger one (runs/route_thirteenth.rst measures it).
# So each trunk buffer and each H level above the leaves, from the root down, takes the one
# size for all its buffers that gives the least mean arrival over the registers below the
# gates and group buffers. The leaves are sized in stage 2.
set all_registers {}
foreach entry $drivers {
    lappend all_registers {*}[driver_registers $entry]
}
set leaf_level 0
set level_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_trunk_\d+$} $name]} {
        dict lappend level_insts $name $inst
    } elseif {[regexp {^clock_branch_(\d+)_\d+$} $name -> level]} {
        set leaf_level [expr {max($leaf_level, $level)}]
        dict lappend level_insts "clock_branch_$level" $inst
    }
}
set level_names {}
foreach name [lsort [dict keys $level_insts]] {
    if {[string match clock_trunk_* $name]} {
        lappend level_names $name
    }
}
for {set level 1} {$level < $leaf_level} {incr level} {
    lappend level_names "clock_branch_$level"
}
set level_masters {BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set level_report {}
foreach name $level_names {
    if {![dict exists $level_insts $name]} {
        utl::error FLW 936 "Clock trim: no buffer of level $name."
    }
    set insts [dict get $level_insts $name]
    set best ""
    foreach master $level_masters {
        foreach inst $insts {
            set_master $inst $master
        }
        estimate_parasitics -placement
        set mean [mean_arrival $all_registers]
        if {$best eq "" || $mean < [lindex $best 1] - 0.05} {
            set best [list $master $mean]
        }
    }
    foreach inst $insts {
        set_master $inst [lindex $best 0]
    }
    lappend level_report [format "%s %s (%d) %.1f ps" $name [lindex $best 0] [llength $insts] [lindex $best 1]]
}
estimate_parasitics -placement
utl::info FLW 969 "Clock trim: trunk and H levels, mean register arrival after each: [join $level_report {, }]."

# STAGE 1: REGISTER BUFFERS
set buffers {}
foreach entry $drivers {
    lappend buffers {*}[lindex $entry 1]
}
set stage [dict create]
foreach master $register_buffer_masters {
    foreach buffer $buffers {
        set_master [lindex $buffer 0] $master
    }
    estimate_parasitics -placement
    foreach buffer $buffers {
        lassign $buffer inst registers
        dict set stage $inst $master [expr {[mean_arrival $registers] - [late_arrival [$inst findITerm A]]}]
    }
}
set best_aim ""
for {set aim 15.0} {$aim <= 45.0} {set aim [expr {$aim + 0.5}]} {
    set total 0.0
    foreach buffer $buffers {
        set inst [lindex $buffer 0]
        set least ""
        dict for {master delay} [dict get $stage $inst] {
            set miss [expr {abs($delay - $aim)}]
            if {$least eq "" || $miss < $least} {
                set least $miss
            }
        }
        set total [expr {$total + $least}]
    }
    if {$best_aim eq "" || $total < $best_total} {
        set best_aim $aim
        set best_total $total
    }
}
set worst_miss 0.0
foreach buffer $buffers {
    set inst [lindex $buffer 0]
    set least ""
    dict for {master delay} [dict get $stage $inst] {
        set miss [expr {abs($delay - $best_aim)}]
        if {$least eq "" || $miss < $least} {
            set least $miss
            set chosen $master
        }
    }
    set worst_miss [expr {max($worst_miss, $least)}]
    set_master $inst $chosen
}
set register_buffer_insts {}
foreach buffer $buffers {
    lappend register_buffer_insts [lindex $buffer 0]
}
estimate_parasitics -placement
utl::info FLW 965 [format "Clock trim: register buffer stage %.1f ps, worst %.1f ps off, %s; mean arrivals %s after." \
    $best_aim $worst_miss [master_counts $register_buffer_insts] [spread $drivers]]

# STAGES 2 AND 3: LEAVES, THEN GATES AND GROUP BUFFERS
# Each cell of a stage is measured at every candidate size, all of the stage at once, and
# takes the size that brings the mean arrival of its registers closest to the mean arrival of
# all of them; that mean follows the choices, so choices and mean are found in turn.
proc trim_stage {entries label} {
    set arrival [dict create]
    set weight [dict create]
    set sizes 0
    foreach entry $entries {
        lassign $entry inst registers candidates
        dict set weight $inst [llength $registers]
        set sizes [expr {max($sizes, [llength $candidates])}]
    }
    for {set index 0} {$index < $sizes} {incr index} {
        foreach entry $entries {
            lassign $entry inst registers candidates
            if {$index < [llength $candidates]} {
                set_master $inst [lindex $candidates $index]
            }
        }
        estimate_parasitics -placement
        foreach entry $entries {
            lassign $entry inst registers candidates
            if {$index < [llength $candidates]} {
                dict set arrival $inst [lindex $candidates $index] [mean_arrival $registers]
            }
        }
    }
    set choice [dict create]
    foreach entry $entries {
        lassign $entry inst registers candidates
        dict set choice $inst [lindex $candidates end]
    }
    set aim 0.0
    for {set round 0} {$round < 20} {incr round} {
        set sum 0.0
        set count 0
        dict for {inst master} $choice {
            set sum [expr {$sum + [dict get $weight $inst] * [dict get $arrival $inst $master]}]
            incr count [dict get $weight $inst]
        }
        set aim [expr {$sum / $count}]
        set changed 0
        dict for {inst table} $arrival {
            set least ""
            dict for {master value} $table {
                set miss [expr {abs($value - $aim)}]
                if {$least eq "" || $miss < $least} {
                    set least $miss
                    set best $master
                }
            }
            if {$best ne [dict get $choice $inst]} {
                dict set choice $inst $best
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
    }
    dict for {inst master} $choice {
        set_master $inst $master
    }
    estimate_parasitics -placement
    utl::info FLW 966 [format "Clock trim: %s aimed at %.1f ps, %s; mean arrivals %s after." \
        $label $aim [master_counts [dict keys $choice]] [spread $::clock_trim_drivers]]
}
set ::clock_trim_drivers $drivers

# Leaves: the leaf buffers below the last H stage, with the registers of the gates and group
# buffers that they drive.
set leaf_registers [dict create]
foreach entry $drivers {
    set inst [lindex $entry 0]
    set clock_pin [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
    set leaf [[driver_of [$clock_pin getNet]] getInst]
    dict lappend leaf_registers $leaf {*}[driver_registers $entry]
}
set leaves {}
dict for {leaf registers} $leaf_registers {
    if {![string match clock_branch_* [$leaf getName]]} {
        utl::error FLW 967 "[$leaf getName] drives a gate or group buffer but is no leaf buffer."
    }
    lappend leaves [list $leaf $registers $leaf_masters]
}
trim_stage $leaves "[llength $leaves] leaf buffers"

set below {}
foreach entry $drivers {
    set inst [lindex $entry 0]
    lappend below [list $inst [driver_registers $entry] [expr {[is_gate $inst] ? $gate_masters : $group_masters}]]
}
trim_stage $below "[llength $below] gates and group buffers"
