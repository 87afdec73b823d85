include = ["signoff/funen_mci.limits.toml", "signoff/funen_mci_common.toml"]
design = "design.json"
patience = 4

# The final layout is the threshold-voltage ECO's. -D variant=base judges the routed layout
# before it, and -D variant=base -D stage=4_cts the clock tree's database, for the checks that
# need no wires.
[vars]
variant = "eco"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/funen_mci/base/1_2_yosys.v"
odb = "build/flow_back/results/asap7/funen_mci/$variant/$stage.odb"
gds = "build/flow_back/results/asap7/funen_mci/$variant/6_final.gds"

# FAULTS
# Each of the project's own checks is shown to fail on one bad input, planted in the copy.
# The floorplan check is called as make check-floorplan calls it, because make would first
# remake the placed database in the copy.
[[fault]]
name = "macro_turned"
build = "openroad -exit -no_splash -threads 2 tests/faults/macro_turn.tcl"
command = "openroad -python -exit scripts/check_floorplan.py build/flow/results/asap7/funen_mci/base/2_floorplan.odb build/flow/results/asap7/funen_mci/base/3_place.odb flow/config.mk"
says = "FAIL next row orientations"
needs = ["build/flow/results/asap7/funen_mci/base/2_floorplan.odb", "build/flow/results/asap7/funen_mci/base/3_place.odb"]

[[fault]]
name = "ready_reset_lost"
build = "sed -i -e 's/if (!rst_early_n) begin/if (1'\\''b0) begin/' -e 's/end else if (!rst_n) begin/end else if (1'\\''b0) begin/' rtl/mci_fill_port.sv"
command = "make xcheck"
says = "unknown fill_prev_ready"

[[fault]]
name = "ready_loop_netlist"
build = "python3 tests/faults/ready_loop_netlist.py build/flow_back/results/asap7/funen_mci/eco/6_final.v"
command = "make xcheck-netlist"
says = "unknown fill_prev_ready"
needs = ["build/flow_back/results/asap7/funen_mci/eco/6_final.v"]
release = true

# A clean copy fails too while the tree misses its caps, and the fault is then not judged.
[[fault]]
name = "clock_bypass"
build = "openroad -exit -no_splash -threads 2 tests/faults/clock_bypass.tcl"
command = "make clock-check"
says = "is over 80.0 ps"
needs = ["build/flow_back/results/asap7/funen_mci/base/4_cts.odb", "build/flow_back/results/asap7/funen_mci/eco/6_final.odb",
    "build/flow_back/results/asap7/funen_mci/eco/6_final.spef"]
release = true

[[fault]]
name = "halfload_double_rate"
patch = "tests/faults/halfload_double_rate.patch"
command = "make power"
says = "POWER FAIL"
needs = ["build/flow_back/results/asap7/funen_mci/eco/6_final.v", "build/flow_back/results/asap7/funen_mci/eco/6_final.spef"]
release = true

[[fault]]
name = "rvt_to_slvt"
build = "openroad -exit -no_splash -threads 2 tests/faults/slvt_swap.tcl"
command = "make utilization"
says = "UTIL FAIL"
needs = ["build/flow_back/results/asap7/funen_mci/eco/6_final.odb"]
release = true

[[fault]]
name = "scan_link_skipped"
build = "openroad -exit -no_splash -threads 2 tests/faults/scan_link.tcl"
command = "make scan-shift"
says = "ERROR: chain 7,"
needs = ["build/flow_back/results/asap7/funen_mci/eco/6_final.odb", "build/flow_back/results/asap7/funen_mci/base/scan_chains.tsv"]
release = true

[[fault]]
name = "bank_clock_ungated"
build = "openroad -exit -no_splash -threads 2 tests/faults/bank_clock_ungated.tcl"
command = "make known-risk"
says = "is not driven by a clock gate"
needs = ["build/flow_back/results/asap7/funen_mci/eco/6_final.odb", "build/flow_back/results/asap7/funen_mci/eco/6_final.spef"]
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

# The whole-die rule check must fail on each kind of break that it judges.
[[fault]]
name = "drc_full_width"
build = "python3 tests/faults/drc_shapes.py build/flow_back/results/asap7/funen_mci/eco/6_final.gds width"
command = "make drc-full"
says = "FAIL M6.W.3"
needs = ["build/flow_back/results/asap7/funen_mci/eco/6_final.gds"]

[[fault]]
name = "drc_full_tip"
build = "python3 tests/faults/drc_shapes.py build/flow_back/results/asap7/funen_mci/eco/6_final.gds tip"
command = "make drc-full"
says = "FAIL M2.S.4"
needs = ["build/flow_back/results/asap7/funen_mci/eco/6_final.gds"]

# HAND-OFF VIEWS
# The committed text views must equal the ones that make views writes from the final database.
[[rebuilt]]
committed = "views/funen_mci_*.lib"
built = "build/views/funen_mci_*.lib"

[[rebuilt]]
committed = "views/funen_mci.lef"
built = "build/views/funen_mci.lef"

[[rebuilt]]
committed = "views/funen_mci.sdc"
built = "build/views/funen_mci.sdc"
