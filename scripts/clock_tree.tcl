set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/funen_mci_func.sdc"}]
set insertion_limit [expr {[info exists ::env(INSERTION_MAX_PS)] ? $::env(INSERTION_MAX_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_MAX_PS)] ? $::env(SKEW_MAX_PS) : 80.0}]
set spread_limit 30.0
set clock pix_clk

proc fail {message} {
    puts "$message"
    puts "CLOCK FAIL"
    exit 1
}

# SLOW CORNER
suppress_message STA 1212
source [file join [file dirname [info script]] slow_libraries.tcl]

if {![file exists $database]} {
    fail "$database does not exist"
}
read_db $database

set ::clock_tree_built 1
read_sdc $sdc

# PARASITICS
# The SDC sets the port loads, so the parasitics are read after it.
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "$spef does not exist"
    }
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    source $flow_home/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires as M5"
}

# SINKS
# Names are kept beside the pin objects, because a name with brackets is a pattern to get_pins.
# A register with a constant clock has no arrival, so it fails here rather than in the walk.
set sink_set [dict create]
set held {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend held [get_full_name $pin]
        continue
    }
    dict set sink_set [get_full_name $pin] $pin
}
if {[llength $held] > 0} {
    fail "[llength $held] registers on $clock have a constant clock, the first [lindex $held 0]"
}
set macros [get_cells -quiet -hierarchical -filter "ref_name==fakeram7_64x256"]
set macro_pins [get_pins -quiet -of_objects $macros -filter "name==clk"]
foreach pin $macro_pins {
    dict set sink_set [get_full_name $pin] $pin
}
if {[dict size $sink_set] == 0} {
    fail "no register is clocked by $clock"
}

# TREE WALK
# Skew is taken between every pair of sinks, late arrival against early arrival, less the
# derate difference on the path that the pair shares up to its branch point. Each subtree
# returns its latest late and earliest early arrival, with the sink of each.
set buffers 0
set reached [dict create]
set worst_skew -1e9
set worst_pair {}

proc arrival {pin edge side} {
    return [get_property $pin arrival_${side}_$edge]
}

proc walk {net driver edge} {
    global sink_set buffers reached worst_skew worst_pair

    set branches {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set name [get_full_name $load]
        if {[dict exists $sink_set $name]} {
            dict set reached $name 1
            lappend branches [list [arrival $load rise max] $name [arrival $load rise min] $name]
            continue
        }
        set instance [get_cells -of_objects $load]
        set cell [get_property $instance ref_name]
        if {![regexp {^(BUF|CKINV|INV|HB|ICG)} $cell]} {
            continue
        }
        if {![string match ICG* $cell]} {
            incr buffers
        }
        set output_edge $edge
        if {[string match *INV* $cell]} {
            set output_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        foreach output [get_pins -of_objects $instance -filter "direction==output"] {
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net eq ""} {
                continue
            }
            set result [walk $output_net $output $output_edge]
            if {$result ne {}} {
                lappend branches $result
            }
        }
    }
    if {[llength $branches] == 0} {
        return {}
    }

    # Pairs across branches of this net share the path up to its driver.
    set credit 0.0
    if {$driver ne ""} {
        set credit [expr {[arrival $driver $edge max] - [arrival $driver $edge min]}]
    }
    set by_late [lsort -real -decreasing -index 0 $branches]
    set by_early [lsort -real -increasing -index 2 $branches]
    set latest [lindex $by_late 0]
    set earliest [lindex $by_early 0]
    if {[llength $branches] > 1} {
        if {$latest ne $earliest} {
            set pairs [list [list $latest $earliest]]
        } else {
            set pairs [list [list $latest [lindex $by_early 1]] [list [lindex $by_late 1] $earliest]]
        }
        foreach pair $pairs {
            lassign $pair late early
            set skew [expr {[lindex $late 0] - [lindex $early 2] - $credit}]
            if {$skew > $worst_skew} {
                set worst_skew $skew
                set worst_pair [list [lindex $late 1] [lindex $early 3]]
            }
        }
    }
    return [list [lindex $latest 0] [lindex $latest 1] [lindex $earliest 2] [lindex $earliest 3]]
}

