set corner $::env(PATHS_CORNER)
set database $::env(DATABASE)
set spef $::env(SPEF)
set report_path $::env(PATHS_REPORT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/funen_mci_func.sdc"}]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

proc fail {message} {
    puts $message
    puts "PATHS FAIL"
    exit 1
}

if {$corner ni {slow fast}} {
    fail "PATHS_CORNER must be slow or fast, not '$corner'"
}
foreach file [list $database $spef $sdc] {
    if {![file readable $file]} {
        fail "$file can't be read"
    }
}

# LIBRARIES
# One corner a session, as for the timing views: setup at the slow corner, hold at the fast one.
set corner_key [dict get {slow SS fast FF} $corner]
set path_delay [dict get {slow max fast min} $corner]
suppress_message STA 1212
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
        foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_key}_nldm_*.lib*] {
            # The kit's later revision of one fast library repeats the one that the flow reads.
            if {![string match *_250407.* $library]} {
                lappend libraries $library
            }
        }
    }
}
if {[llength $libraries] != 15} {
    fail "found [llength $libraries] $corner_key standard-cell libraries under $platform/lib/NLDM, not 15"
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        fail "$library can't be read: $message"
    }
}

if {[catch {read_db $database} message]} {
    fail "$database can't be read: $message"
}

# PARASITICS AND CONSTRAINTS
# The parasitics come first: the SDC puts the port delays' reference on the register at the
# mean clock arrival when it is read, and read without wire delays it chose one 7 ps later on
# the sixth pass, so that the input budget paths read 5.6 ps worse than in sign-off.
if {[catch {read_spef $spef} message]} {
    fail "$spef can't be read: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc can't be read: $message"
}

# Extraction leaves out a driver without loads (open macro outputs, unused port bits, the
# clock tree's dummy loads), so only a driver with loads has to be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> unannotated names partial]} {
    puts $annotation
    fail "the parasitic annotation report was not understood"
}

proc connections {net} {
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        $pins next
        incr count
    }
    $pins finish
    return $count
}

set missing {}
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [$pin net]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "$name in the annotation report is no pin or port"
    }
    if {[connections $net] > 1} {
        lappend missing $name
    }
}
if {[llength $missing] > 0 || $partial > 0} {
    puts "drivers with loads but no parasitics: [lrange $missing 0 9]"
    fail "$spef does not cover the design ([llength $missing] drivers unannotated, $partial partly)"
}

# PATHS
# A path end is freed by the next search, so each one is taken apart before any other query.
# One path for each endpoint, the worst of every path group.
set ends [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
if {[llength $ends] == 0} {
    fail "no $path_delay path found"
}
set paths {}
foreach end $ends {
    set points {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        lappend points [list $pin [get_full_name $pin] [get_property $point arrival]]
    }

    # The full path runs back from the endpoint through the launch clock, so the pin that
    # precedes the startpoint is the launching clock pin, or the reference pin of an input delay.
    set start_pin [lindex $points 0 0]
    set full [$end path]
    set launch_pin ""
    set previous ""
    foreach pin [$full pins] {
        if {$previous eq $start_pin} {
            set launch_pin $pin
            break
        }
        set previous $pin
    }
    if {![regexp {^\S+ \S+ \S+ \S+ ([v^])} [[$full start_path] tag] -> launch_edge]} {
        fail "no launching clock edge found for [get_full_name [get_property $end startpoint]]"
    }

    lappend paths [dict create \
        slack [get_property $end slack] \
        start [get_full_name [get_property $end startpoint]] \
        end [get_full_name [get_property $end endpoint]] \
        arrival [sta::time_sta_ui [$end data_arrival_time]] \
        capture [sta::time_sta_ui [$end target_clk_delay]] \
        margin [sta::time_sta_ui [$end margin]] \
        path_delay [$end is_path_delay] \
        output [$end is_output_delay] \
        points $points \
        launch_pin $launch_pin \
        launch_edge [expr {$launch_edge eq "^" ? "rise" : "fall"}]]
}
set paths [lsort -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $paths]
set paths [lrange $paths 0 [expr {$count - 1}]]

# STAGES
# A cell stage ends at a driver pin and a net stage at a load pin. The first stage is the
# clock to output arc of the launching register, or the input delay of a port.
proc stage_name {pin} {
    if {[$pin is_top_level_port]} {
        return "net [get_full_name [$pin net]]"
    }
    if {[$pin is_driver]} {
        set instance [$pin instance]
        return "cell [get_full_name $instance] ([[$instance cell] name])"
    }
    return "net [get_full_name [$pin net]]"
}

# The full report of each path gives what the path end does not: the edges, the uncertainty,
# the reconvergence credit and an input delay, whose reference pin is not on the path. Its
# clock network delays check the launch and capture arrivals.
proc report_lines {from to path_delay} {
    # Pins are passed as objects, because a name with brackets is a pattern.
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -from $from -to $to -format full -digits 3
    set text [sta::redirect_string_end]
    set lines [dict create text $text]
    foreach {key pattern} {
        uncertainty {clock uncertainty}
        crpr {clock reconvergence pessimism}
        input {[v^] input external delay}
    } {
        if {[regexp -line "^\\s*(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+$pattern" $text -> delay time]} {
            dict set lines $key [list $delay $time]
        }
    }
    set edges {}
    foreach {line time} [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text] {
        lappend edges $time
    }
    dict set lines edges $edges
    set networks {}
    foreach {line time} [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock network delay} $text] {
        lappend networks $time
    }
    dict set lines networks $networks
    if {[regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> slack]} {
        dict set lines slack $slack
    }
    return $lines
}

