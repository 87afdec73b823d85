set folder $::env(HARNESS_DIR)
set report_path $folder/views_test.rpt

# EXPECTED CLASSES
# Every class must have timed ports by both methods. The scan outputs are held low in functional
# mode, and the resets have no hold check.
set expected {
    input  fill   {setup hold}
    input  cand   {setup hold}
    input  out    {setup hold}
    input  ahb    {setup hold}
    input  scan   {setup hold}
    input  reset  {setup}
    output fill   {setup hold}
    output cand   {setup hold}
    output out    {setup hold}
    output ahb    {setup hold}
}
set checks {setup slow hold slow setup fast hold fast}

# A port whose slack by the view exceeds its flat slack by more than this fails.
set limit 1.0

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# SLACK TABLES
set failures {}
foreach method {view flat} {
    foreach corner {slow fast} {
        set name slack_${method}_$corner.txt
        set file [open $folder/$name]
        set rows [split [string trim [read $file]] \n]
        close $file
        foreach row $rows {
            if {[llength $row] != 5 || ![string is double -strict [lindex $row 3]] || ![string is double -strict [lindex $row 4]]} {
                lappend failures "$name has an unreadable line: $row"
                continue
            }
            lassign $row port direction group setup hold
            set slack($method,$corner,$port,setup) $setup
            set slack($method,$corner,$port,hold) $hold
            set class($port) [list $direction $group]
        }

        set file [open $folder/through_${method}_$corner.txt]
        set through($method,$corner) [string trim [read $file]]
        close $file
        if {![string is integer -strict $through($method,$corner)]} {
            lappend failures "through_${method}_$corner.txt holds no path count"
        }
    }
}
foreach method {view flat} {
    foreach corner {slow fast} {
        foreach port [array names class] {
            if {![info exists slack($method,$corner,$port,setup)]} {
                lappend failures "$port is missing from slack_${method}_$corner.txt"
            }
        }
    }
}
if {[llength $failures]} {
    puts [join $failures \n]
    exit 1
}

# COMPARISON
set optimistic {}
set rows {}
foreach {direction group wanted} $expected {
    foreach {check corner} $checks {
        set ports 0
        set view_worst ""
        set flat_worst ""
        set largest ""
        set smallest ""
        set over 0
        foreach port [lsort -dictionary [array names class]] {
            if {$class($port) ne [list $direction $group]} continue
            set view $slack(view,$corner,$port,$check)
            set flat $slack(flat,$corner,$port,$check)
            if {[finite $flat] && ![finite $view]} {
                lappend failures "$port has a $check path at $corner flat but no arc in the view"
                continue
            }
            if {![finite $flat] || ![finite $view]} continue
            incr ports
            if {$view_worst eq "" || $view < $view_worst} { set view_worst $view }
            if {$flat_worst eq "" || $flat < $flat_worst} { set flat_worst $flat }
            set difference [expr {$view - $flat}]
            if {$largest eq "" || $difference > $largest} { set largest $difference }
            if {$smallest eq "" || $difference < $smallest} { set smallest $difference }
            if {$difference > $limit} {
                incr over
                lappend optimistic [format "%-24s %-6s %-6s %-5s %-4s view %8.1f flat %8.1f optimistic by %5.1f" \
                    $port $direction $group $check $corner $view $flat $difference]
            }
        }
        set label [expr {$direction eq "input" ? "$group input to register" : "$group register to output"}]
        if {$check ni $wanted} {
            if {$ports} {
                lappend failures "$label has $check paths at $corner that the block's constraints exclude"
            }
            continue
        }
        if {!$ports} {
            lappend failures "$label has no $check path at $corner by one method or both"
            lappend rows [format "%-30s %-5s %-4s %5s %9s %9s %9s %9s %9s %5s" $label $check $corner 0 - - - - - -]
            continue
        }
        if {$over} {
            lappend failures "$label $check at $corner: $over ports optimistic by more than $limit ps, up to [format %.1f $largest] ps"
        }
        lappend rows [format "%-30s %-5s %-4s %5d %9.1f %9.1f %9.1f %9.1f %9.1f %5d" $label $check $corner $ports \
            $view_worst $flat_worst [expr {$view_worst - $flat_worst}] $smallest $largest $over]
    }
}

# Paths through the block from one register of the top to another
foreach corner {slow fast} {
    if {$through(view,$corner) != $through(flat,$corner)} {
        lappend failures "through paths at $corner: $through(view,$corner) by the view, $through(flat,$corner) flat"
    }
}

# REPORT
set report [open $report_path w]
puts $report "Worst slack in ps of the top's registers at the block's ports, by the Liberty views and flat"
puts $report "through the netlist and extracted parasitics. Each port's difference is its slack by the view"
puts $report "less its flat slack, so a positive one is optimistic. A port fails above $limit ps."
puts $report ""
puts $report [format "%-30s %-5s %-4s %5s %9s %9s %9s %9s %9s %5s" class check cor ports view flat worst_diff diff_min diff_max over]
foreach row $rows {
    puts $report $row
}
puts $report ""
puts $report "Through paths: view $through(view,slow) at SS and $through(view,fast) at FF, flat $through(flat,slow) and $through(flat,fast)."
puts $report ""
puts $report "Ports optimistic by more than $limit ps ([llength $optimistic]):"
foreach line $optimistic {
    puts $report $line
}
puts $report ""
if {[llength $failures]} {
    puts $report "FAIL"
    foreach line $failures {
        puts $report "  $line"
    }
} else {
    puts $report "PASS"
}
close $report

set file [open $report_path]
puts [read $file]
close $file
exit [expr {[llength $failures] ? 1 : 0}]
