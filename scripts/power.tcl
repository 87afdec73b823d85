set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)

# SLOW CORNER
suppress_msg 1212
source [file join [file dirname [info script]] slow_libraries.tcl]

read_verilog $netlist
link_design funen_mci

set ::clock_tree_built 1
read_sdc constraints/funen_mci_func.sdc
if {$spef ne ""} {
    read_spef $spef
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "ANNOTATION BEGIN"
report_activity_annotation
puts "ANNOTATION END"

# POWER
# The macro's view is typical only, so its row is reported but stays out of the cell total.
set report [open $::env(POWER_REPORT) w]
set inputs [open $::env(POWER_INPUTS)]
puts -nonewline $report [read $inputs]
close $inputs
if {$spef eq ""} {
    puts $report "parasitics none"
}
puts $report "activity $::env(POWER_VCD), scope $::env(POWER_SCOPE)"
puts $report "corner SS, 0.63 V, 100 C"
puts $report "macros not part of the standard-cell total"
close $report
report_power -digits 4 >> $::env(POWER_REPORT)
report_power -digits 6 -format json > $::env(POWER_JSON)
