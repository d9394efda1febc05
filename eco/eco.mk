# Backoff ECO on the routed base layout
# The ECO's own ORFS work folder holds a copy of the base's final database, the script's result as
# 6_1_fill.odb and the stock finishing steps from there (6_final.odb, .v, .spef, .gds).
ECO_LAYOUT_WORK = $(CURDIR)/build/layout_eco
ECO_LAYOUT_RESULTS = $(ECO_LAYOUT_WORK)/results/sky130hd/swr_engine/base
ECO_LAYOUT_CORES ?= 7
ECO_LAYOUT_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_LAYOUT_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(ECO_LAYOUT_CORES)
# Signal nets routed anew: every one (all), those near the change (window), or only the changed
# nets (changed); the window reaches ECO_REROUTE_MARGIN um beyond each added or resized cell. On the
# route_6 layout, all routed clean in 48 minutes, while the window (11,775 nets) stopped at 12,517
# violations and the changed nets alone at 2,235 (runs/eco_layout_3.rst).
ECO_REROUTE ?= all
ECO_REROUTE_MARGIN ?= 60
ECO_ANTENNA_ROUNDS ?= 5
# Rounds that put a diode under the wire of a net still over a ratio after the antenna rounds
ECO_RUN_DIODE_ROUNDS ?= 2
ECO_LAYOUT_INPUTS = eco/layout_eco.tcl $(wildcard eco/scripts/*.sv) eco/scripts/backoff_logic.tcl flow/scripts/antenna_run.tcl

.PHONY: layout-eco layout-eco-grt
layout-eco: $(ECO_LAYOUT_RESULTS)/6_final.gds

# The script starts from 6_final.odb rather than the router's 5_2_route.odb, so that the start of
# the [frozen] comparison is the signed-off base itself, fill included.
$(ECO_LAYOUT_RESULTS)/6_0_base.odb: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(ECO_LAYOUT_RESULTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_LAYOUT_RESULTS)/6_0_base.sdc
	cp $< $@

$(ECO_LAYOUT_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_RESULTS)/6_0_base.odb $(ECO_LAYOUT_INPUTS)
	rm -f $@ $(ECO_LAYOUT_RESULTS)/6_final.*
	$(ECO_LAYOUT_ORFS) ECO_START_ODB=6_0_base.odb ECO_START_SDC=6_0_base.sdc ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
		ECO_RUN_DIODE_ROUNDS=$(ECO_RUN_DIODE_ROUNDS) \
		ECO_REROUTE=$(ECO_REROUTE) ECO_REROUTE_MARGIN=$(ECO_REROUTE_MARGIN) \
		run RUN_SCRIPT=$(CURDIR)/eco/layout_eco.tcl RUN_LOG_NAME_STEM=6_0_layout_eco
	test -s $@

# Repair on the routed ECO database (eco/followup.tcl), a trial that is not part of layout-eco: it
# keeps the layout ECO's 6_1_fill.odb as 6_1_layout.odb and writes 6_1_fill.odb anew. On ECO
# layout 8 its router stalled at 559 violations, so the layout of record is the ECO's own
# (runs/eco_layout_8.rst). Run make layout-eco afterwards with -o on 6_1_fill.odb for the GDS.
.PHONY: layout-eco-followup
layout-eco-followup:
	cp $(ECO_LAYOUT_RESULTS)/6_1_fill.odb $(ECO_LAYOUT_RESULTS)/6_1_layout.odb
	cp $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_LAYOUT_RESULTS)/6_1_layout.sdc
	$(ECO_LAYOUT_ORFS) ECO_START_ODB=6_1_layout.odb ECO_START_SDC=6_1_layout.sdc \
		run RUN_SCRIPT=$(CURDIR)/eco/followup.tcl RUN_LOG_NAME_STEM=6_0_layout_eco_followup
	test -s $(ECO_LAYOUT_RESULTS)/6_1_fill.odb

# Port net names as in the base's finishing step
$(ECO_LAYOUT_RESULTS)/6_final.gds: $(ECO_LAYOUT_RESULTS)/6_1_fill.odb
	$(ECO_LAYOUT_ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/port_net_names.tcl do-6_report do-gds
	test -s $@

# Edits, placement and global routing only, for a quick look at the change and its timing
layout-eco-grt: $(ECO_LAYOUT_RESULTS)/6_0_base.odb
	$(ECO_LAYOUT_ORFS) ECO_START_ODB=6_0_base.odb ECO_START_SDC=6_0_base.sdc ECO_SKIP_DETAILED_ROUTE=1 \
		run RUN_SCRIPT=$(CURDIR)/eco/layout_eco.tcl RUN_LOG_NAME_STEM=6_0_layout_eco_grt
	test -s $(ECO_LAYOUT_RESULTS)/6_0_layout_eco_grt.odb

# Sign-off of the ECO revision: the sign-off command on swr_engine-eco and our own checks on the
# ECO's final layout, logged like the base's steps under build/signoff/own
ECO_SIGNOFF_OUT = build/signoff/swr_engine-eco
ECO_FINAL_ODB = $(ECO_LAYOUT_RESULTS)/6_final.odb

.PHONY: $(addprefix signoff-,$(ECO_SIGNOFF_STEPS))
signoff-eco-command: STEP = signoff run signoff/swr_engine_eco.toml -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)
signoff-eco-xprop: STEP = RTL_DIR=$(ECO_BUILD)/rtl OUT_DIR=build/xprop_eco tests/xprop/run.sh
signoff-eco-trace: STEP = tests/eco/run_trace.sh $(ECO_TRACE_TESTS)
signoff-eco-scan: STEP = OUT_DIR=$(SIGNOFF_OWN)/eco-scan tests/scan/run_flush.sh $(ECO_FINAL_ODB)
signoff-eco-floorplan: STEP = ODB=$(ECO_FINAL_ODB) SYNTH_STAT=$(FLOW_WORK)/reports/sky130hd/swr_engine/base/synth_stat.txt openroad -no_splash -exit -threads 1 tests/floorplan/check_floorplan.tcl
# Every added cell counts against the limit, antenna diodes included, which the command's goal leaves out
signoff-eco-cells: STEP = python3 tests/eco/cell_count.py $(FLOW_RESULTS)/6_final.def $(ECO_LAYOUT_RESULTS)/6_final.def

$(addprefix signoff-,$(ECO_CLOCK_STEPS)): signoff-eco-command
$(addprefix signoff-,$(ECO_CLOCK_STEPS)): CORNER = $(word 4,$(subst -, ,$@))
$(addprefix signoff-,$(ECO_CLOCK_STEPS)): STEP = ODB=$(ECO_FINAL_ODB) CORNER=$(CORNER) MODE=$(word 5,$(subst -, ,$@)) \
	SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(CORNER)).spef FLOW_VIEWS=$(FLOW_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_splash -exit -threads 4 tests/clock/check_clock_tree.tcl

$(addprefix signoff-,$(ECO_SRAM_SLEW_STEPS)): signoff-eco-command
$(addprefix signoff-,$(ECO_SRAM_SLEW_STEPS)): STEP = ODB=$(ECO_FINAL_ODB) MODE=$(word 5,$(subst -, ,$@)) \
	SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_slow).spef FLOW_VIEWS=$(FLOW_VIEWS) \
	openroad -no_splash -exit -threads 4 tests/sram_slew/check_sram_slew.tcl

# The ECO's synthesized netlist is the sign-off command's reference for equivalence
$(addprefix signoff-,$(ECO_SIGNOFF_STEPS)): $(ECO_LAYOUT_RESULTS)/6_final.gds eco-synth
	@mkdir -p $(SIGNOFF_OWN)
	@rm -f $(SIGNOFF_OWN)/$(@:signoff-%=%).status
	@echo "signoff: $(@:signoff-%=%) started, log in $(SIGNOFF_OWN)/$(@:signoff-%=%).log"
	@start=$$(date +%s); ( $(STEP) ) > $(SIGNOFF_OWN)/$(@:signoff-%=%).log 2>&1; \
		echo "$$? $$(( $$(date +%s) - start ))" > $(SIGNOFF_OWN)/$(@:signoff-%=%).status
