# swr_engine build

.PHONY: all
all: place

# ---------------------------------------------------------------------------
# Flow through placement (ORFS)
# ---------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/swr_engine/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_VIEWS = $(CURDIR)/build/flow/views
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
# ORFS runs the steps of one target in a row only without -j, so each call takes -j1 whatever the
# top-level make was given (a fill step and its copy once ran side by side and the copy failed).
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) $(FLOW_ARGS)

# RTL list from design.json, or from the environment while design.json is not written
SWR_VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export SWR_VERILOG_FILES
RTL_FILES = design.json $(SWR_VERILOG_FILES)
SYNTH_INPUTS = $(RTL_FILES) $(wildcard constraints/*.sdc) flow/config.mk flow/scripts/scan_replace.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/scripts/regions.tcl flow/scripts/macro_place.tcl \
	flow/scripts/tapcell.tcl flow/scripts/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/scripts/set_rc.tcl flow/scripts/pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/capture_place.tcl \
	flow/scripts/tie_padding.tcl flow/scripts/supply_connect.tcl flow/scripts/post_global_place.tcl

CTS_INPUTS = flow/config.mk flow/scripts/set_rc.tcl flow/scripts/pre_cts.tcl flow/scripts/clock_trunk.tcl flow/scripts/tie_padding.tcl \
	flow/scripts/post_cts.tcl flow/scripts/port_buffers.tcl flow/scripts/supply_connect.tcl constraints/flow.sdc constraints/swr_engine.sdc

.PHONY: synth floorplan place cts FORCE
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb

# Stamps change only when their inputs' content does, so a stage reruns on a real edit, not on a new date
$(FLOW_STAMPS)/synth.sha: FORCE
	@python3 flow/scripts/content_stamp.py $@ $(SYNTH_INPUTS)
$(FLOW_STAMPS)/floorplan.sha: FORCE
	@python3 flow/scripts/content_stamp.py $@ $(FLOORPLAN_INPUTS)
$(FLOW_STAMPS)/place.sha: FORCE
	@python3 flow/scripts/content_stamp.py $@ $(PLACE_INPUTS)
$(FLOW_STAMPS)/cts.sha: FORCE
	@python3 flow/scripts/content_stamp.py $@ $(CTS_INPUTS)

# SRAM run-time views: Liberty with a 0.5 ns slew cap in place of 0.04 ns, LEF with gate areas on inputs
# The kit's Liberty caps the address and mask pins at 0.04 ns, which no kit cell meets, and its
# default_max_transition of 0.5 ns binds the macros' other inputs. OpenSTA applies that default to
# outputs only, so the copy states 0.5 ns on these pins for the flow's repair to hold them to.
# tests/sram_slew checks them against 0.5 ns at ss on the final layout.
# OpenSTA keeps a library once per session, so each corner reads a copy of its own name.
$(FLOW_VIEWS)/%_slow.lib $(FLOW_VIEWS)/%_fast.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	for corner in slow fast; do \
		sed -e 's/\(max_transition *: *\)0\.04 *;/\10.5 ;/' -e "s/^library *(\([^)]*\))/library (\1_$$corner)/" $< > $(FLOW_VIEWS)/$*_$$corner.lib; \
	done
$(FLOW_VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '/DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' $< > $@
FLOW_VIEW_FILES = $(foreach sram,$(SRAMS),$(FLOW_VIEWS)/$(sram)_slow.lib $(FLOW_VIEWS)/$(sram)_fast.lib $(FLOW_VIEWS)/$(sram).lef)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha $(FLOW_VIEW_FILES)
	$(ORFS) clean_synth
	$(ORFS) synth
# Scan flops replace the registers before any later stage reads the SDC. Replaced in the floorplan
# stage, the new cells dropped out of every exception that named the old ones.
	SCAN_ODB=$@ openroad -no_splash -exit -threads 8 -log $(FLOW_WORK)/logs/sky130hd/swr_engine/base/1_4_scan_replace.log \
		flow/scripts/scan_replace.tcl

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-cts

# Routing, fill cells and the GDS
ROUTE_INPUTS = flow/config.mk flow/scripts/set_rc.tcl flow/route.mk flow/scripts/pre_global_route.tcl flow/scripts/post_global_route.tcl \
	flow/scripts/tie_padding.tcl flow/scripts/supply_connect.tcl
FINISH_INPUTS = flow/config.mk flow/scripts/port_net_names.tcl

.PHONY: grt route gds
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_STAMPS)/route.sha: FORCE
	@python3 flow/scripts/content_stamp.py $@ $(ROUTE_INPUTS)
$(FLOW_STAMPS)/finish.sha: FORCE
	@python3 flow/scripts/content_stamp.py $@ $(FINISH_INPUTS)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

# The router's database is kept as 5_2_route_drt.odb, and the repair stage of flow/route_repair.mk
# writes 5_2_route.odb, the name that the fill step reads.
$(FLOW_RESULTS)/5_2_route_drt.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route
	mv -f $(FLOW_RESULTS)/5_2_route.odb $@

$(FLOW_STAMPS)/route_repair.sha: FORCE
	@python3 flow/scripts/content_stamp.py $@ $(ROUTE_REPAIR_FILES)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_route_drt.odb $(FLOW_STAMPS)/route_repair.sha
	rm -f $@
	if [ "$(ROUTE_REPAIR)" = 1 ]; then $(ROUTE_REPAIR_RUN); \
	elif [ "$(ANTENNA_BUFFERS)" = 1 ]; then $(ANTENNA_BUFFER_RUN); else cp $< $@; fi
	test -s $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/finish.sha
	$(ORFS) clean_finish
	$(ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/port_net_names.tcl do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# Insertion delay and skew of eng_clk at each corner and mode
.PHONY: cts-check
cts-check: cts
	@status=0; for corner in slow fast; do for mode in func shift; do \
		ODB=$(FLOW_RESULTS)/4_cts.odb CORNER=$$corner MODE=$$mode FLOW_VIEWS=$(FLOW_VIEWS) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -exit -threads 4 -log $(FLOW_WORK)/cts_check_$${corner}_$${mode}.log \
		tests/clock/check_clock_tree.tcl || status=1; done; done; exit $$status

# Load on each SRAM read output after the tree's repair, against the macro's limit
.PHONY: sram-loads
sram-loads: cts
	ODB=$(FLOW_RESULTS)/4_cts.odb FLOW_VIEWS=$(FLOW_VIEWS) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -exit -threads 4 -log $(FLOW_WORK)/sram_loads.log flow/scripts/sram_loads.tcl

# Slow-corner timing after placement, the retry count's path included
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/swr_engine/base
.PHONY: place-timing
place-timing: place
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_VIEWS=$(FLOW_VIEWS) \
		openroad -no_splash -exit -threads 8 -log $(FLOW_WORK)/place_timing.log flow/scripts/place_timing.tcl

# Layout picture of the placed design: SRAMs grey, region members blue, update logic red,
# the table's rings green, other logic yellow
.PHONY: place-picture
place-picture: place
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_BOXES=$(FLOW_REPORTS)/3_place_boxes.txt \
		openroad -no_splash -exit -threads 1 flow/scripts/layout_picture.tcl
	klayout -zz -r flow/scripts/layout_picture.py -rd boxes=$(FLOW_REPORTS)/3_place_boxes.txt \
		-rd png=$(FLOW_REPORTS)/3_place.png

# CI: the flow through global placement, failing on unconstrained endpoints, unmatched constraints,
# illegal macros or unconnected supplies
# CI's global placement is not timing driven. None of the checks reads timing, and on the 24-channel
# RTL the stage took 9 minutes, against 23 with its timing-driven repair passes.
CI_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb
$(CI_PLACED): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) GPL_TIMING_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: ci-flow
ci-flow: $(CI_PLACED)
	CI_ODB=$(CI_PLACED) FLOW_WORK=$(FLOW_WORK) FLOW_VIEWS=$(FLOW_VIEWS) \
		openroad -no_splash -exit -threads 8 -log $(FLOW_WORK)/ci_checks.log flow/scripts/ci_checks.tcl
	@! sed -n '/ci_checks: reading constraints/,/ci_checks: constraints read/p' $(FLOW_WORK)/ci_checks.log \
		| grep -i -B2 warning

include verification.mk
include flow/route_repair.mk
include flow/views.mk
include eco/eco.mk
