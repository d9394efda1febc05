# Repair after detailed routing, between the router's database and fill cells
# Clock leaves over the slew target are split, the event queues' registers take their clock from
# higher up the tree, SRAM inputs over an antenna ratio get a buffer, then slew, capacitance, setup
# and hold repair, and every signal net is routed anew along its guide (runs/route_repair_3.rst).
# A router that kept the old wires and routed only the changed nets stopped at 6,563 violations on
# the route_6 layout (runs/route_repair_2.rst).
ROUTE_REPAIR ?= 1

# The antenna buffers of a stage of their own, which kept the old wires and left 106 shorts in the
# rows under the bottom SRAMs (runs/antenna_buffers_1.rst). The route repair above now places them.
ANTENNA_BUFFERS ?= 0
ROUTE_REPAIR_SCRIPT = $(CURDIR)/flow/scripts/route_repair.tcl
ROUTE_REPAIR_FILES = flow/route_repair.mk flow/scripts/route_repair.tcl flow/scripts/clock_edits.tcl flow/scripts/antenna_buffers.tcl \
	flow/scripts/antenna_run.tcl

export ROUTE_REPAIR_INPUT = 5_2_route_drt.odb
export ROUTE_REPAIR_OUTPUT = 5_2_route.odb

# Extraction rules of the kit, maximum at ss and minimum at ff
export ROUTE_REPAIR_RCX_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ROUTE_REPAIR_RCX_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Margins
# Slew and capacitance keep 20% in hand for the rerouted nets. Setup repair aims 0.3 ns above zero:
# on the route_repair_4 layout the stage's estimate read -0.054 ns after repair and the extracted
# layout -0.413 ns after routing (runs/route_repair_4.rst). Hold repair stops 0.1 ns above zero at
# ff and never takes setup slack from a failing path.
export ROUTE_REPAIR_SLEW_MARGIN ?= 20
export ROUTE_REPAIR_CAP_MARGIN ?= 20
export ROUTE_REPAIR_SETUP_MARGIN ?= 0.3
export ROUTE_REPAIR_HOLD_MARGIN ?= 0.1
export ROUTE_REPAIR_TNS_PERCENT ?= 100
export ROUTE_REPAIR_ANTENNA_ROUNDS ?= 3
# The rounds' diodes aim 10% under each ratio, since the base of record ended one net at 422 against
# 400 (runs/signoff_6.rst). A net still over after them gets a diode under its violating run, the
# step that cleared the same kind of net in ECO layout 10, in up to two rounds.
export ROUTE_REPAIR_ANTENNA_MARGIN ?= 10
export ROUTE_REPAIR_RUN_DIODE_ROUNDS ?= 2
export ROUTE_REPAIR_ROUTE_ROUNDS ?= 5

# Clock leaves whose slowest sink passes this slew at ss (ns) are split in two (0 leaves them).
# The copy stands on the line from the driver to the far half's middle at the fraction given
# (placement near), or each driver at its half's middle (halves); with HALF = 1 both drivers of a
# leaf without an SRAM take the next smaller clkbuf (runs/route_repair_5.rst).
export ROUTE_REPAIR_CLOCK_SLEW ?= 0.225
export ROUTE_REPAIR_CLOCK_SPLIT_PLACEMENT ?= near
export ROUTE_REPAIR_CLOCK_SPLIT_FRACTION ?= 0.5
# The stage fails if an antenna diode on a clock net stands farther than this (um) from every other
# pin of its net after the leaf splits, and lists such diodes before it writes its database.
export ROUTE_REPAIR_CLOCK_DIODE_REACH ?= 100
# Full-size drivers on split leaves: the halved ones were the clkbuf_4 leaves over the clock-pin slew
# limit at tt in sign-off 6.
export ROUTE_REPAIR_CLOCK_SPLIT_HALF ?= 0
# Registers clocked earlier from higher up the tree (an instance pattern, empty for none); how far
# above the block's earliest register clock arrival their new leaves stay (ns, at ss); the delay
# that a new leaf takes beyond the old leaf's, as the trial measured it; the new leaves' cell and
# their most registers each (runs/route_repair_5.rst)
# The tree stage now gives the queue heads their early leaves (flow/scripts/clock_trunk.tcl), so the
# pattern is empty.
export ROUTE_REPAIR_EARLY_LAUNCH ?=
# Registers later than this (ns at ss) get an earlier clock too (0 for none). With GATES = 1 a clock
# gate above such a register joins them; with SLEW above 0 a new leaf keeps a larger cell where the
# slew at its sinks passes it (ns at ss). 3.40 with both on (runs/route_repair_6.rst) came out worse
# than 3.45 with both off (runs/route_repair_5.rst), the layout of record.
export ROUTE_REPAIR_EARLY_LATE ?= 3.45
export ROUTE_REPAIR_EARLY_GATES ?= 0
export ROUTE_REPAIR_EARLY_SLEW ?= 0
export ROUTE_REPAIR_EARLY_MARGIN ?= 0.0
export ROUTE_REPAIR_EARLY_EXTRA ?= 0.1
export ROUTE_REPAIR_EARLY_LEAF ?= sky130_fd_sc_hd__clkbuf_16
export ROUTE_REPAIR_EARLY_MAX_SINKS ?= 24
# A buffer beside each gate pin still over an antenna ratio after the rounds (1) or none (0). On
# the route_repair_5 run the router's round for one such buffer stopped at 46 violations with
# nets left unrouted, as every router run that kept the old wires has here (runs/route_repair_5.rst).
export ROUTE_REPAIR_GATE_BUFFERS ?= 0
# A buffer at each SRAM input over an antenna ratio (1) or none (0)
export ROUTE_REPAIR_ANTENNA_BUFFERS ?= 1
# Every signal net routed anew along its guide (1), or only the changed nets (0)
export ROUTE_REPAIR_REROUTE_ALL ?= 1

ROUTE_REPAIR_RUN = $(ORFS) run RUN_SCRIPT=$(ROUTE_REPAIR_SCRIPT) RUN_LOG_NAME_STEM=5_2_route_repair
ANTENNA_BUFFER_RUN = $(ORFS) ANTENNA_BUFFER_INPUT=5_2_route_drt.odb ANTENNA_BUFFER_OUTPUT=5_2_route.odb \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/antenna_buffers.tcl RUN_LOG_NAME_STEM=5_2_antenna_buffers

# From the kept 5_2_route_drt.odb again, after a change of the settings above
.PHONY: redo-route-repair
redo-route-repair:
	rm -f $(FLOW_RESULTS)/5_2_route.odb
	$(ROUTE_REPAIR_RUN)
	test -s $(FLOW_RESULTS)/5_2_route.odb
