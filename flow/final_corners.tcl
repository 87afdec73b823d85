# TIMING BY CORNER
# The stock report reads the extracted parasitics once for both corners, which leaves hold at
# the fast corner a few ps off. Each corner reads them again here.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
puts $report "setup_wns_slow [format %.1f [sta::worst_slack -max -corner slow]]"
puts $report "setup_tns_slow [format %.1f [sta::total_negative_slack -max -corner slow]]"
puts $report "hold_wns_fast [format %.1f [sta::worst_slack -min -corner fast]]"
puts $report "hold_tns_fast [format %.1f [sta::total_negative_slack -min -corner fast]]"
puts $report "setup_violations [sta::endpoint_violation_count max]"
puts $report "hold_violations [sta::endpoint_violation_count min]"
puts $report "max_slew_violations [sta::max_slew_violation_count]"
puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/6_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/6_hold_fast.rpt
report_clock_skew -setup -scenes slow -digits 1 > $::env(REPORTS_DIR)/6_clock_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $::env(REPORTS_DIR)/6_clock_skew.rpt
