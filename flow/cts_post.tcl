# The pixel clock tree's nets were kept from the tree builder (clock_trunk.tcl).
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_FUNC_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
read_sdc $::env(BACKEND_FUNC_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1

# REPAIR
repair_timing_helper -setup

# Hold repair alone may take the kit's delay cells (backend.mk, CLOCK TREE).
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper -hold
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
utl::info FLW 933 "Setup WNS [format %.1f [sta::worst_slack -max -corner slow]] ps, TNS [format %.0f [sta::total_negative_slack -max -corner slow]] ps at the slow corner"
utl::info FLW 934 "Hold WNS [format %.1f [sta::worst_slack -min -corner fast]] ps, TNS [format %.0f [sta::total_negative_slack -min -corner fast]] ps at the fast corner"
