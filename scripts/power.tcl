set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)

# SLOW CORNER
suppress_msg 1212
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set nldm $flow_home/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
        foreach library [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
            read_liberty $library
        }
    }
}
read_liberty $nldm/fakeram7_64x256.lib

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
