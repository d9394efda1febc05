# gacrux-swr

`swr_engine` is the SpaceWire-R reliable transport engine of a spacecraft node chip. It takes
messages from the bus bridge on a 32-bit AXI4-Stream, cuts them into numbered segments with a
CRC-16, keeps each segment in a retransmit buffer until the peer acknowledges it, and resends
what is lost. Segments from the on-chip SpaceWire router are checked, put back in order through a
reorder buffer and delivered on a second AXI4-Stream. A channel table in flops holds each
channel's send and receive windows and takes one event per cycle. Software opens channels and
reads status through an AHB-Lite slave on the fabric clock. The block is one flat sky130hd level
with eight kit SRAM macros, at 82 MHz.

![routed GDS of swr_engine, run route_repair_5](runs/route_repair_5.png)

The picture is the routed GDS of runs/route_repair_5.rst, drawn by flow/scripts/gds_picture.py:
met2 red, met3 green, over the cells' outlines. The eight SRAMs sit in rows along the top and bottom
edges, and the logic between them.

**Status: base revision routed and through the whole sign-off, not signed off. ECO revision routed
on an earlier base, not signed off; neither revision is released.** The latest layout
(runs/route_repair_5.rst) starts from the router's database of runs/route_6.rst, which `make
signoff` built from an empty build folder and a second build repeated byte for byte. The repair
stage after routing (flow/route_repair.mk) splits the clock leaves over the slew target, clocks the
event queues and the latest registers from higher up the tree, buffers the SRAM inputs over an
antenna ratio and one constant net over the slew limit, repairs setup with a 0.3 ns margin and
routes every signal net anew. It ran at commit ca8233b and, after a stop in its last step, was
resumed from its checkpoint at e9ef29d; fill, finish and sign-off followed by make. Two later
changes made a worse layout (runs/route_repair_6.rst) and are off by default since commit aaea71b,
so the stage's defaults are again those of this run; no clean build has been made at that
commit. Sign-off 6
(runs/signoff_6.rst) passes DRC, LVS, routing, power, IR drop, slew and capacitance, equivalence,
the RTL match, gate-level runs, crossings, structure, coverage and mutants, and the own scan flush,
trace, four-state and floorplan checks. Open: setup at ss (-0.230 ns, from -0.923 on route_6), one
antenna net, and the clock-pin slew at tt (277 ps on early leaves that the stage made smaller);
the own clock check at ss misses by 6 ps of insertion and 0.04 ns of skew. The backoff ECO now
routes and completes its antenna rounds on the route_repair_4 base; its first sign-off run there
(runs/eco_signoff_1.rst) passes the frozen and cell-count checks (234 added against 250) and fails
on the new TIMEOUT path (-2.6 ns), on nets whose cell names the script left unescaped, and on one
antenna net. On the route_repair_5 base, with the names escaped, a partial sign-off passes frozen,
parasitics and power and still misses the new path by 2.05 ns (runs/eco_layout_6.rst).

The figures below come from runs/route_repair_5.rst and runs/signoff_6.rst unless a row says
otherwise.

## Targets and results

### Base revision

| target | limit | measured | run |
|---|---|---|---|
| engine clock setup, ss 1.60 V 100 C | WNS >= 0 | -0.230 ns in func (182 of 18,433 endpoints, -11.9 ns in all); tt, ff and shift meet | signoff_6 |
| hold, every corner and mode | >= 0 | +0.113 ns | signoff_6 |
| engine clock insertion delay, ss | <= 3.5 ns | 3.506 ns (own check, extracted); 1.30 ns at ff | signoff_6 |
| engine clock skew, ss | <= 0.6 ns | 0.640 ns (own check); 0.247 ns at ff; sign-off's port skew passes (0.256 ns) | signoff_6 |
| clock slew at register clock pins, tt | <= 150 ps | 277.25 ps, 86 of 8,027 pins over | signoff_6 |
| retry count to deadline slack, kept for the ECO | >= 1.0 ns | +2.974 ns (ss, sign-off's extraction, flow/scripts/retry_timing.tcl) | signoff_6 |
| planned size | about 37,000 cells (an estimate) | corrected plan about 64,000 after synthesis and 80,000 placed (doc/spec.rst, Size); measured 64,144 and 82,413 placed besides fill and taps | signoff_6 |
| channels | 24 to 40, nearest the planned size | 24 | placement_1 (78,194 cells at 32) |
| starting utilization, outline | 45%, 3:2 | 45% at the floorplan, 2955.50 x 1972.00 um die (5.828 mm2) | floorplan check |
| global routing, met1 to met4 | no overflow | none, 6.81 m of wire | route_6 |
| detailed routing, DRC, LVS | clean | 0 router violations, 0 DRC, LVS matches | route_repair_5, signoff_6 |
| antennas | none | 1 net on met2 into a clock gate (ratio 422.33 against 400) | signoff_6 |
| slew and capacitance limits | none over | none over | signoff_6 |
| power on the workload, static IR drop at ss | <= 3% per rail | 109.2 mW, 0.06% drop | signoff_6 |
| table events per cycle, transmit and receive payload rate | 100% | 100%, 100%, 100% | signoff_4, +test=workload |
| sweep round | <= 2 x channels (48 cycles) | 24 cycles | signoff_4, +test=workload |
| bench, coverage, mutants | pass | 16/16 items, lines 96.9%, branches 92.1%, mutants 93.3% and 90.0% | signoff_6 |
| gate-level runs, equivalence, RTL match | pass | pass | signoff_6 |
| crossings, structure, placement, macros, grid | pass | pass | signoff_6 |
| scan flush, all chains | pass | pass on the routed database, nine chains | signoff_6 |
| cycle-exact trace of the restructured table | match | 9,508 cycles match commit dbdf99b | signoff_6, trace_1 |
| protocol models | no error | three searches clean, each under a minute | make model |

### ECO revision (backoff)

| target | limit | measured | run |
|---|---|---|---|
| BACKOFF intervals | T, 2T, 4T, 4T, capped at 4095 | 40, 80, 160, 160 ticks; capped at 4095 | eco_rtl_1 |
| BACKOFF clear | the base's port trace | identical on five runs (workload 9,508 cycles) | trace_1 |
| bench, coverage, mutants | as the base | 12/12 and both backoff runs, lines 97.2%, branches 92.6%, mutants 28 of 30 and 18 of 20 | eco_rtl_1 |
| new registers | one | one (BACKOFF) | eco_rtl_1 |
| cells added plus moved | <= 250 | 234 added, 0 moved, as sign-off counts them (the antenna rounds' 130 diodes are not counted), on the route_repair_4 base | eco_signoff_1 |
| new path from TIMEOUT into the deadline | >= 0 | -2.609 ns at ss in sign-off on the route_repair_4 base, with 69 nets' parasitics partial; -1.295 ns in the script's own repair on the route_repair_5 base (placement estimate); eco_layout_2 had read +0.751 ns at global route | eco_signoff_1 |
| routed layout and sign-off | SIGNOFF PASS | SIGNOFF FAIL on the route_repair_4 base (frozen, goals, DRC, LVS, routing, equivalence pass); on the route_repair_5 base a partial run passes frozen, parasitics and power and fails the new path (-2.051 ns), slew (185 pins) and one antenna net | eco_signoff_1, eco_layout_6 |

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
| eco/ | the backoff ECO: its RTL patch, the layout script and its notes |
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
| `make redo-route-repair` | the repair stage after routing again from the kept router database 5_2_route_drt.odb (flow/route_repair.mk) |
| `make cts-check` | the own insertion-delay and skew check on the clock-tree database, at each corner and mode |
| `make sram-loads` | the load on each of the 256 SRAM read outputs after the tree stage, against the macro's limit |
| `make signoff` | both revisions from a clean checkout: the base to GDS, the layout ECO on it, then the sign-off command and the own checks on each (below) |
| `make signoff-base`, `make signoff-eco` | the same for one revision |
| `make views REVISION=base`, `make views REVISION=eco` | the hand-off views of one revision under build/views: GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC of func and shift, with a manifest of sizes and checksums |
| `make eco-verify` | the ECO revision's bench, coverage, mutants, BACKOFF-clear traces and the backoff runs on the base (eco/README.rst) |
| `make layout-eco`, `make layout-eco-grt` | the layout ECO on the base's final database, to GDS or to global routing |
| `make trace` | the workload's port trace against the reference table RTL |
| `flow/scripts/retry_timing.tcl` | the retry count's slack to the deadline on a routed database, with `ODB`, `SPEF` and `FLOW_VIEWS` set (openroad) |
| `flow/scripts/tree_trial/run.sh PLACED_ODB PREFIX` | a trial of the engine clock tree on a placed database: insertion, skew and clock pin slew at ss with placement estimates |
| `flow/scripts/tree_trial/stages.tcl` | stage delays of the engine clock tree at ss, with `TREE_OUT` and, on a routed database, `TREE_SPEF` set (openroad) |
| `flow/scripts/stage_timing.tcl` | slow-corner timing of a stage's database with the func constraints, with `ODB` and `FLOW_VIEWS` set (openroad) |
| `make xprop` | four-state simulation in Icarus |
| `make model` | the Murphi models |

`make signoff` runs nine steps for each revision and prints one line for each: the sign-off
command (`signoff run signoff/swr_engine.toml`, and `signoff/swr_engine_eco.toml` for the ECO,
with `SIGNOFF_CORES` cores, 8 by default), the four-state simulation, the port trace (for the ECO,
its BACKOFF-clear traces against the base), the scan flush through every chain of the final
database, the insertion-delay and skew check at both corners in both modes on the parasitics that
the sign-off command extracted, and the floorplan check (3:2 die, 45% starting utilization,
macros, pins and scan chains). Run it with `-k`, so that every step runs even when another fails.
The logs are kept in build/signoff/own/, and tests/signoff/summary.sh prints one line a step and
fails the target if any step failed. A command step passes only on the verdict SIGNOFF PASS.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv. Every ORFS call runs with -j1, since its
multi-step targets race under a parallel make. From a clean checkout on seven cores the base took
about two and a half hours to GDS and 34 minutes of sign-off (runs/route_6.rst).

## Open work

The open items are in signoff/pending, with the run that measured each:

- Setup at ss misses by 0.230 ns in the table's loop, from an event queue into a channel record
  (182 endpoints). Three approaches are on record: the closure changes of runs/route_6.rst
  (-0.923 ns), repair after routing with every net routed anew (runs/route_repair_3.rst and
  route_repair_4.rst, -0.465 and -0.413 ns) and the clock edits chosen by a trial, with a setup
  margin (runs/route_repair_5.rst, -0.230 ns). What is left is mostly wire: 6.93 ns of the worst
  path's 11.49 ns sit in 13 buffers of the loop's long nets (runs/signoff_6.rst).
- The clock-pin slew at tt (277 ps on early leaves made clkbuf_4) and the own clock check at ss
  (3.506 ns of insertion, 0.640 ns of skew). A third run that moved clock gates above late
  registers and guarded the smaller cells by the stage's slew estimate read 3.511 ns, 0.634 ns and
  177 pins over the slew at tt (runs/route_repair_6.rst): the gate's floor is read at its own clock
  pin rather than its registers, and the estimate reads the new leaves' slew far too low.
- One antenna net on met2 into a clock gate; a buffer at its pin stopped its routing round
  (runs/route_repair_5.rst).
- The layout ECO's new TIMEOUT path misses by 1.3 to 2.6 ns: the backoff logic takes 9.66 ns
  between u_regs/timeout and the deadline select, with weak cells on long nets
  (runs/eco_signoff_1.rst). Its logic needs a shallower form, or a timing report that shows why a
  further register cannot be avoided. Then the ECO on the closing base, its sign-off, the hand-off
  views of the ECO revision and the release.

The views of the base revision were built from the route_repair_5 layout (runs/views_3.rst), which
sign-off has not passed; the ECO revision has no views yet.
