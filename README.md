# gacrux-swr

`swr_engine` is the SpaceWire-R reliable transport engine of a spacecraft node chip. It takes
messages from the bus bridge on a 32-bit AXI4-Stream, cuts them into numbered segments with a
CRC-16, keeps each segment in a retransmit buffer until the peer acknowledges it, and resends
what is lost. Segments from the on-chip SpaceWire router are checked, put back in order through a
reorder buffer and delivered on a second AXI4-Stream. A channel table in flops holds each
channel's send and receive windows and takes one event per cycle. Software opens channels and
reads status through an AHB-Lite slave on the fabric clock. The block is one flat sky130hd level
with eight kit SRAM macros, at 82 MHz.

![routed GDS of swr_engine, run route_4](runs/route_4.png)

The picture is the routed GDS of runs/route_4.rst, drawn by flow/scripts/gds_picture.py: met2
red, met3 green, over the cells' outlines.

**Status: routed and through the whole sign-off, not signed off.** The RTL is frozen at commit
e5b6fc3, with two changes since, each with its reason from a report: seven state registers keep
their encoding through synthesis (commit 966c161), and delivery and the ACK builder pick the next
channel through a prefix-OR grant (commit 3be4147; doc/spec.rst, RTL freeze). The layout of
runs/route_4.rst was built from commit ad18cce's flow (density 0.50, the six-stage clock tree of
runs/cts_6.rst, repair with margins after the tree, port buffers, antenna repair inside the
routing stage), and its final netlist from commit c4eccd3, which renames three internal nets
that carried a port's name; sign-off ran on commit 672bc78 (runs/signoff_3.rst). Antennas now
pass, with DRC, LVS, routing, power, IR drop, equivalence, the RTL match, gate-level runs,
crossings and structure. Three classes of the command stay open, each in signoff/pending with
its figure: setup slack (-1.729 ns at ss in the table's update), the clock tree (port skew
0.617 ns and clock slew 278.79 ps at tt; the own check reads 4.204 ns of insertion and 1.094 ns of skew at ss) and electrical
limits (115 slew and 7 capacitance pins at ss, most behind hold buffers). The base revision is
not released, and the backoff ECO exists only as an RTL patch with a trial synthesis (eco/).

Unless a row says otherwise, the figures below come from the routed layout of runs/route_4.rst
and the sign-off run of runs/signoff_3.rst. The function figures come from the same run's bench,
coverage and mutant checks.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| engine clock setup, ss 1.60 V 100 C | WNS >= 0 | -1.729 ns in func (4,220 of 17,673 endpoints); +3.514 at tt, +4.492 at ff; shift meets | signoff_3 |
| hold, every corner and mode | >= 0 | +0.067 ns (ff) | signoff_3 |
| engine clock insertion delay, ss | <= 3.5 ns | 4.204 ns (own check, extracted); 1.566 ns at ff | signoff_3 |
| engine clock skew, ss | <= 0.6 ns | 1.094 ns (own check); 0.460 ns at ff; sign-off port skew 0.617 ns against 0.5 | signoff_3 |
| clock slew at register clock pins, tt | <= 150 ps | 278.79 ps, 2,161 of 8,027 pins over (4,914 in signoff_2) | signoff_3 |
| retry count to deadline slack, kept for the ECO | >= 1.0 ns | +2.429 ns (ss, extracted, flow/scripts/retry_timing.tcl) | signoff_3 |
| placed cells | about 37,000 | 80,218, with 6,909 antenna diodes inserted (6,279 at global routing, 630 in routing); 64,144 in the synthesized netlist | signoff_3 |
| channels | 24 to 40, nearest 37,000 cells | 24 | placement_1 (78,194 cells at 32) |
| starting utilization, outline | 45%, 3:2 | 45% at the floorplan, 2955.50 x 1972.00 um die (5.828 mm2) | floorplan check |
| global routing, met1 to met4 | no overflow | 623 tracks left after ten extra passes | route_4 |
| detailed routing, DRC, LVS | clean | 0 router violations, 0 DRC, LVS matches | route_4, signoff_3 |
| antennas | none | none (232 nets after the first detailed route, 0 after three repair rounds) | route_4, signoff_3 |
| slew and capacitance limits | none over | 115 pins over slew and 7 over capacitance at ss (1,525 and 38 in signoff_2) | signoff_3 |
| power on the workload, static IR drop at ss | <= 3% per rail | 101.3 mW (73.6 mW in SRAMs), 0.06% drop | signoff_3 |
| table events per cycle | 100% | 100% | signoff_3, +test=workload |
| transmit payload rate | 100% | 100% | signoff_3, +test=workload |
| receive payload rate | 100% | 100% | signoff_3, +test=workload |
| sweep round | <= 2 x channels (48 cycles) | 24 cycles | signoff_3, +test=workload |
| bench, coverage, mutants | pass | 16/16 items, lines 96.9%, branches 92.1%, mutants 93.3% and 90.0% | signoff_3, CI |
| gate-level runs, equivalence, RTL match | pass | pass on the synthesized and the routed netlist (second run, after the net renaming) | signoff_3 |
| crossings, structure, placement, macros, grid | pass | pass | signoff_3 |
| scan flush, all chains | pass | pass on the routed database, nine chains | signoff_3 |
| cycle-exact trace of the restructured table | match | 9,508 cycles match | signoff_3 (make trace) |
| protocol models | no error | three searches clean, each under a minute | make model |
| backoff ECO patch, cells added | <= 250 | 159 (trial synthesis of the added logic alone, on the frozen RTL) | eco_patch_1 |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/, model/ | the self-checking testbench, the reference model (the far-end peer) and the Murphi models |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | ORFS configuration and the project's hook scripts |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and the review table |
| tests/ | the project's own checks (floorplan, trace, four-state simulation, clock tree, scan flush, the sign-off summary) |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), the sky130A PDK with its SRAM macros, Verilator, Icarus Verilog
13 and, for `make model`, Debian's rumur.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement, `signoff run --early` on it and the floorplan check (about 25 minutes) |
| `make place`, `make cts` | synthesis, floorplan and placement, then the clock tree with timing repair |
| `make grt`, `make route`, `make gds` | global routing with antenna repair, detailed routing with fill cells, then the final report and the GDS |
| `make cts-check` | the own insertion-delay and skew check on the clock-tree database, at each corner and mode |
| `make signoff` | everything from a clean checkout to the GDS, then the sign-off command and the own checks on the final layout (below) |
| `make trace` | the workload's port trace against the reference table RTL |
| `flow/scripts/retry_timing.tcl` | the retry count's slack to the deadline on a routed database, with `ODB`, `SPEF` and `FLOW_VIEWS` set (openroad) |
| `flow/scripts/tree_trial/run.sh PLACED_ODB PREFIX` | a trial of the engine clock tree on a placed database: insertion, skew and clock pin slew at ss with placement estimates |
| `flow/scripts/stage_timing.tcl` | slow-corner timing of a stage's database with the func constraints, with `ODB` and `FLOW_VIEWS` set (openroad) |
| `make xprop` | four-state simulation in Icarus |
| `make model` | the Murphi models |

