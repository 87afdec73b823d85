# BACK END
# The back end works in its own ORFS work area, from a copy of the placed database.
BACK := $(CURDIR)/build/flow_back
BACK_RESULTS := $(BACK)/results/asap7/funen_mci/base
ECO_RESULTS := $(BACK)/results/asap7/funen_mci/eco
BACK_CONFIG ?= $(CURDIR)/flow/backend_config.mk
SIGNOFF_OUT ?= build/signoff/full

BACK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(BACK_CONFIG) \
	WORK_HOME=$(BACK) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: scan cts global-route route final eco views views-test signoff grt-repeat own-checks

# STAGE INPUTS
# As in the front end, each stage reruns when the content of its scripts or of its section of
# backend.mk changes, never on a date alone.
backend_section = awk -v name='$(1)' '/^\# [A-Z][A-Z ]*$$/ { on = ($$0 == "\# " name) } on' flow/backend.mk

$(STAMPS)/scan: FORCE
	$(call write_stamp,$(addprefix flow/,scan_stitch.tcl scan_enable_tree.tcl scan_stage.tcl clock_clusters.tcl),$(call backend_section,SCAN))

$(STAMPS)/cts: FORCE
	$(call write_stamp,$(addprefix flow/,cts_pre.tcl cts_post.tcl clock_trunk.tcl clock_balance.tcl \
		clock_balance_procs.tcl clock_gate_split.tcl clock_clusters.tcl clock_trim.tcl scan_stitch.tcl scan_reorder.tcl),$(call backend_section,CLOCK TREE))

$(STAMPS)/route: FORCE
	$(call write_stamp,flow/route_pre.tcl,$(call backend_section,GLOBAL ROUTE); echo $(GRT_CORES))

$(STAMPS)/detail: FORCE
	$(call write_stamp,,$(call backend_section,DETAILED ROUTE); echo $(ROUTE_CORES))

$(STAMPS)/final: FORCE
	$(call write_stamp,flow/final_corners.tcl,$(call backend_section,FINISH))

$(STAMPS)/eco: FORCE
	$(call write_stamp,scripts/eco.tcl scripts/eco_clock_flavour.tcl scripts/eco_clock_skew.tcl scripts/clock_tree.tcl scripts/slow_libraries.tcl,$(call backend_section,DETAILED ROUTE); echo $(ROUTE_CORES))

