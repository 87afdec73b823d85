set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro's clock gate joins the net that drives the leaf buffer nearest to it, so the macro
# is clocked about one buffer ahead of the flops that feed it. That eases hold at its inputs.
# Only the free part of the pixel tree qualifies, never a branch behind another clock gate.
proc free_leaf_buffers {block} {
    set leaves {}
    set pending [list [[$block findBTerm pix_clk] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV)} $master_name]} {
                continue
            }
            set output_net [[$inst findITerm Y] getNet]
            if {$output_net eq "NULL"} {
                continue
            }
            lappend pending $output_net
            foreach load [$output_net getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return [lsort -unique $leaves]
}

set leaves [free_leaf_buffers $block]
foreach entry $::macro_clock_gates {
    lassign $entry macro_name gate_name gated_net_name
    set gate [$block findInst $gate_name]
    lassign [$gate getLocation] gate_x gate_y
    set nearest ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $leaf
            set best_distance $distance
        }
    }
    set feed_net [[$nearest findITerm A] getNet]
    [$gate findITerm CLK] connect $feed_net
    [[$block findInst $macro_name] findITerm clk] connect [$block findNet $gated_net_name]
    utl::info FLW 932 "$macro_name clocked through $gate_name from [$feed_net getName]"
}

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_FUNC_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1

# REPAIR
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose

estimate_parasitics -placement
utl::info FLW 933 "Setup WNS [format %.1f [sta::worst_slack -max -corner slow]] ps, TNS [format %.0f [sta::total_negative_slack -max -corner slow]] ps at the slow corner"
utl::info FLW 934 "Hold WNS [format %.1f [sta::worst_slack -min -corner fast]] ps, TNS [format %.0f [sta::total_negative_slack -min -corner fast]] ps at the fast corner"
