FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = funen_mci
export DESIGN_NICKNAME = funen_mci
export NUM_CORES = 8

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/funen_mci_func.sdc
export FUNEN_SDC = $(SDC_FILE)

# Slow and fast views of the cells and the cache macro. The macro has only a typical view,
# which the SDC derates by 10%.
RAM_NAME = fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(RAM_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(RAM_NAME).lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# FLOORPLAN
# Core of 286.416 x 143.64 um (532 rows) inside a margin of 2.16 um, derived in the floorplan note.
export DIE_AREA = 0 0 290.736 147.96
export CORE_AREA = 2.16 2.16 288.576 145.80
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_hook.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The timing-driven passes size and buffer virtually only. Kept changes at an overflow of 0.19
# made the placer diverge, and the resize step repairs the netlist anyway.
export GPL_KEEP_OVERFLOW = 0

# REPAIR
# The clock tree and routing settings are in backend.mk, which only the back end reads.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
# repair_design acts only on pins over their limit (320 ps in the kit's Liberty), and release
# 1.1 came within 13.7 ps of it at SS. A margin of 7% makes the repair aim at 297.6 ps. The
# global route stage keeps its own, larger margin (backend.mk).
export SLEW_MARGIN = 7

# REPORTS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
