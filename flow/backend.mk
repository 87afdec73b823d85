# SCAN
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.tsv

# CLOCK TREE
# The pixel clock tree is built by flow/clock_trunk.tcl; the tree builder builds fab_clk's,
# with LVT buffers.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export BACKEND_FUNC_SDC = $(PROJECT_DIR)/constraints/funen_mci_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# The chains are stitched again by clock arrival once the tree is built (scan_reorder.tcl), so
# a link inside a tree group captures no later than it launches and keeps the 12 to 16 ps of
# hold slack that a flop's clock-to-QN gives it at FF. The hold margin for the tree and global
# route comes from the routed release 1.0: there, the 1,844 scan inputs that the tree stage had
# left between 14.5 and 17 ps lost at most 11.2 ps to the routed extraction (99% of them under
# 2.4 ps), and the routed hold was +6.4 ps. A margin of 12 ps keeps the worst of them at about
# 1 ps after routing, and the ECO's hold round swaps any miss to a slower flavour.
export HOLD_SLACK_MARGIN = 12

# Hold repair at the tree may use the kit's RVT delay cells, which the platform's *xp* pattern
# bars. The repair takes the cell with the most delay for its area (HB4xp67), so a link that
# is a few ps short takes one cell in place of a string of buffers. The cells are freed around
# the hold repair only (cts_post.tcl), so that setup repair never picks them.
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_R

# Repair after the tree works on the worst 10% of the failing endpoints, which bounds its run
# time on a tree with over 250 ps of skew, and global route repairs nothing again.
export TNS_END_PERCENT = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
# The ASAP7 technology LEF has no antenna rules and the platform no diode cell, so the repair
# has nothing to fix. On the first global route it ran for over 40 minutes without output.
export SKIP_ANTENNA_REPAIR = 1
# Setup and hold are repaired again on global-route parasitics, on which the clock branches
# along the macro pin edges run up to 90 ps slower than their placement estimate.
export SKIP_INCREMENTAL_REPAIR = 0
# A small overflow that remains after the router's 30 extra iterations is left to detailed
# routing rather than stopping the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The second pass's routed database had 272 slew misses at SS outside the scan enable tree
# (up to 436 ps against 320) on nets that the repair on global-route parasitics had passed.
# That repair then aimed 20% under the limit, and the third pass's routed database still had
# 120 slew misses on the final report's extraction (79 pins at SS in sign-off, up to 366 ps at
# FF, on repair buffers with over 100 loads and long single-fanout wires). The repair now aims
# 40% under the limit.
export SLEW_MARGIN = 40

# DETAILED ROUTE
# The first pass needed over 40 minutes an iteration and still had 3,036 violations after the
# third. The third pass stopped after its fourth iteration (the bound counts from 0) with 97
# violations, three of them shorts that failed LVS. The first four iterations take most of the
# time (92 minutes on 14 threads); the later ones work only around the remaining violations,
# so the router now runs up to its eleventh iteration and stops earlier when it is clean.
export DETAILED_ROUTE_END_ITERATION = 10

# FINISH
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_corners.tcl
