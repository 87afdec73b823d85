include = ["signoff/funen_mci_eco1.limits.toml", "signoff/funen_mci_common.toml"]
design = "build/eco1/design.json"
patience = 4

# ECO 1 of release 1.2, a metal-only change on the base's spare cells. make eco1-sources writes
# the patched RTL and testbench under build/eco1/src and the design file that names them, and
# make eco-status the layout, flow variant eco_status.
[vars]
variant = "eco_status"
stage = "6_final"

[files]
synth = "build/eco1/flow/results/asap7/funen_mci/base/1_2_yosys.v"
odb = "build/flow_back/results/asap7/funen_mci/$variant/$stage.odb"
gds = "build/flow_back/results/asap7/funen_mci/$variant/6_final.gds"

# FROZEN BASE
[frozen]
start = "build/flow_back/results/asap7/funen_mci/eco/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 rewires spare cells of the base, whose cells, fill and places stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# FAULTS
# The ECO's test must fail on release 1.1's RTL, on a patch that clears the status copy one
# fabric edge late, and on the base's final layout, whose gate simulation runs the patched
# bench.
[[fault]]
name = "eco1_release_rtl"
build = "make eco1-sources ECO1_RTL_PATCHES="
fails = "bench"

[[fault]]
name = "eco1_one_edge_late"
build = "make eco1-sources ECO1_RTL_PATCHES='eco/rtl.patch eco/faults/one_edge_late.patch'"
fails = "bench"

[[fault]]
name = "eco1_base_layout"
build = "cp build/flow_back/results/asap7/funen_mci/eco/6_final.odb build/flow_back/results/asap7/funen_mci/eco_status/6_final.odb"
fails = "gatesim"
needs = ["build/flow_back/results/asap7/funen_mci/eco/6_final.odb"]

# The project's own checks, planted in the ECO's database.
[[fault]]
name = "ready_loop_netlist"
build = "python3 tests/faults/ready_loop_netlist.py build/flow_back/results/asap7/funen_mci/eco_status/6_final.v"
command = "make xcheck-netlist FINAL_VARIANT=eco_status"
says = "unknown fill_prev_ready"
needs = ["build/flow_back/results/asap7/funen_mci/eco_status/6_final.v"]
release = true

[[fault]]
name = "halfload_double_rate"
patch = "tests/faults/halfload_double_rate.patch"
command = "make power FINAL_VARIANT=eco_status"
says = "POWER FAIL"
needs = ["build/flow_back/results/asap7/funen_mci/eco_status/6_final.v", "build/flow_back/results/asap7/funen_mci/eco_status/6_final.spef"]
release = true

[[fault]]
name = "rvt_to_slvt"
build = "FAULT_VARIANT=eco_status openroad -exit -no_splash -threads 2 tests/faults/slvt_swap.tcl"
command = "make utilization FINAL_VARIANT=eco_status"
says = "UTIL FAIL"
needs = ["build/flow_back/results/asap7/funen_mci/eco_status/6_final.odb"]
release = true

[[fault]]
name = "scan_link_skipped"
build = "FAULT_VARIANT=eco_status openroad -exit -no_splash -threads 2 tests/faults/scan_link.tcl"
command = "make scan-shift FINAL_VARIANT=eco_status"
says = "ERROR: chain 7,"
needs = ["build/flow_back/results/asap7/funen_mci/eco_status/6_final.odb", "build/flow_back/results/asap7/funen_mci/base/scan_chains.tsv"]
release = true

[[fault]]
name = "bank_clock_ungated"
build = "FAULT_VARIANT=eco_status openroad -exit -no_splash -threads 2 tests/faults/bank_clock_ungated.tcl"
command = "make known-risk FINAL_VARIANT=eco_status"
says = "is not driven by a clock gate"
needs = ["build/flow_back/results/asap7/funen_mci/eco_status/6_final.odb", "build/flow_back/results/asap7/funen_mci/eco_status/6_final.spef"]
release = true

# A copy whose views were written before the derated arcs fails clean too, and the fault is then
# not judged.
[[fault]]
name = "setup_arc_early"
build = "tclsh tests/views/setup_arc_early.tcl build/views/funen_mci_slow.lib build/views/funen_mci_slow.lib"
command = "make views-test"
says = "ports optimistic by more than 1.0 ps, up to"
needs = ["build/views/funen_mci.v", "build/views/funen_mci.spef", "build/views/funen_mci_slow.lib",
    "build/views/funen_mci_slow_min.lib", "build/views/funen_mci_fast.lib", "build/views/funen_mci_fast_min.lib",
    "build/views/clock_latency_slow.txt", "build/views/clock_latency_fast.txt"]
release = true

# HAND-OFF VIEWS
# The views of release 1.2 are ECO 1's. The committed text views must equal the ones that make
# views writes from its final database.
[[rebuilt]]
committed = "views/funen_mci_*.lib"
built = "build/views/funen_mci_*.lib"

[[rebuilt]]
committed = "views/funen_mci.lef"
built = "build/views/funen_mci.lef"

[[rebuilt]]
committed = "views/funen_mci.sdc"
built = "build/views/funen_mci.sdc"
