# gacrux-swr

`swr_engine` is the SpaceWire-R reliable transport engine of a spacecraft node chip. It takes
messages from the bus bridge on a 32-bit AXI4-Stream, cuts them into numbered segments with a
CRC-16, keeps each segment in a retransmit buffer until the peer acknowledges it, and resends
what is lost. Segments from the on-chip SpaceWire router are checked, put back in order through a
reorder buffer and delivered on a second AXI4-Stream. A channel table in flops holds each
channel's send and receive windows and takes one event per cycle. Software opens channels and
reads status through an AHB-Lite slave on the fabric clock. The block is one flat sky130hd level
with eight kit SRAM macros, at 82 MHz.

![clock-tree database of swr_engine, run route_2](runs/route_2.png)

The picture is the clock-tree database of the current flow (runs/route_2.rst): SRAMs grey, the
channel table's region framed and its members blue, slot rings green, other logic yellow.

**Status: not signed off, not routed.** The RTL is frozen at commit e5b6fc3 (doc/spec.rst, RTL
freeze), and the flow now runs to the GDS. But global routing overflows by 75,187 tracks around
the channel table on met1 to met4, on the dense placement and on a spread one alike, so detailed
routing was not run (runs/route_1.rst, route_2.rst). The table's wiring needs an architecture
change. The channel-update loop misses the 82 MHz clock by 5.6 ns at the slow corner on the
spread placement (2.4 ns on the earlier dense one), and the clock tree misses its insertion-delay
and skew limits at the slow corner. The sign-off command was run in full once, on the clock-tree
database streamed to a GDS without signal wires, to find the classes of violation that do not
depend on routing (runs/signoff_1.rst). The base revision is not released, and the backoff ECO
exists only as an RTL patch with a trial synthesis (eco/). Every miss stands in signoff/pending
with its figure.

Unless a row says otherwise, the flow figures below come from the frozen RTL placed, given a
clock tree and globally routed by the flow of commit 92674b7 (runs/route_2.rst). The function
figures come from commit e5b6fc3. Flow timing figures are the flow's estimates with placement
parasitics and rest on the SRAMs' typical-only Liberty (with its 10% derate).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| engine clock setup, ss 1.60 V 100 C | WNS >= 0 | -5.589 ns after the tree and repair (flow estimate; -2.405 on the dense placement of the older RTL, cts_3) | route_2 |
| hold | >= 0 | +0.150 ns (flow estimate) | route_2 |
| engine clock insertion delay, ss | <= 3.5 ns | 4.067 ns (placement parasitics) | route_2 |
| engine clock skew, ss | <= 0.6 ns | 0.898 ns (placement parasitics) | route_2 |
| retry count to deadline slack, kept for the ECO | >= 1.0 ns | -5.044 ns (placed, ideal clock) | route_2 |
| placed cells | about 37,000 | 73,750 | signoff_1 |
| channels | 24 to 40, nearest 37,000 cells | 24 | placement_1 (78,194 cells at 32) |
| starting utilization, outline | 45%, 3:2 | 44.7%, 2955.50 x 1972.00 um die (5.828 mm2) | placement_2, floorplan check |
| global routing, met1 to met4 | no overflow | 75,187 tracks of overflow | route_2 |
| table events per cycle | 100% | 100% | function_1, +test=workload |
| transmit payload rate | 100% | 100% | function_1, +test=workload |
| receive payload rate | 100% | 100% | function_1, +test=workload |
| sweep round | <= 2 x channels (48 cycles) | 24 cycles | function_1, +test=workload |
| bench, coverage, mutants | pass | 12/12 runs, lines 96.9%, branches 92.2%, mutants 28/30 and 18/20 | function_1, CI |
| gate-level runs, equivalence | pass | pass on the synthesized and the unrouted final netlist | signoff_1 |
| RTL against final netlist (sign-off rtl) | match | 850 of 8,035 registers unpaired or differing | signoff_1 |
| crossings, structure, placement, macros, grid | pass | pass (crossings and structure after fixes to the configuration) | signoff_1 |
| scan flush, all chains | pass | pass on the unrouted final database | signoff_1 |
| cycle-exact trace of the restructured table | match | 9,508 cycles match | make trace |
| protocol models | no error | three searches clean, each under a minute | make model |
| backoff ECO patch, cells added | <= 250 | 159 (trial synthesis of the added logic alone, on the frozen RTL) | eco_patch_1 |
| static IR drop at ss, power | <= 3% per rail | not computed (no wires to extract) | signoff_1 |
| DRC, LVS, antennas, routing | clean | not routed; DRC clean on cells, grid and macros; LVS shows one open a net, devices and shorts match | signoff_1 |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/, model/ | the self-checking testbench, the reference model (the far-end peer) and the Murphi models |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | ORFS configuration and the project's hook scripts |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and the review table |
| tests/ | the project's own checks (floorplan, trace, four-state simulation, clock tree) |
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
| `make xprop` | four-state simulation in Icarus |
| `make model` | the Murphi models |

`make signoff` runs nine steps and prints one line for each: the sign-off command (`signoff run
signoff/swr_engine.toml`, with `SIGNOFF_CORES` cores, 8 by default), the four-state simulation,
the port trace, the scan flush through every chain of the final database, the insertion-delay
and skew check at both corners in both modes on the parasitics that the sign-off command
extracted, and the floorplan check (3:2 die, 45% starting utilization, macros, pins and scan
chains). Every step runs even when an earlier one fails, the logs are kept in build/signoff/own/,
and the target fails if any step failed. It takes several hours.

## Open work

The channel table is the main open item. Its wiring, 24 records of 89 bits each read by a mux for
every event source and by the sweep, overflows global routing on met1 to met4 at the centre of the
block whatever the placement density (runs/route_1.rst, route_2.rst), and its update loop misses
the clock by 2.4 to 5.6 ns depending on how tightly it is placed. Both call for a change to the
table's structure, which needs a design review first. After that come detailed routing, antenna
repair, the full sign-off on a routed GDS, the register pairing of the rtl check (runs/signoff_1.rst),
the clock tree's slow-corner limits, and the backoff ECO.

`make signoff` has not yet been run from a clean checkout in one piece. In this revision its stages
ran by make in copies of the tree: synthesis in one, placement, the clock tree and global routing
in another, and the final stages of runs/signoff_1.rst by hand.
