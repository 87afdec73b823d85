source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS_DIR)
file mkdir $eco_results

# PARASITICS
# Sign-off's own extraction is used when a sign-off run has left it, else the flow extracts.
set slow_spef [file join $::env(ECO_PARASITICS_DIR) SS.spef]
set fast_spef [file join $::env(ECO_PARASITICS_DIR) FF.spef]
if {[file exists $slow_spef] && [file exists $fast_spef]} {
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $eco_results/eco_start.spef
    read_spef -corner slow $eco_results/eco_start.spef
    read_spef -corner fast $eco_results/eco_start.spef
}

proc violations {} {
    return [list \
        [sta::endpoint_violation_count max] \
        [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

proc report_state {label} {
    lassign [violations] setup hold slew capacitance
    utl::info FLW 951 [format "%s: setup WNS %.1f ps (%d endpoints), hold WNS %.1f ps (%d), slew %d, capacitance %d" \
        $label [sta::worst_slack -max -corner slow] $setup [sta::worst_slack -min -corner fast] $hold \
        $slew $capacitance]
}

# Pins of a net with their cells, places and masters, to find what the repair touched
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

# The timing graph is built here, before the violation counts read it.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_state "Start"
lassign [violations] setup hold slew capacitance

if {$setup + $hold + $slew + $capacitance == 0} {
    utl::info FLW 952 "Nothing to repair, the routed database is written unchanged."
} else {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }

    # REPAIR
    # The clock tree stage repairs only the worst tenth of the setup endpoints to bound its run
    # time. The ECO takes all of them.
    set ::env(TNS_END_PERCENT) 100
    remove_fillers
    global_route -start_incremental
    repair_design_helper
    repair_timing_helper -setup
    repair_timing_helper -hold

    # Endpoints that hold repair leaves get a delay cell of their own in front of the pin.
    set delay_cell HB4xp67_ASAP7_75t_L
    set index 0
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 200] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set pin [get_pins -quiet $endpoint]
        if {$pin eq ""} {
            continue
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$index \
            -net_name eco_hold_net_$index
        incr index
    }
    utl::info FLW 953 "Inserted $index delay cells at hold endpoints left by repair_timing."

    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    check_placement -verbose

    # Wires of every net whose pins changed, moved or were resized are removed for the router.
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    utl::info FLW 954 "Rerouting $touched nets."

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    filler_placement $::env(FILL_CELLS)
    global_connect
}

orfs_write_db $eco_results/6_1_fill.odb
orfs_write_sdc $eco_results/6_1_fill.sdc
file copy -force $eco_results/6_1_fill.sdc $eco_results/6_final.sdc
