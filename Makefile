FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD ?= openroad

BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/asap7/funen_mci/base
LOGS := $(BUILD)/logs/asap7/funen_mci/base
STAMPS := $(BUILD)/stamps

# The platform sets DONT_USE_CELLS itself, so only the command line can change it. DFFHQx4 has
# no scan twin, and SDF* is left free so that the resizer can size the scan flops after the swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all netlist synth floorplan global-place place ci-flow early check-floorplan check-floorplan-fault \
	report-place layout-image gds-image clean-flow FORCE

all: place

# STAGE INPUTS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a
# stage reruns on a change of content and never on a date alone.
config_section = awk -v name='$(1)' '/^\# [A-Z][A-Z ]*$$/ { on = ($$0 == "\# " name) } on' flow/config.mk

define write_stamp
	@mkdir -p $(STAMPS)
	@{ $(2); $(if $(1),sha256sum $(sort $(1)),true); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

NETLIST_INPUTS := $(wildcard rtl/*.sv)
CONSTRAINT_INPUTS := $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS := $(addprefix flow/,pins.tcl floorplan_hook.tcl scan_swap.tcl check_constraints.tcl macros.tcl \
	check_macros.tcl pdn.tcl check_grid.tcl layer_rc.tcl)
SPARE_INPUTS := flow/spares.tcl flow/port_buffers.tcl

# Yosys reads only the clock period from the constraints.
$(STAMPS)/netlist: FORCE
	$(call write_stamp,$(NETLIST_INPUTS),$(call config_section,DESIGN); $(call config_section,SYNTHESIS); \
		grep create_clock constraints/funen_mci_func.sdc; echo '$(DONT_USE)')

$(STAMPS)/constraints: FORCE
	$(call write_stamp,$(CONSTRAINT_INPUTS),true)

$(STAMPS)/floorplan: FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(call config_section,FLOORPLAN))

$(STAMPS)/place: FORCE
	$(call write_stamp,,$(call config_section,PLACEMENT))

$(STAMPS)/spares: FORCE
	$(call write_stamp,$(SPARE_INPUTS),true)

$(STAMPS)/repair: FORCE
	$(call write_stamp,,$(call config_section,REPAIR))

# STAGES
$(RESULTS)/1_2_yosys.v: $(STAMPS)/netlist
	@test -n "$(wildcard rtl/funen_mci.sv)" || { echo "rtl/funen_mci.sv is missing"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys

# The database takes the constraints as they are now, so a change of the SDC alone does not
# run Yosys again.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/constraints
	cp constraints/funen_mci_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-floorplan

# Spare cells are added after global placement, on the grid that flow/spares.tcl derives, and
# detailed placement legalizes them with the rest; the three ECO groups come laid out and FIRM.
# The same step puts each port buffer at its port (flow/port_buffers.tcl). It is a step of its
# own, so that a change to it keeps the global placement.
$(RESULTS)/3_3_place_gp_no_spares.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mv $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_3_place_gp_no_spares.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_3_place_gp_no_spares.odb $(STAMPS)/spares
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=3_3_spares

# Setup repair runs once the cells are legal, and its database becomes the placed one that the
# clock tree reads. Hold buffers at the port registers come from the same step.
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/repair
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

netlist: $(RESULTS)/1_2_yosys.v
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# The CI run skips the stage reports, because nothing in CI reads them and they take about
# 1.5 min at the floorplan and global placement. The databases are identical either way.
ci-flow: ORFS += SKIP_REPORT_METRICS=1
ci-flow: global-place

# CHECKS
EARLY_ODB ?= $(firstword $(wildcard $(RESULTS)/3_place.odb) $(RESULTS)/3_3_place_gp.odb)

early: $(EARLY_ODB)
	signoff run signoff/funen_mci.toml --early $(EARLY_ODB)

CHECK_ODB ?= $(EARLY_ODB)

check-floorplan: $(CHECK_ODB)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(RESULTS)/2_floorplan.odb $(CHECK_ODB) flow/config.mk

# The check must fail on a settings copy with one value wrong, and on a database copy that has
# lost one spare group.
check-floorplan-fault: $(CHECK_ODB)
	@mkdir -p $(BUILD)/fault
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(BUILD)/fault/config.mk
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py $(RESULTS)/2_floorplan.odb $(CHECK_ODB) \
		$(BUILD)/fault/config.mk; then \
		echo "check_floorplan.py passed a wrong setting"; exit 1; \
	else echo "check_floorplan.py failed on the wrong setting, as it must"; fi
	DATABASE=$(CHECK_ODB) FAULT_DATABASE=$(BUILD)/fault/spares.odb $(OPENROAD) -exit -no_splash -threads 1 \
		tests/faults/spare_group.tcl
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py $(RESULTS)/2_floorplan.odb $(BUILD)/fault/spares.odb \
		flow/config.mk > $(BUILD)/fault/spares.log 2>&1; then \
		echo "check_floorplan.py passed a database without a spare group"; exit 1; fi
	@grep '^FAIL' $(BUILD)/fault/spares.log
	@if grep -q '^FAIL every cell within' $(BUILD)/fault/spares.log; then \
		echo "check_floorplan.py failed on the database without a spare group, as it must"; \
	else echo "check_floorplan.py failed on the database without a spare group, but not on its reach"; exit 1; fi

REPORT_STAGE ?= 3_place

report-place: $(RESULTS)/$(REPORT_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) \
		REPORT_STAGE=$(REPORT_STAGE)

# PICTURES
IMAGE_ODB ?= $(EARLY_ODB)
IMAGE ?= $(BUILD)/layout.png

layout-image: $(IMAGE_ODB)
	DATABASE=$(IMAGE_ODB) DEF=$(BUILD)/image.def $(OPENROAD) -exit -no_splash scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/image.def $(IMAGE)

.PHONY: placement-image

# Cells coloured by unit, the macros, and the pixel clock trunk and H stages as lines from each
# driver to its loads.
placement-image: $(IMAGE_ODB)
	@mkdir -p $(BUILD)
	$(OPENROAD) -python -exit scripts/placement_data.py $(IMAGE_ODB) $(BUILD)/placement.json
	$(PYTHON_EXE) scripts/placement_image.py $(BUILD)/placement.json $(IMAGE)

# The routed layout from the GDS, without the power grid on M8 and M9. The final variant is set
# before any rule names it, because make expands a rule's prerequisites as it reads them.
FINAL_VARIANT ?= eco
GDS_IMAGE_SOURCE ?= $(CURDIR)/build/flow_back/results/asap7/funen_mci/$(FINAL_VARIANT)/6_final.gds

gds-image: $(GDS_IMAGE_SOURCE)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/gds_image.py $(GDS_IMAGE_SOURCE) $(IMAGE)

# The pass's two pictures, from its final database and GDS.
.PHONY: pictures

pictures:
	mkdir -p build/pictures
	$(MAKE) --no-print-directory gds-image IMAGE=$(CURDIR)/build/pictures/layout.png
	$(MAKE) --no-print-directory placement-image IMAGE_ODB=$(FINAL_ODB) IMAGE=$(CURDIR)/build/pictures/placement.png

# PATH REPORTS
# The ten worst setup paths at the slow corner and hold paths at the fast corner, each corner
# in a session of its own.
.PHONY: paths

PATHS_DIR := build/paths
PATHS_RUN = FLOW_HOME=$(FLOW_HOME) DATABASE=$(FINAL_ODB) SPEF=$(FINAL_SPEF) $(OPENROAD) -exit -no_splash -threads 2 \
	scripts/worst_paths.tcl

paths:
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/setup_ss.rpt $(PATHS_DIR)/hold_ff.rpt
	PATHS_CORNER=slow PATHS_REPORT=$(PATHS_DIR)/setup_ss.rpt $(PATHS_RUN) > $(PATHS_DIR)/setup_ss.log 2>&1 || \
		{ tail -3 $(PATHS_DIR)/setup_ss.log; exit 1; }
	PATHS_CORNER=fast PATHS_REPORT=$(PATHS_DIR)/hold_ff.rpt $(PATHS_RUN) > $(PATHS_DIR)/hold_ff.log 2>&1 || \
		{ tail -3 $(PATHS_DIR)/hold_ff.log; exit 1; }
	@cat $(PATHS_DIR)/setup_ss.rpt $(PATHS_DIR)/hold_ff.rpt

clean-flow:
	rm -rf $(BUILD)

# OWN CHECKS
# The back end (flow/backend.make) builds the clock tree, routing and ECO in build/flow_back, and
# the ECO's database is the final one.
BACK_BASE := $(CURDIR)/build/flow_back/results/asap7/funen_mci/base
BACK_ECO := $(CURDIR)/build/flow_back/results/asap7/funen_mci/$(FINAL_VARIANT)
CTS_ODB ?= $(BACK_BASE)/4_cts.odb
FINAL_ODB ?= $(BACK_ECO)/6_final.odb
FINAL_NETLIST ?= $(BACK_ECO)/6_final.v
FINAL_SPEF ?= $(BACK_ECO)/6_final.spef
SCAN_CHAINS ?= $(BACK_BASE)/scan_chains.tsv

FINAL_GDS ?= $(BACK_ECO)/6_final.gds

.PHONY: xcheck xcheck-netlist clock-check power scan-shift utilization known-risk hold-buffers drc-full

xcheck:
	scripts/xcheck.sh

xcheck-netlist:
	scripts/xcheck.sh $(FINAL_NETLIST)

# Both databases are checked even when the first fails.
clock-check:
	status=0; \
	DATABASE=$(CTS_ODB) $(OPENROAD) -exit -no_splash -threads 4 scripts/clock_tree.tcl || status=1; \
	DATABASE=$(FINAL_ODB) SPEF=$(FINAL_SPEF) $(OPENROAD) -exit -no_splash -threads 4 scripts/clock_tree.tcl || status=1; \
	exit $$status

power:
	scripts/power.sh --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF)

scan-shift:
	scripts/scan_shift.sh --design $(FINAL_ODB) --chains $(SCAN_CHAINS)

utilization:
	DATABASE=$(FINAL_ODB) $(OPENROAD) -exit -no_splash -threads 4 scripts/utilization.tcl

# Release 1.1's caps on the repair's hold cells in the final database, and on those that feed
# only scan inputs.
HOLD_CELLS_MAX ?= 2500
SCAN_HOLD_CELLS_MAX ?= 1000

hold-buffers:
	DATABASE=$(FINAL_ODB) JUNCTIONS=$(basename $(SCAN_CHAINS))_junctions.tsv \
		$(OPENROAD) -exit -no_splash -threads 1 scripts/hold_buffers.tcl | tee build/hold_buffers.log
	awk '/^HOLD_BUFFERS/ { found = 1; print; if ($$3 > $(HOLD_CELLS_MAX) || $$5 > $(SCAN_HOLD_CELLS_MAX)) bad = 1 } \
		END { if (!found) { print "HOLD FAIL: no count"; exit 1 } if (bad) { print "HOLD FAIL"; exit 1 } print "HOLD PASS" }' \
		build/hold_buffers.log

# Kit rules that the sign-off command's DRC draws only in sampled windows, or misses, measured
# over the whole GDS.
drc-full:
	@mkdir -p build/drc_full
	$(PYTHON_EXE) scripts/drc_full.py $(FINAL_GDS) build/drc_full/markers.txt | tee build/drc_full/drc_full.log
	@grep -q '^DRC FULL PASS' build/drc_full/drc_full.log

# The specification's known risk: the clock and the gate enables at the cache banks and lanes.
known-risk:
	DATABASE=$(FINAL_ODB) SPEF=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_splash -threads 4 \
		scripts/known_risk.tcl

include flow/backend.make
