# SUPPLY CHECK
source [file join [file dirname [info script]] layer_rc.tcl]

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        utl::error FLW 931 "$net fails check_power_grid: $result"
    }
}
