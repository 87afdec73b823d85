# KNOWN RISK: THE CACHE BANKS' CLOCK
# The specification names one known risk: the corner-fed pixel clock must reach the far cache
# banks and lanes within the insertion cap, through gates enabled by same-cycle fill
# arbitration. This report reads the final database with its extracted parasitics at the slow
# corner (5% OCV, the func constraints) and gives:
# - for each cache bank, farthest from the pix_clk pin first: its clock gate, the setup slack
#   at the gate's enable and where that path starts, and the clock's late arrival at the
#   macro's clock pin with the margin left under the cap;
# - for each lane: its registers' earliest, mean and latest late arrival, the margin that the
#   latest leaves under the cap, and the worst setup slack at the enables of its clock gates.
# It fails when a file is missing, when it finds no bank or lane, when a bank's clock pin is
# not driven by a clock gate, when a gate's enable is untimed, and when an arrival is over the
# cap or an enable slack is negative.
set database $::env(DATABASE)
set spef $::env(SPEF)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/funen_mci_func.sdc"}]
set insertion_limit [expr {[info exists ::env(INSERTION_MAX_PS)] ? $::env(INSERTION_MAX_PS) : 350.0}]
set banks_expected 8
set lanes_expected 4

proc fail {message} {
    puts "$message"
    puts "KNOWN RISK FAIL"
    exit 1
}

suppress_message STA 1212
source [file join [file dirname [info script]] slow_libraries.tcl]
foreach file [list $database $spef $sdc] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}
read_db $database
# The parasitics come before the SDC, whose port delays count from the register at the mean
# clock arrival with wires (as in scripts/worst_paths.tcl).
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [lindex [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

proc distance_um {inst} {
    global pin_x pin_y dbu
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
}

puts "database        $database"
puts "parasitics      $spef"
puts "corner          SS, 5% OCV and the uncertainties of $sdc"
puts "insertion cap   $insertion_limit ps"
puts ""

# BANKS
set failures {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend banks [list [distance_um $inst] $inst]
    }
}
if {[llength $banks] != $banks_expected} {
    fail "found [llength $banks] cache banks, expected $banks_expected"
}
puts "cache banks, farthest from the pix_clk pin first"
puts [format "  %-34s %8s  %-44s %8s  %-36s %8s %8s" bank "pin um" "clock gate" "enable" \
    "enable path from" arrival margin]
foreach entry [lsort -real -decreasing -index 0 $banks] {
    lassign $entry distance inst
    set name [$inst getName]
    set clock_net [[$inst findITerm clk] getNet]
    if {$clock_net eq "NULL"} {
        fail "$name has no clock net"
    }
    set gate ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        fail "the clock pin of $name is not driven by a clock gate"
    }
    set enable_pin [get_pins "[$gate getName]/ENA"]
    set paths [find_timing_paths -to $enable_pin -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        fail "the enable of [$gate getName] is untimed"
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [get_full_name [get_property $path startpoint]]
    set arrival [get_property [get_pins "$name/clk"] arrival_max_rise]
    set margin [expr {$insertion_limit - $arrival}]
    puts [format "  %-34s %8.1f  %-44s %+8.1f  %-36s %8.1f %+8.1f" [string map {\\ ""} $name] $distance \
        [string map {\\ ""} [$gate getName]] $slack $start $arrival $margin]
    if {$slack < 0} {
        lappend failures "the enable of [$gate getName] misses setup by [format %.1f [expr {-$slack}]] ps"
    }
    if {$margin < 0} {
        lappend failures "the clock reaches $name at [format %.1f $arrival] ps, over the cap"
    }
}
puts ""

# LANES
puts "lanes, registers' late arrival"
puts [format "  %-12s %9s %8s %8s %8s %8s %8s %6s %8s" lane registers "far um" earliest mean latest margin gates enable]
set lane_pins [dict create]
set lane_gates [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane] &&
            [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict lappend lane_pins $lane [list [distance_um $inst] [get_pins "[$inst getName]/CLK"]]
    }
    if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane] &&
            [string match ICG* [[$inst getMaster] getName]]} {
        dict lappend lane_gates $lane [get_pins "[$inst getName]/ENA"]
    }
}
for {set lane 0} {$lane < $lanes_expected} {incr lane} {
    set arrivals {}
    set far 0.0
    if {[dict exists $lane_pins $lane]} {
        foreach entry [dict get $lane_pins $lane] {
            lassign $entry distance pin
            lappend arrivals [get_property $pin arrival_max_rise]
            set far [expr {max($far, $distance)}]
        }
    }
    if {[llength $arrivals] == 0} {
        fail "found no register of lane $lane"
    }
    set enable ""
    if {[dict exists $lane_gates $lane]} {
        foreach pin [dict get $lane_gates $lane] {
            set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
            if {[llength $paths] == 0} {
                fail "the enable [get_full_name $pin] is untimed"
            }
            set slack [get_property [lindex $paths 0] slack]
            if {$enable eq "" || $slack < $enable} {
                set enable $slack
            }
        }
    }
    if {$enable eq ""} {
        fail "found no clock gate of lane $lane"
    }
    if {$enable < 0} {
        lappend failures "a clock gate enable of lane $lane misses setup by [format %.1f [expr {-$enable}]] ps"
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latest [lindex $sorted end]
    puts [format "  %-12s %9d %8.1f %8.1f %8.1f %8.1f %+8.1f %6d %+8.1f" "gen_lane\[$lane\]" [llength $arrivals] \
        $far [lindex $sorted 0] $mean $latest [expr {$insertion_limit - $latest}] \
        [llength [dict get $lane_gates $lane]] $enable]
    if {$latest > $insertion_limit} {
        lappend failures "the clock reaches lane $lane at [format %.1f $latest] ps, over the cap"
    }
}
puts ""
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts $failure
    }
    puts "KNOWN RISK FAIL"
    exit 1
}
puts "KNOWN RISK PASS"