# SCAN
$(BACK_RESULTS)/3_place.odb: $(RESULTS)/3_place.odb $(STAMPS)/scan
	@mkdir -p $(BACK_RESULTS)
	cp $(RESULTS)/3_place.odb $(BACK_RESULTS)/3_5_place_scan_input.odb
	cp $(RESULTS)/3_place.sdc $(BACK_RESULTS)/3_place.sdc
	$(BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_stage.tcl RUN_LOG_NAME_STEM=3_6_scan

# CLOCK TREE
$(BACK_RESULTS)/4_cts.odb: $(BACK_RESULTS)/3_place.odb $(STAMPS)/cts $(STAMPS)/constraints
	$(BACK_ORFS) do-4_1_cts do-4_cts

# ROUTING
# The global route stage runs on one thread so that it gives the same database on every run.
# At 4 and 8 threads its databases differed from run to run from repair_design on, although
# the logs agreed (trials on the tenth pass's tree database), and once, in the tenth pass, its
# timing differed too (total slack -53690.6 ps against -53690.4 ps after the incremental
# route, and from there the routing and the views). Three runs at one thread gave the same
# database byte for byte after every step of the stage, with the same routing guides and
# slack as the runs at 4 and 8 threads. Pin access is most of the stage's time at one thread
# (20 of 33 minutes, against 5 of 16 at 4 threads).
GRT_CORES := 1

$(BACK_RESULTS)/5_1_grt.odb: $(BACK_RESULTS)/4_cts.odb $(STAMPS)/route
	$(BACK_ORFS) NUM_CORES=$(GRT_CORES) do-5_1_grt

# Detailed routing runs alone, so it gets more threads than the other stages.
ROUTE_CORES ?= 14

$(BACK_RESULTS)/5_route.odb: $(BACK_RESULTS)/5_1_grt.odb $(STAMPS)/detail
	$(BACK_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(BACK_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE AND GDS
$(BACK_RESULTS)/6_final.gds: $(BACK_RESULTS)/5_route.odb $(STAMPS)/final
	$(BACK_ORFS) do-finish do-gds

# ECO
# The ECO reads the final database and the final report's extraction of it. Its result is the
# final database of the variant eco.
$(ECO_RESULTS)/6_final.gds: $(BACK_RESULTS)/6_final.gds $(STAMPS)/eco
	$(BACK_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		ECO_RESULTS_DIR=$(ECO_RESULTS)
	$(BACK_ORFS) FLOW_VARIANT=eco do-6_report do-gds

scan: $(BACK_RESULTS)/3_place.odb
cts: $(BACK_RESULTS)/4_cts.odb
global-route: $(BACK_RESULTS)/5_1_grt.odb
route: $(BACK_RESULTS)/5_route.odb
final: $(BACK_RESULTS)/6_final.gds
eco: $(ECO_RESULTS)/6_final.gds

# GLOBAL ROUTE REPEATABILITY
# Runs the global route stage twice, side by side, on the tree stage's database, each run in a
# work area of its own, and fails unless the two databases and routing guides are the same byte
# for byte. With GRT_CORES=4 on the command line it fails, since the stage's database then
# differs from run to run. It takes about as long as the stage.
GRT_REPEAT := $(CURDIR)/build/grt_repeat
GRT_REPEAT_BASE = $(GRT_REPEAT)/$(1)/results/asap7/funen_mci/base
GRT_REPEAT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(BACK_CONFIG) \
	WORK_HOME=$(GRT_REPEAT)/$(1) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(GRT_CORES) do-5_1_grt

grt-repeat: $(BACK_RESULTS)/4_cts.odb
	rm -rf $(GRT_REPEAT)
	for run in a b; do \
		mkdir -p $(GRT_REPEAT)/$$run/results/asap7/funen_mci/base && \
		cp $(BACK_RESULTS)/4_cts.odb $(BACK_RESULTS)/4_cts.sdc $(GRT_REPEAT)/$$run/results/asap7/funen_mci/base/ || exit 1; \
	done
	( $(call GRT_REPEAT_ORFS,a) > $(GRT_REPEAT)/a.log 2>&1 ) & first=$$!; \
	$(call GRT_REPEAT_ORFS,b) > $(GRT_REPEAT)/b.log 2>&1 || { echo "GRT REPEAT FAIL: run b failed"; exit 1; }; \
	wait $$first || { echo "GRT REPEAT FAIL: run a failed"; exit 1; }
	@echo "global route stage at $(GRT_CORES) thread(s), twice on $$(sha1sum < $(BACK_RESULTS)/4_cts.odb | cut -c1-12)"
	@status=0; for file in 5_1_grt.odb route.guide; do \
		a=$$(sha1sum < $(call GRT_REPEAT_BASE,a)/$$file | cut -c1-12); \
		b=$$(sha1sum < $(call GRT_REPEAT_BASE,b)/$$file | cut -c1-12); \
		test -s $(call GRT_REPEAT_BASE,a)/$$file && test -s $(call GRT_REPEAT_BASE,b)/$$file || { echo "$$file missing"; status=1; }; \
		echo "$$file  run a $$a  run b $$b"; \
		test "$$a" = "$$b" || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "GRT REPEAT FAIL"; exit 1; fi; echo "GRT REPEAT PASS"

# OWN CHECKS
# The project's own checks on one final database, with their reports kept under
# build/own/OWN_NAME. They run one database at a time, since the checks share their folders.
OWN_CHECKS ?= xcheck-netlist clock-check power scan-shift utilization known-risk hold-buffers drc-full paths
OWN_NAME ?= $(FINAL_VARIANT)

own-checks:
	rm -rf build/own/$(OWN_NAME)
	mkdir -p build/own/$(OWN_NAME)
	status=0; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) > build/own/$(OWN_NAME)/own_checks.log 2>&1 || status=1; \
	for folder in power paths pictures scan xcheck views_test drc_full hold_buffers.log; do \
		test -e build/$$folder && cp -r build/$$folder build/own/$(OWN_NAME)/; \
	done; \
	echo "own checks on $(OWN_NAME): $$( [ $$status -eq 0 ] && echo PASS || echo FAIL )" >> build/own/$(OWN_NAME)/own_checks.log; \
	exit $$status

# SIGN-OFF
# make signoff builds the design and the views, and runs the sign-off command beside the own
# checks on the final database, the view test and the pictures. Every check runs even when an
# earlier one fails.
signoff: views
	status=0; \
	$(MAKE) --no-print-directory own-checks OWN_NAME=base OWN_CHECKS="$(OWN_CHECKS) views-test pictures" & own=$$!; \
	signoff run signoff/funen_mci.toml -j 8 --record --out $(SIGNOFF_OUT) > build/signoff_base.log 2>&1 || status=1; \
	wait $$own || status=1; \
	cat build/own/base/own_checks.log build/signoff_base.log; \
	mkdir -p $(VIEWS) && cp build/own/base/power/idle.rpt build/own/base/power/half.rpt build/own/base/power/full.rpt $(VIEWS)/ || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The views are the threshold-voltage ECO's. Liberty is written in a session of its own for each corner, as funen_mci_CORNER.lib and
# funen_mci_CORNER_min.lib for min analysis. The kit's extraction rules have one process corner,
# so the final report's SPEF serves every corner.
VIEWS := build/views
VIEW_CORNERS := slow typical fast

views: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
		VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_SDC=constraints/funen_mci_func.sdc \
		$(OPENROAD) -exit -no_splash -threads 2 scripts/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	VIEW_DIR=$(VIEWS) VIEW_SDC=constraints/funen_mci_func.sdc INTEGRATION_SDC=$(VIEWS)/funen_mci.sdc \
		$(OPENROAD) -exit -no_splash -no_init scripts/integration_sdc.tcl > $(VIEWS)/integration_sdc.log 2>&1
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/funen_mci.gds
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS)/funen_mci.spef

# VIEW TEST
# A top with a register at every port of the block, timed at SS and FF through the Liberty
# views and flat through the netlist and SPEF. It fails when a class of port paths is missing,
# or when a port's setup or hold slack by the views is more than 1 ps above its flat slack.
STA ?= sta
VIEW_TEST := build/views_test

views-test:
	mkdir -p $(VIEW_TEST)
	for method in view flat; do for corner in slow fast; do \
		HARNESS_METHOD=$$method HARNESS_CORNER=$$corner VIEW_DIR=$(VIEWS) HARNESS_DIR=$(VIEW_TEST) \
		$(STA) -no_splash -threads 2 -exit scripts/view_harness.tcl > $(VIEW_TEST)/$${method}_$$corner.log 2>&1 \
		|| exit 1; \
	done; done
	HARNESS_DIR=$(VIEW_TEST) $(OPENROAD) -exit -no_splash -no_init scripts/view_compare.tcl
