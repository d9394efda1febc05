# Verification targets outside the ORFS flow

.PHONY: model trace xprop bench-signoff

include model/model.mk

# Cycle-exact port trace of the workload against the reference table RTL
trace:
	tests/trace/run_trace.sh

# Four-state simulation: no control output unknown after reset
xprop:
	tests/xprop/run.sh

# The sign-off command's function checks on the RTL, as CI runs them
bench-signoff:
	signoff run signoff/swr_engine.toml --only lock,design,bench --out build/signoff_bench

# Full sign-off: the flow to GDS, the sign-off command and our own checks on the final layout.
# Each step keeps its log and exit status under build/signoff/own and always succeeds, so that
# make runs every step. The signoff target then prints one line a step and fails if any failed.
SIGNOFF_OUT = build/signoff/swr_engine
SIGNOFF_OWN = build/signoff/own
SIGNOFF_CORES ?= 8
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
# The sign-off command names each SPEF after its corner, here the kit's default corners
SIGNOFF_CORNER_slow = ss_100C_1v60
SIGNOFF_CORNER_typical = tt_025C_1v80
SIGNOFF_CORNER_fast = ff_n40C_1v95
CLOCK_STEPS = clock-slow-func clock-slow-shift clock-typical-func clock-fast-func clock-fast-shift
SRAM_SLEW_STEPS = sram-slew-func sram-slew-shift
SIGNOFF_STEPS = command xprop trace scan $(CLOCK_STEPS) $(SRAM_SLEW_STEPS) floorplan
# The backoff ECO revision's steps, with their rules in eco/eco.mk
ECO_CLOCK_STEPS = eco-clock-slow-func eco-clock-slow-shift eco-clock-typical-func eco-clock-fast-func eco-clock-fast-shift
ECO_SRAM_SLEW_STEPS = eco-sram-slew-func eco-sram-slew-shift
ECO_SIGNOFF_STEPS = eco-command eco-xprop eco-trace eco-scan $(ECO_CLOCK_STEPS) $(ECO_SRAM_SLEW_STEPS) eco-floorplan eco-cells

# make signoff builds and judges both revisions; signoff-base and signoff-eco judge one each
.PHONY: signoff signoff-base signoff-eco $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff: $(addprefix signoff-,$(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS))
	@tests/signoff/summary.sh $(SIGNOFF_OWN) $(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS)
signoff-base: $(addprefix signoff-,$(SIGNOFF_STEPS))
	@tests/signoff/summary.sh $(SIGNOFF_OWN) $(SIGNOFF_STEPS)
signoff-eco: $(addprefix signoff-,$(ECO_SIGNOFF_STEPS))
	@tests/signoff/summary.sh $(SIGNOFF_OWN) $(ECO_SIGNOFF_STEPS)

# Step commands
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
signoff-command: STEP = signoff run signoff/swr_engine.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
signoff-xprop: STEP = tests/xprop/run.sh
signoff-trace: STEP = tests/trace/run_trace.sh
signoff-scan: STEP = OUT_DIR=$(SIGNOFF_OWN)/scan tests/scan/run_flush.sh $(FINAL_ODB)
signoff-floorplan: STEP = ODB=$(FINAL_ODB) openroad -no_splash -exit -threads 1 tests/floorplan/check_floorplan.tcl

# The clock check reads the parasitics that the sign-off command extracted for its corner
$(addprefix signoff-,$(CLOCK_STEPS)): signoff-command
$(addprefix signoff-,$(CLOCK_STEPS)): CORNER = $(word 3,$(subst -, ,$@))
$(addprefix signoff-,$(CLOCK_STEPS)): STEP = ODB=$(FINAL_ODB) CORNER=$(CORNER) MODE=$(word 4,$(subst -, ,$@)) \
	SPEF=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(CORNER)).spef FLOW_VIEWS=$(FLOW_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_splash -exit -threads 4 tests/clock/check_clock_tree.tcl

# SRAM address and mask slew at ss, on the same parasitics
$(addprefix signoff-,$(SRAM_SLEW_STEPS)): signoff-command
$(addprefix signoff-,$(SRAM_SLEW_STEPS)): STEP = ODB=$(FINAL_ODB) MODE=$(word 4,$(subst -, ,$@)) \
	SPEF=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_slow).spef FLOW_VIEWS=$(FLOW_VIEWS) \
	openroad -no_splash -exit -threads 4 tests/sram_slew/check_sram_slew.tcl

$(addprefix signoff-,$(SIGNOFF_STEPS)): gds
	@mkdir -p $(SIGNOFF_OWN)
	@rm -f $(SIGNOFF_OWN)/$(@:signoff-%=%).status
	@echo "signoff: $(@:signoff-%=%) started, log in $(SIGNOFF_OWN)/$(@:signoff-%=%).log"
	@start=$$(date +%s); ( $(STEP) ) > $(SIGNOFF_OWN)/$(@:signoff-%=%).log 2>&1; \
		echo "$$? $$(( $$(date +%s) - start ))" > $(SIGNOFF_OWN)/$(@:signoff-%=%).status

# Backoff ECO revision: the RTL with eco/backoff.patch applied to a copy under build/eco_rtl
ECO_BUILD = build/eco_rtl
ECO_CONFIG = eco/swr_engine_eco.toml
ECO_CORES ?= 3

.PHONY: eco-rtl eco-bench eco-function eco-trace eco-base-backoff eco-synth eco-verify

# The copy is made afresh every time, so that no edit of an earlier copy survives into a run.
eco-rtl:
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/design.json
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -s -p1 -d $(ECO_BUILD) < eco/backoff.patch
	python3 tests/eco/write_design.py design.json $(ECO_BUILD)/rtl > $(ECO_BUILD)/design.json

# The twelve runs on the ECO revision, where basic and reset_fab go on into the backoff and
# backoff_cap cases, then the three backoff runs alone
eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) -j $(ECO_CORES) --only design,bench --out $(ECO_BUILD)/signoff_bench
	tests/eco/run_backoff.sh eco

# The same with coverage and mutants, as the base revision runs them
eco-function: eco-rtl
	signoff run $(ECO_CONFIG) -j $(ECO_CORES) --only design,bench,coverage,mutants --out $(ECO_BUILD)/signoff_function

# Port traces with BACKOFF clear against the base RTL, cycle for cycle. The workload does not reach
# the timer select, so runs that resend and repeat SYNC are compared as well.
ECO_TRACE_TESTS ?= workload retry sync late_ack loss
eco-trace: eco-rtl
	tests/eco/run_trace.sh $(ECO_TRACE_TESTS)

# The backoff runs on the base RTL must fail
eco-base-backoff:
	tests/eco/run_backoff.sh base

# Flow synthesis of the ECO revision for its cell and flop counts
eco-synth: eco-rtl $(FLOW_VIEW_FILES)
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(ECO_BUILD)/flow FLOW_HOME=$(FLOW_HOME) \
		SWR_VERILOG_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')" \
		clean_synth synth

eco-verify: eco-bench eco-function eco-trace eco-base-backoff