# Rounding keeps no negative zero.
proc ps {value} {
    set text [format %.1f $value]
    return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

set rows {}
set uncertainties {}
set rank 0
foreach path $paths {
    incr rank
    set points [dict get $path points]
    set first [lindex $points 0]
    set first_pin [lindex $first 0]
    set port_start [$first_pin is_top_level_port]
    set launch_pin [dict get $path launch_pin]
    set last_arrival [lindex $points end 2]
    if {!$port_start && $launch_pin eq ""} {
        fail "no launching clock pin found for [dict get $path start]"
    }
    set lines [report_lines [expr {$port_start ? $first_pin : $launch_pin}] [lindex $points end 0] $path_delay]
    if {![dict exists $lines slack] || abs([dict get $lines slack] - [dict get $path slack]) > 0.01} {
        puts [dict get $lines text]
        fail "the report of the path to [dict get $path end] does not give its slack"
    }

    set crpr_text "-"
    if {[dict get $path path_delay]} {
        # A max or min delay without clock latency starts at time zero, and the points keep
        # their arrivals with latency.
        set launch [expr {$last_arrival - [dict get $path arrival]}]
        set launch_text "-"
        set capture_text "-"
    } else {
        if {$port_start} {
            if {![dict exists $lines input]} {
                fail "no input delay found on the path from [dict get $path start]"
            }
            lassign [dict get $lines input] delay time
            set launch [expr {$time - $delay}]
        } else {
            set launch [get_property $launch_pin arrival_${path_delay}_[dict get $path launch_edge]]
        }
        set launch_text [ps $launch]
        set capture_text [ps [dict get $path capture]]
        foreach key {uncertainty crpr} {
            if {![dict exists $lines $key]} {
                puts [dict get $lines text]
                fail "no clock $key found on the path to [dict get $path end]"
            }
        }
        set crpr [lindex [dict get $lines crpr] 0]
        set crpr_text [ps [expr {$path_delay eq "max" ? $crpr : -$crpr}]]
        lappend uncertainties [ps [expr {abs([lindex [dict get $lines uncertainty] 0])}]]
    }
    set data [expr {$last_arrival - $launch}]

    # The columns must add up to the slack, or the table would mislead.
    if {![dict get $path path_delay]} {
        if {[llength [dict get $lines edges]] != 2} {
            puts [dict get $lines text]
            fail "no launch and capture edges found on the path to [dict get $path end]"
        }
        lassign [dict get $lines edges] launch_edge capture_edge
        set uncertainty [lindex [dict get $lines uncertainty] 0]
        set capture [dict get $path capture]
        set margin [dict get $path margin]
        if {$path_delay eq "max"} {
            set sum [expr {$capture_edge + $capture + $uncertainty + $crpr - $margin - $launch_edge - $launch - $data}]
        } else {
            set sum [expr {$launch_edge + $launch + $data - $capture_edge - $capture - $uncertainty - $crpr - $margin}]
        }
        if {abs($sum - [dict get $path slack]) > 0.05} {
            puts [dict get $lines text]
            fail "the columns of the path to [dict get $path end] add up to [format %.2f $sum], not its slack"
        }
        lassign [dict get $lines networks] launch_network capture_network
        if {[llength [dict get $lines networks]] != 2 || abs($launch_network - $launch_edge - $launch) > 0.05 ||
                abs($capture_network - $capture_edge - $capture) > 0.05} {
            puts [dict get $lines text]
            fail "the clock arrivals of the path to [dict get $path end] differ from its report"
        }
    }

    if {$port_start} {
        set largest [list [expr {[lindex $first 2] - $launch}] "input delay"]
    } else {
        set largest [list [expr {[lindex $first 2] - $launch}] [stage_name $first_pin]]
    }
    set previous [lindex $first 2]
    set cells 0
    foreach point [lrange $points 1 end] {
        lassign $point pin name arrival
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            incr cells
        }
        if {$delay > [lindex $largest 0]} {
            set largest [list $delay [stage_name $pin]]
        }
    }
    if {[dict get $path output]} {
        set check output
    } else {
        set check [dict get {max setup min hold} $path_delay]
    }
    lappend rows [list $rank [ps [dict get $path slack]] $launch_text $capture_text [ps $data] \
        "$check [ps [dict get $path margin]]" $crpr_text $cells "[ps [lindex $largest 0]] [lindex $largest 1]" \
        [dict get $path start] [dict get $path end]]
}

# TABLE
set header {rank slack launch capture data margin crpr cells "largest stage" startpoint endpoint}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set report [open $report_path w]
puts $report "[dict get {max setup min hold} $path_delay], $corner corner ($corner_key)"
puts $report "database $database"
puts $report "parasitics $spef"
puts $report "constraints $sdc"
puts $report "Times in ps. Launch and capture are the clock arrivals at the launching and capturing pins"
puts $report "(or an input or output delay's reference pin), data runs from the launch arrival to the"
puts $report "endpoint, margin is the library check or the port delay, crpr the reconvergence credit."
if {$path_delay eq "max"} {
    puts $report "slack = period + capture + crpr - uncertainty - margin - launch - data"
} else {
    puts $report "slack = launch + data + crpr - capture - uncertainty - margin"
}
puts $report "uncertainty [join [lsort -unique $uncertainties] {, }]"
puts $report ""
foreach row [linsert $rows 0 $header] {
    set fields {}
    for {set column 0} {$column < [llength $header]} {incr column} {
        set width [lindex $widths $column]
        if {$column < 8} {
            lappend fields [format %${width}s [lindex $row $column]]
        } else {
            lappend fields [format %-${width}s [lindex $row $column]]
        }
    }
    puts $report [string trimright [join $fields "  "]]
}
close $report
puts "wrote $report_path with [llength $rows] paths"
