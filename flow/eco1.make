# ECO 1
# A metal-only change of release 1.2's base, which the present RTL carries itself. The Makefile
# does not include this file. It runs, with the patches in eco/, as part of make signoff at
# commit 6ea2ac7, whose sources the patches apply to. The base is frozen: its RTL and scripts
# stay as they are, and the stages above rebuild its database. ECO 1 changes the RTL by eco/rtl.patch and the testbench by eco/tb.patch, both
# applied to copies under build/eco1/src, which build/eco1/design.json names. Its layout is a metal-only change on the base's
# spare cells, made by scripts on the base's final database (variant eco). Its result is the
# flow variant eco_status.
ECO1 := $(CURDIR)/build/eco1
ECO1_SOURCES := $(ECO1)/src
ECO1_SYNTH := $(ECO1)/flow/results/asap7/funen_mci/base
STATUS_RESULTS := $(BACK)/results/asap7/funen_mci/eco_status

# The faults of the ECO's configuration change these lists on the command line.
ECO1_RTL_PATCHES ?= eco/rtl.patch
ECO1_TB_PATCHES ?= eco/tb.patch

.PHONY: eco1-sources eco1-netlist eco1-patch eco-status own-checks

# SOURCES
$(STAMPS)/eco1_sources: FORCE
	$(call write_stamp,$(wildcard rtl/*.sv tb/*.sv) design.json $(ECO1_RTL_PATCHES) $(ECO1_TB_PATCHES),echo '$(ECO1_RTL_PATCHES) $(ECO1_TB_PATCHES)')

$(ECO1_SOURCES)/patched: $(STAMPS)/eco1_sources
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	for patch in $(ECO1_RTL_PATCHES) $(ECO1_TB_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -d $(ECO1_SOURCES) -p1 < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"build/eco1/src/rtl/|' -e 's|"tb/|"build/eco1/src/tb/|' design.json > $(ECO1)/design.json
	cd $(ECO1_SOURCES) && sha256sum rtl/*.sv tb/*.sv > $@

eco1-sources: $(ECO1_SOURCES)/patched

# SYNTHESIS OF THE PATCHED COPY
# The same settings as the base's synthesis, on the patched sources.
$(STAMPS)/eco1_netlist: $(STAMPS)/netlist $(STAMPS)/eco1_sources FORCE
	$(call write_stamp,$(STAMPS)/netlist $(STAMPS)/eco1_sources,true)

$(ECO1_SYNTH)/1_2_yosys.v: $(STAMPS)/eco1_netlist $(ECO1_SOURCES)/patched
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1)/flow \
		DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$$(ls $(ECO1_SOURCES)/rtl/*.sv | sort | tr '\n' ' ')" \
		do-yosys-canonicalize do-yosys

eco1-netlist: $(ECO1_SYNTH)/1_2_yosys.v

# PATCH
# The changed logic, from the changed endpoints' fan-in cones in the two syntheses.
TYPICAL_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*)

$(STAMPS)/eco1_patch: FORCE
	$(call write_stamp,scripts/eco_patch.py $(ECO1_RTL_PATCHES),true)

$(ECO1)/patch.tsv: $(RESULTS)/1_2_yosys.v $(ECO1_SYNTH)/1_2_yosys.v $(STAMPS)/eco1_patch
	$(PYTHON_EXE) scripts/eco_patch.py $(RESULTS)/1_2_yosys.v $(ECO1_SYNTH)/1_2_yosys.v \
		$(firstword $(ECO1_RTL_PATCHES)) $@.new $(TYPICAL_LIBERTY)
	mv $@.new $@

eco1-patch: $(ECO1)/patch.tsv

# LAYOUT
# The spares are rewired on the threshold-voltage ECO's final database, whose cells and fill
# stay as they are; the changed nets are routed again, and the final report and GDS are
# written for the new variant. scripts/eco_nets.py then lists every net whose wires changed.
$(STAMPS)/eco_status: FORCE
	$(call write_stamp,scripts/eco_spares.tcl,$(call backend_section,DETAILED ROUTE); echo $(ROUTE_CORES))

$(STATUS_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(ECO1)/patch.tsv $(STAMPS)/eco_status
	$(BACK_ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/scripts/eco_spares.tcl \
		RUN_LOG_NAME_STEM=8_eco_status ECO_RESULTS_DIR=$(STATUS_RESULTS) ECO_PATCH=$(ECO1)/patch.tsv
	$(BACK_ORFS) FLOW_VARIANT=eco_status do-6_report do-gds
	$(OPENROAD) -python -exit scripts/eco_nets.py $(ECO_RESULTS)/6_final.odb $(STATUS_RESULTS)/6_final.odb \
		$(STATUS_RESULTS)/eco_nets.txt $(STATUS_RESULTS)/eco_nets_report.txt

eco-status: $(STATUS_RESULTS)/6_final.gds
