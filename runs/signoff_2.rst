Sign-off 2: the whole command and the own checks on the routed layout
=====================================================================

``make signoff`` ran in the clone of runs/route_3.rst (commit 698c6f3 with ``TABLE_REGION=0
PLACE_DENSITY=0.40 NUM_CORES=7 DETAILED_ROUTE_END_ITERATION=64 SIGNOFF_CORES=7
SIGNOFF_ARGS=--record``, the defaults of commit 8bb4e41). After the GDS it ran ``signoff run
signoff/swr_engine.toml -j 7 --record`` on 6_final.odb and 6_final.gds, in both modes and at
every corner, then the project's own checks. The command took 3,410 s; its checks run side by
side, and the DRC deck ended last, 3,396 s after the start.

A second clean clone, of commit 8bb4e41 with no make arguments, rebuilt the same flow on seven
other cores. Its routed database (5_route.odb) has the same MD5 sum as this run's
(0bdad04a0fd0a005f67ba267118e2736), so the committed defaults give this layout. Its sign-off
steps ran on commit ec7ffb9, with the pending list below; what they gave is under "Clean
checkout" at the end.

Verdict of the command
----------------------

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, crossings, coverage, gatesim, grid,
         placement, macros, mutants, drc, goals
   OPEN  antenna      0 of 1 items passed, 509 s
   OPEN  electrical   6 of 19 items passed, 688 s
   OPEN  slack        44 of 45 items passed, 692 s
   OPEN  clocks       13 of 16 items passed, 1050 s
   FAIL  rtl, routing, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, record
         each: fail pending/*: nothing fails under the pending row swr_engine:NAME: remove the row
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF FAIL swr_engine (not signed off): 15 passed; failed: rtl, routing, power, ir, lvs, corners,
         parasitics, sdc, constrained, exceptions, record; open: antenna, slack, clocks, electrical

The eleven failures are rows of signoff/pending written for the unrouted database of
runs/signoff_1.rst, whose checks now pass on their own. Routing, LVS, power, IR drop, corners,
parasitics, SDC, constraints and exceptions pass on the routed layout, and the rtl check passes
since the state-encoding attribute of commit 966c161. Under --record the record check wrote its 21
figures to runs/signoff.csv without comparing them. Commit ec7ffb9 removed those rows and kept
the four open checks with this run's figures. Four classes of violation remain.

Antenna
-------

.. code-block:: text

   fail nets: 261 nets break an antenna rule: control_header[27] on met3 at u_ack_build/_6329_/A
   (ratio 501.47, at most 400.00), reorder_rd_addr[5] on met2 at u_table/u_store/rx_rings[165]$_DFFE_PN0P_/SCD
   (ratio 1567.76, at most 400.00), reorder_rd_addr[7] on met3 at u_rx_deliver/_09529_/B
   (ratio 800.53, at most 400.00) and 258 more

The flow's own check after detailed routing (drt_antennas.log) found 261 nets and 311 pins. Repair
ran only at global routing (five rounds, 8,087 diodes, 28 violations left before the last round),
and detailed routing moved wires away from the guides that repair had judged. A repair round on
the routed database, followed by detailed routing of the changed nets, is the next step.

Setup slack
-----------

Hold passes at every corner in both modes (worst +0.074 ns at ff), and the shift mode meets
setup. Setup in func misses at ss only:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -2.9189 ns (at least 0), u_table/u_store/windows[387]$_DFF_PN0_/Q
   to u_rx_deliver/slot[0]$_DFFE_PN0P_/D; 4001 of 17647 endpoints miss, by 1811 ns in all

   setup_slack_func_tt_025C_1v80_ns   3.150
   setup_slack_func_ff_n40C_1v95_ns   4.300

The worst path no longer runs through the table's update. From the record flop it enters
delivery's channel pick in rtl/swr_rx_deliver.sv (the two priority loops that form ``chosen``)
and then the ring read ``rx_rings[chosen][undelivered[chosen][2:0]]`` into ``slot``. Synthesis
without ABC (``SYNTH_ARGS = -noabc``) kept the loops as a chain: 42 two-input NANDs in a row,
7.9 ns from the flop's output to the end of the chain (timing/func/ss_100C_1v60/setup.rpt):

.. code-block:: text

     2    9.7737    0.1374    0.9755    5.0607 v u_table/u_store/windows[387]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
     1   13.8340    0.1007    0.1305    7.2620 ^ u_rx_deliver/_07422_/Y (sky130_fd_sc_hd__nand2_4)
     ...
     1   17.8435    0.1048    0.1689   12.7024 v u_rx_deliver/_07940_/Y (sky130_fd_sc_hd__nand2_4)
     5   57.6977    0.1770    0.2129   12.9153 ^ u_rx_deliver/_07941_/Y (sky130_fd_sc_hd__nand2_8)
     ...
                                      -2.9189   slack (VIOLATED)

The pick as a tree (a parallel prefix over the 24 request bits) is an RTL change that this report
gives the reason for; it was not made in this revision.

The retry count's path to the deadline, which the backoff ECO lengthens, was measured on the same
database with the ss extraction of this run (flow/scripts/retry_timing.tcl):

.. code-block:: text

   worst slack max -2.919
   retry to deadline: slack 2.295 ns, u_table/u_store/windows[772]$_DFF_PN0_/Q to u_table/u_store/windows[1833]$_DFF_PN0_/D

The ECO needs 1.0 ns there, so that row left the pending list.

Clocks
------

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/eng_clk: 0.68271 ns (at most 0.5), u_reorder_bank[1].u_sram/rd_data[30]$_DFF_P_/CLK
   at 4.262, mean 3.58; 6 of 252 port registers over
   fail slew/func/tt_025C_1v80: 582.78 ps (at most 150), u_reorder_bank[1].u_sram/rd_data[7]$_DFF_P_/CLK; 4914 of 8018 pins over
   fail slew/shift/tt_025C_1v80: 582.78 ps (at most 150), u_reorder_bank[1].u_sram/rd_data[7]$_DFF_P_/CLK; 4914 of 8018 pins over

   clock_latency_ns 3.580   clock_skew_ns 1.534   port_skew_ns 0.683   clock_slew_ps 582.782

The own clock check (tests/clock/check_clock_tree.tcl, on the command's SPEF for each corner):

.. code-block:: text

   FAIL eng_clk slow func: insertion delay 4.742 ns at u_reorder_bank[1].u_sram/rd_data[7]$_DFF_P_/CLK, limit 3.50
   FAIL eng_clk slow func: skew 1.610 ns, from u_rx_desc/rd_data[2]$_DFF_P_/CLK at 3.132, limit 0.60
   FAIL eng_clk slow shift: insertion delay 4.742 ns (same sink), skew 1.610 ns
   PASS eng_clk fast func: insertion delay 1.701 ns at u_reorder_bank[1].u_sram/rd_data[7]$_DFF_P_/CLK, limit 3.50
   PASS eng_clk fast func: skew 0.596 ns, from u_rx_desc/rd_data[2]$_DFF_P_/CLK at 1.104, limit 0.60
   PASS eng_clk fast shift: the same figures
   PASS eng_clk slow func: 0 of 773 clock-tree nets without SPEF parasitics

Every slow-corner miss, the command's port skew and slew and the own insertion delay and skew,
has its worst sink behind the reorder bank's read-data capture gate, whose output net carries
0.188 pF to two leaf buffers 400 um either side of it (runs/route_3.rst).

Electrical
----------

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1525 pins over; worst ANTENNA_7522/DIODE 2.411 ns (at most 1), ANTENNA_7524/DIODE 2.411 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 38 pins over; worst u_table/u_store/_25859_/Y 200.3 fF (at most 115.4), u_table/u_store/_25844_/Y 191.2 fF (at most 115.4)
   fail slew/func/tt_025C_1v80: 156 pins over
   fail capacitance/func/tt_025C_1v80: 20 pins over; worst u_rtx_bank[2].u_sram/u_macro/dout1[17] 37.61 fF (at most 27.56)
   fail slew/func/ff_n40C_1v95: 35 pins over
   fail capacitance/func/ff_n40C_1v95: 5 pins over; worst u_rtx_bank[2].u_sram/u_macro/dout1[17] 33.35 fF (at most 27.56)
   (the same in shift)
   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7], scan_out[0], scan_out[3], scan_out[4] and 2 more

No timing repair ran after the tree (SKIP_INCREMENTAL_REPAIR in flow/route.mk), so the diodes that
antenna repair added at global routing, and the routed detours, were never repaired for slew and
capacitance. The scan ports that lost their buffers were not traced.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells / placed cells
     - 65,158 / 82,748 (8,087 antenna diodes among the placed)
   * - cell area, utilisation
     - 667,609 um2, 49.2% of the core with the SRAMs
   * - die, core
     - 2,955.50 x 1,972.00 um (5.828 mm2), core 2,935.26 x 1,950.24 um
   * - wire, vias, router violations
     - 6.009 m (met1 2.248, met2 1.728, met3 1.624, met4 0.409), 637,990 vias, 0
   * - power on the workload
     - 101.3 mW, of which SRAMs 73.6 mW, clock 9.8 mW, leakage 0.54 mW
   * - static IR drop
     - 0.962 mV, 0.06%
   * - DRC, LVS
     - 0 violations; LVS matches
   * - setup / hold slack
     - -2.919 ns (func, ss) / +0.074 ns (ff)
   * - coverage, mutants
     - lines 96.9%, branches 92.2%; 93.3% of all mutants, 90.0% of control mutants

Own checks
----------

.. code-block:: text

   FAIL command           exit 1      3410 s  SIGNOFF FAIL swr_engine (not signed off): 15 passed; ...
   PASS xprop             exit 0         1 s  XPROP PASS
   PASS trace             exit 0       106 s  trace: 9508 cycles match the reference table RTL (dbdf99bb4ccabc68a13621e9032e07d8eab7b7bc)
   PASS scan              exit 0       108 s  SCAN PASS
   FAIL clock-slow-func   exit 1        63 s  FAIL eng_clk slow func: insertion delay 4.742 ns ..., limit 3.50
   FAIL clock-slow-shift  exit 1        67 s  FAIL eng_clk slow shift: insertion delay 4.742 ns ..., limit 3.50
   PASS clock-fast-func   exit 0        67 s  PASS eng_clk fast func: skew 0.596 ns ..., limit 0.60
   PASS clock-fast-shift  exit 0        66 s  PASS eng_clk fast shift: skew 0.596 ns ..., limit 0.60
   PASS floorplan         exit 0        24 s  61 passed, 0 failed
   signoff: 3 of 9 steps failed, logs in build/signoff/own

The scan flush shifted a pattern through all nine chains of the final database (eight of 991 or
992 registers on eng_clk, one of 86 on fab_clk), with no mismatch. The mutant survivors are the
four of runs/function_1.rst (29, 30, 95, 98).

Clean checkout
--------------

The second clean clone (commit 8bb4e41, checked out at ec7ffb9 for its sign-off steps, with no
make arguments) ran ``make signoff SIGNOFF_CORES=7`` from 21:33 to 00:40, 3 h 7 min on seven
cores, with the renewed pending list. Its routed database equals this run's (above), and the
command's verdict was:

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, crossings, coverage, grid, gatesim, power,
         macros, placement, parasitics, corners, routing, ir, exceptions, constrained, sdc,
         mutants, rtl, lvs, drc, goals
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN swr_engine (not signed off): 26 passed; open: antenna, slack, clocks, electrical;
         not applicable: frozen, rebuilt, levels, faults

Every figure lies within 2% of runs/signoff.csv, and the four open checks are the four pending
rows. The own checks gave the same lines as above, clock-slow-func and clock-slow-shift failing at
4.742 ns.

The sign-off command exits 0 on SIGNOFF OPEN, and the make target's summary then printed the
command step as PASS, although the block is not signed off. tests/signoff/summary.sh now prints
the summary and passes that step only on the verdict SIGNOFF PASS. Run on the clean clone's logs,
it fails as it should:

.. code-block:: text

   FAIL command           exit 0      3686 s  SIGNOFF OPEN swr_engine (not signed off): 26 passed; open: antenna, slack, clocks, electrical; ...
   PASS xprop             exit 0         1 s  XPROP PASS
   PASS trace             exit 0        91 s  trace: 9508 cycles match the reference table RTL (dbdf99bb4ccabc68a13621e9032e07d8eab7b7bc)
   PASS scan              exit 0       116 s  SCAN PASS
   FAIL clock-slow-func   exit 1        76 s  FAIL eng_clk slow func: insertion delay 4.742 ns at u_reorder_bank[1].u_sram/rd_data[7]$_DFF_P_/CLK, limit 3.50
   FAIL clock-slow-shift  exit 1        74 s  FAIL eng_clk slow shift: insertion delay 4.742 ns at u_reorder_bank[1].u_sram/rd_data[7]$_DFF_P_/CLK, limit 3.50
   PASS clock-fast-func   exit 0        67 s  PASS eng_clk fast func: skew 0.596 ns, from u_rx_desc/rd_data[2]$_DFF_P_/CLK at 1.104, limit 0.60
   PASS clock-fast-shift  exit 0        68 s  PASS eng_clk fast shift: skew 0.596 ns, from u_rx_desc/rd_data[2]$_DFF_P_/CLK at 1.104, limit 0.60
   PASS floorplan         exit 0        21 s  61 passed, 0 failed
   signoff: 3 of 9 steps failed, logs in .../build/signoff/own

On hand-made logs with every step at exit 0 and SIGNOFF PASS it passes, and with one status file
missing it counts that step as failed.

