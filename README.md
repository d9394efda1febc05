# gacrux-swr

`swr_engine` is the SpaceWire-R reliable transport engine of a spacecraft node chip. It takes
messages from the bus bridge on a 32-bit AXI4-Stream, cuts them into numbered segments with a
CRC-16, keeps each segment in a retransmit buffer until the peer acknowledges it, and resends
what is lost. Segments from the on-chip SpaceWire router are checked, put back in order through a
reorder buffer and delivered on a second AXI4-Stream. A channel table in flops holds each
channel's send and receive windows and takes one event per cycle. Software opens channels and
reads status through an AHB-Lite slave on the fabric clock. The block is one flat sky130hd level
with eight kit SRAM macros, at 82 MHz.

![routed GDS of swr_engine, run route_3](runs/route_3.png)

The picture is the routed GDS of runs/route_3.rst, drawn by flow/scripts/gds_picture.py: met2
red, met3 green, over the cells' outlines.

**Status: routed and through the whole sign-off once, not signed off.** The RTL is frozen at
commit e5b6fc3, with one change since that keeps seven state registers' encoding through synthesis
(commit 966c161, doc/spec.rst, RTL freeze). `make signoff` ran from a clean clone to the GDS and
through the sign-off command and the own checks (runs/route_3.rst, runs/signoff_2.rst). The block
routes clean on met1 to met4 now that the channel table is no longer held in a placement region,
and DRC, LVS, routing, power, IR drop, equivalence, the RTL match, gate-level runs, crossings and
structure pass. Four classes of the command stay open, each in signoff/pending with its figure:
setup slack (-2.919 ns at ss in delivery's channel pick), the clock tree (port skew and clock
slew behind one SRAM capture gate; the own check reads 4.742 ns of insertion and 1.610 ns of skew
at ss), antennas (261 nets, no repair after detailed routing yet) and electrical limits (slew and
capacitance, no repair after the tree). The base revision is not released, and the backoff ECO
exists only as an RTL patch with a trial synthesis (eco/).

Unless a row says otherwise, the figures below come from the routed layout of runs/route_3.rst
and the sign-off run of runs/signoff_2.rst, built from commit 8bb4e41's flow settings (the same
routed database from either clone). The function figures come from the same run's bench,
coverage and mutant checks.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| engine clock setup, ss 1.60 V 100 C | WNS >= 0 | -2.919 ns in func (4,001 of 17,647 endpoints); +3.150 at tt, +4.300 at ff; shift meets | signoff_2 |
| hold, every corner and mode | >= 0 | +0.074 ns (ff) | signoff_2 |
| engine clock insertion delay, ss | <= 3.5 ns | 4.742 ns (own check, extracted); 1.701 ns at ff | signoff_2 |
| engine clock skew, ss | <= 0.6 ns | 1.610 ns (own check); 0.596 ns at ff; sign-off port skew 0.683 ns against 0.5 | signoff_2 |
| retry count to deadline slack, kept for the ECO | >= 1.0 ns | +2.295 ns (ss, extracted) | signoff_2 |
| placed cells | about 37,000 | 82,748, with 8,087 antenna diodes | signoff_2 |
| channels | 24 to 40, nearest 37,000 cells | 24 | placement_1 (78,194 cells at 32) |
| starting utilization, outline | 45%, 3:2 | 45% at the floorplan, 2955.50 x 1972.00 um die (5.828 mm2) | route_3, floorplan check |
| global routing, met1 to met4 | no overflow | 562 tracks left after ten extra passes (75,187 with the table region) | route_3 |
| detailed routing, DRC, LVS | clean | 0 router violations, 0 DRC, LVS matches | route_3, signoff_2 |
| antennas | none | 261 nets over the ratio | signoff_2 |
| slew and capacitance limits | none over | 1,525 pins over slew and 38 over capacitance at ss | signoff_2 |
| power on the workload, static IR drop at ss | <= 3% per rail | 101.3 mW (73.6 mW in SRAMs), 0.06% drop | signoff_2 |
| table events per cycle | 100% | 100% | signoff_2, +test=workload |
| transmit payload rate | 100% | 100% | signoff_2, +test=workload |
| receive payload rate | 100% | 100% | signoff_2, +test=workload |
| sweep round | <= 2 x channels (48 cycles) | 24 cycles | signoff_2, +test=workload |
| bench, coverage, mutants | pass | 16/16 items, lines 96.9%, branches 92.2%, mutants 93.3% and 90.0% | signoff_2, CI |
| gate-level runs, equivalence, RTL match | pass | pass on the synthesized and the routed netlist | signoff_2 |
| crossings, structure, placement, macros, grid | pass | pass | signoff_2 |
| scan flush, all chains | pass | pass on the routed database, nine chains | signoff_2 |
| cycle-exact trace of the restructured table | match | 9,508 cycles match | signoff_2 (make trace) |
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
clean checkout on seven cores it takes about three hours (runs/signoff_2.rst).

## Open work

The open items are in signoff/pending, with the run that measured each:

- Setup at ss misses by 2.9 ns. The worst paths run from the record flops into delivery's channel
  pick, whose two priority loops synthesize to a chain of 42 NAND gates without ABC
  (runs/signoff_2.rst). A tree-shaped pick is the next RTL change; no timing repair runs after
  the tree yet.
- The engine clock tree misses its insertion delay and skew at ss, and sign-off's port skew and
  clock slew, behind the SRAM capture gates whose leaf buffers stand far from the gate
  (runs/route_3.rst).
- Antenna repair after detailed routing: the flow's own repair in the routing stage took 261 nets
  to 33 in one round and to 6 in two in a trial (runs/antenna_eco_1.rst), not yet through sign-off. Slew and
  capacitance repair on the routed database.
- The backoff ECO (eco/) and the release.

The table's architecture stays as it is: the overflow that called for a change came from the
placement region (runs/route_3.rst).

`make signoff` ran in one piece in two clean clones: one of commit 698c6f3 with the settings that
commit 8bb4e41 made the defaults, and one of 8bb4e41 with no arguments (checked out at ec7ffb9, the
renewed pending list, before its sign-off steps). Both gave the same routed database. The second
ended with SIGNOFF OPEN, 26 checks passed and the four pending classes open, with every figure
within 2% of runs/signoff.csv (runs/signoff_2.rst).