set root_net [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
set tree [walk $root_net "" rise]
if {$tree eq {} || $buffers == 0} {
    fail "no clock tree below $clock"
}
if {[dict size $reached] != [dict size $sink_set]} {
    set missed {}
    foreach sink [dict keys $sink_set] {
        if {![dict exists $reached $sink]} {
            lappend missed $sink
        }
    }
    puts "[llength $missed] sinks are not reached through buffers, inverters and clock gates:"
    foreach sink [lrange $missed 0 9] {
        puts "  $sink"
    }
    fail "the walk of the tree is incomplete"
}

# ARRIVALS
set late_arrivals {}
set late_sum 0.0
dict for {sink pin} $sink_set {
    set late [arrival $pin rise max]
    lappend late_arrivals [list $sink $late [arrival $pin rise min]]
    set late_sum [expr {$late_sum + $late}]
}
set late_arrivals [lsort -real -decreasing -index 1 $late_arrivals]
set insertion [lindex $late_arrivals 0 1]
set mean [expr {$late_sum / [dict size $sink_set]}]
set early_first [lsort -real -increasing -index 2 $late_arrivals]
set spread [expr {$insertion - [lindex $early_first 0 2]}]

puts "database        $database"
puts "parasitics      $parasitics"
puts "clock           $clock, [dict size $sink_set] sinks ([llength $macro_pins] macros)"
puts "tree            $buffers buffers and inverters"
puts [format "insertion delay %.1f ps (late), limit %.1f ps" $insertion $insertion_limit]
puts [format "mean arrival    %.1f ps (late)" $mean]
puts [format "skew            %.1f ps, limit %.1f ps" $worst_skew $skew_limit]
puts [format "                between %s and %s" {*}$worst_pair]
puts [format "spread          %.1f ps, latest late less earliest early, no common path credit" $spread]
puts ""
puts "latest sinks (late arrival)"
foreach entry [lrange $late_arrivals 0 4] {
    puts [format "  %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "earliest sinks (early arrival)"
foreach entry [lrange $early_first 0 4] {
    puts [format "  %7.1f  %s" [lindex $entry 2] [lindex $entry 0]]
}

# PORT REGISTERS
# Registers on the pixel ports, found by timing paths to and from them, are compared with
# the mean late arrival of every sink.
set port_groups {
    fill_prev {fill_prev_*}
    fill_next {fill_next_*}
    cand      {cand_*}
    out       {out_*}
}
puts ""
puts [format "port registers against the mean arrival, target within %.0f ps" $spread_limit]
puts "  port       registers  earliest  latest  outside"
foreach {group pattern} $port_groups {
    set clock_pins [dict create]
    set inputs [get_ports -quiet $pattern -filter "direction==input"]
    set outputs [get_ports -quiet $pattern -filter "direction==output"]
    if {[llength $inputs] > 0} {
        foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint_clock_pin]
            if {$pin ne ""} {
                dict set clock_pins [get_full_name $pin] $pin
            }
        }
    }
    if {[llength $outputs] > 0} {
        foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path startpoint]
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
    set low 1e9
    set high -1e9
    set outside 0
    set count 0
    dict for {pin_name pin} $clock_pins {
        if {![dict exists $sink_set $pin_name]} {
            continue
        }
        set offset [expr {[arrival $pin rise max] - $mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        if {abs($offset) > $spread_limit} {
            incr outside
        }
        incr count
    }
    if {$count == 0} {
        puts [format "  %-10s %9d" $group 0]
    } else {
        puts [format "  %-10s %9d %+9.1f %+7.1f %8d" $group $count $low $high $outside]
    }
}

# VERDICT
puts ""
set failed 0
if {$insertion > $insertion_limit} {
    puts [format "insertion delay %.1f ps is over %.1f ps" $insertion $insertion_limit]
    set failed 1
}
if {$worst_skew > $skew_limit} {
    puts [format "skew %.1f ps is over %.1f ps" $worst_skew $skew_limit]
    set failed 1
}
if {$failed} {
    puts "CLOCK FAIL"
    exit 1
}
puts "CLOCK PASS"
exit 0
