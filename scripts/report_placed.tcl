source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# SETUP AT SS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1

# HOLD AT FF
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1

# AREA AND THRESHOLDS
report_design_area
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
dict for {flavour count} $counts {
    puts [format "%-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
