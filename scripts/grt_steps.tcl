# GLOBAL ROUTE STAGE, STEP BY STEP
# The steps of OpenROAD-flow-scripts' global route stage (scripts/global_route.tcl, with
# SKIP_INCREMENTAL_REPAIR = 0, no antenna repair and RECOVER_POWER unset), with a checkpoint
# after each: the database, a sorted text dump of every instance (master, location, orientation,
# status) and every net's pins, and the routing guides after each route. Two runs of it on one
# tree database show the first step whose database differs (runs/release_1_1.rst). It writes
# into the ORFS work area that runs it, for instance:
#
#   mkdir -p WORK/results/asap7/funen_mci/base
#   cp build/flow_back/results/asap7/funen_mci/base/4_cts.{odb,sdc} WORK/results/asap7/funen_mci/base/
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/backend_config.mk WORK_HOME=$PWD/WORK \
#     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*" NUM_CORES=4 \
#     run RUN_SCRIPT=$PWD/scripts/grt_steps.tcl RUN_LOG_NAME_STEM=5_1_steps
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

proc ck {name {guides 0}} {
  set dir $::env(RESULTS_DIR)
  write_db $dir/ck_$name.odb
  set f [open $dir/ck_$name.txt w]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set loc [$inst getLocation]
    lappend rows "[$inst getName] [[$inst getMaster] getName] $loc [$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach r [lsort $rows] { puts $f $r }
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach it [$net getITerms] { lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]" }
    lappend rows "[$net getName] [lsort $pins]"
  }
  foreach r [lsort $rows] { puts $f $r }
  close $f
  if {$guides} { write_guides $dir/ck_$name.guide }
  puts "CHECKPOINT $name [clock format [clock seconds]]"
}

proc global_route_helper { } {
  source_step_tcl PRE GLOBAL_ROUTE
  ck 0_pre
  set res_aware ""
  append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
  set all_args [concat [list -congestion_report_file $::global_route_congestion_report] \
      $::env(GLOBAL_ROUTE_ARGS) {*}$res_aware]
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd pin_access {*}$additional_args
  ck 1_pin_access
  log_cmd global_route {*}$all_args
  ck 2_global_route 1
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_propagated_clock [all_clocks]
  log_cmd estimate_parasitics -global_routing
  report_tns
  report_wns
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  repair_design_helper
  ck 3_repair_design
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  ck 4_dpl
  log_cmd global_route -end_incremental {*}$res_aware \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  ck 5_incr 1
  log_cmd estimate_parasitics -global_routing
  report_tns
  report_wns
  repair_timing_helper
  ck 6_repair_timing
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental {*}$res_aware \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  ck 7_incr 1
  log_cmd global_route -start_incremental
  recover_power_helper
  log_cmd global_route -end_incremental {*}$res_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
  ck 8_power 1
  log_cmd estimate_parasitics -global_routing
  report_metrics 5 "global route"
  source [file join $::env(SCRIPTS_DIR) "write_ref_sdc.tcl"]
  write_guides $::env(RESULTS_DIR)/route.guide
  source_step_tcl POST GLOBAL_ROUTE
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_again.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
global_route_helper