`make signoff` runs nine steps and prints one line for each: the sign-off command (`signoff run
signoff/swr_engine.toml`, with `SIGNOFF_CORES` cores, 8 by default), the four-state simulation,
the port trace, the scan flush through every chain of the final database, the insertion-delay
and skew check at both corners in both modes on the parasitics that the sign-off command
extracted, and the floorplan check (3:2 die, 45% starting utilization, macros, pins and scan
chains). Every step runs even when an earlier one fails, the logs are kept in build/signoff/own/,
and tests/signoff/summary.sh prints one line a step and fails the target if any step failed. The
sign-off command's step passes only on the verdict SIGNOFF PASS. `SIGNOFF_ARGS=--record` renews runs/signoff.csv. From a
clean checkout on seven cores it took about three hours (runs/signoff_2.rst); antenna repair inside
the routing stage now adds about an hour (runs/route_4.rst).

## Open work

The open items are in signoff/pending, with the run that measured each:

- Setup at ss misses by 1.7 ns, now in the table's loop: from the event queues through the
  update into the registered result and the record flops (runs/signoff_3.rst). Delivery's
  channel pick no longer limits (commit 3be4147). The flow's own repair reads a worst path through
  `test_mode` into `ahb_hreadyout`, which sign-off's case analysis switches off; a false path for it in
  constraints/flow.sdc is the next change there (runs/route_4.rst).
- The engine clock tree misses its insertion delay and skew at ss, and sign-off's port skew and
  clock slew (runs/cts_6.rst, runs/signoff_3.rst). The upper stages drive 0.3 to 0.4 pF of trunk
  wire each, and the table's gated registers are spread over the whole logic area, while the plan
  counted on one buffer under each gate driving a whole record.
- Slew and capacitance: the worst pins sit behind hold buffers that drive long wires, and the
  descriptor SRAM's dout1[3] carries over its 27.56 fF. A repair round on the routed database is
  next.
- The backoff ECO (eco/) and the release.

This round's layout was not rebuilt from a clean checkout. Synthesis and the floorplan ran in
the repository's build folder, placement and the later stages in a clone whose stage stamps were
renewed by hand after config.mk took the density of its make command line, and the finish stage
ran again there for commit c4eccd3 (runs/route_4.rst, runs/signoff_3.rst). The last clean rebuild
by `make signoff` was that of runs/signoff_2.rst, at commit 8bb4e41.
