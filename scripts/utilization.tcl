set database $::env(DATABASE)
set slvt_limit_pct [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 35.0}]

if {![file exists $database]} {
    puts "$database does not exist"
    puts "UTIL FAIL"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# CELLS BY THRESHOLD
# Taps, fill and decap have no threshold choice and are left out of the count, because they
# would dilute the SLVT share.
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match "CORE_SPACER" $type] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        utl::error FLW 911 "[$inst getName] is a [$master getName], which has no threshold suffix"
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "no standard cells in $database"
    puts "UTIL FAIL"
    exit 1
}

# UTILIZATION
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts "database      $database"
puts [format "core          %.1f um2" $core_area]
puts [format "cells         %.1f um2, %d instances" $cell_area $total]
puts [format "taps          %.1f um2" $tap_area]
puts [format "macros        %.1f um2" $macro_area]
puts [format "utilization   %.1f%% (cells, taps and macros over the core)" $utilization_pct]
puts ""
puts "threshold  cells  share  area share"
foreach flavour {L R SL} {
    puts [format "%-9s %6d %5.1f%% %8.1f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}] \
        [expr {100.0 * [dict get $areas $flavour] / $cell_area}]]
}

# SLVT SHARE
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
puts ""
puts [format "SLVT share %.1f%% of cells, limit %.1f%%" $slvt_pct $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct} {
    puts "UTIL FAIL"
    exit 1
}
puts "UTIL PASS"
exit 0
