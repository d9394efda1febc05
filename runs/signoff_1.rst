Sign-off 1: the whole command on the unrouted database
======================================================

Global routing does not converge (runs/route_2.rst), so no routed database exists. To learn which
classes of violation do not depend on routing, the clock-tree database of route_2 was taken through
the flow's last stages without signal routing and the sign-off command was run on it in full:
``signoff run signoff/swr_engine.toml -j 7`` (signoff 1.6d), from a copy of the tree at commit
92674b7 with a copy of the lock beside it. That database was made by hand, not by make: 4_cts.odb
copied as 5_2_route.odb, then the stock ``do-5_3_fillcell``, ``do-finish`` (whose extraction step
stops on the unrouted nets after 6_final.odb, .def and .v are written) and ``do-gds``. So the
results below describe placed cells, the grid, the macros and the netlists, never wires, and none
of them is a sign-off of the block.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - check
     - verdict
     - what it found
   * - lock, design, size, bench, coverage, mutants
     - pass
     - as in CI; coverage 96.9% of lines and 92.2% of branches
   * - gatesim
     - pass
     - every run on the synthesized and on the final netlist, from three random starts and all ones
   * - equiv
     - pass
     - synthesized against final netlist, with scan_en and test_mode at 0
   * - placement, macros, grid
     - pass
     - placement, taps, macro legality and supply pins, check_power_grid on both nets
   * - structure
     - fixed
     - 8 unread inputs (ahb_hburst, ahb_hprot, ahb_htrans[0]); now listed under [[allow]] with a
       reason, and the check passes alone
   * - crossings
     - fixed
     - 1,450 crossings unlisted, because synthesis names the held write flag and data after the
       slave's reg_write and reg_wdata outputs; the qualified entry now names them, and the check
       passes alone
   * - rtl
     - fail
     - 850 of 8,035 registers' next states differ from the RTL, 1 reset differs, 27 macro inputs
       differ
   * - lvs
     - fail
     - 74,129 opens, one for each unrouted net; devices, shorts and ports pass
   * - routing
     - fail
     - 74,129 of 74,153 signal nets open
   * - antenna
     - error
     - the layout has no routed net
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, power, ir
     - error
     - extraction found no routed net, so no timing, power or drop figure
   * - drc
     - pass
     - no marker in 2,166 s on cells, grid and macros (the SRAMs as black boxes, density not
       checked); signal wires were not there to check
   * - goals
     - pass
     - the four throughput goals from the workload run

.. code-block:: text

   fail registers: 850 of 8035 registers' next states differ from the RTL: u_ack_build.control_valid,
   u_sweep.credits[0], u_sweep.credits[1], u_sweep.credits[2], u_tx_sched.bundle_count[0] and 845 more
   fail resets: 1 of 7991 registers' resets and sets differ from the RTL: u_tx_sched.state[0]
   fail macros: 27 of 468 macro inputs differ from the RTL: u_tx_desc.u_macro/addr1[2], ...
   note: 23 registers of the RTL have no partner: u_regs.irq_set[3], u_tx_sched.new_head[0], ...
   note: 25 registers of the final netlist have no partner: u_tx_sched.bundle_head[0], ...

The rtl check's list (rtl/points.txt) holds 767 unmatched registers, 83 that differ, 16 undecided
and 27 unmatched macro inputs. The same final netlist passes gatesim from every start and equiv
against the synthesized netlist, so the gates behave as the RTL does in the bench, and the likely
cause is that synthesis merged or renamed registers (the four ``read_issued`` flops of the
retransmit banks, for example, have no partner), which breaks the register pairing that the check
builds on. This was not traced further, and the settings that would keep the registers apart in
synthesis were not tried.

The run's verdict was SIGNOFF FAIL. Apart from the wire checks, every failure was a pending row
that no longer failed (gatesim, equiv, placement, macros, grid, drc); those rows are gone from
signoff/pending. Its figures: 65,431 synthesized cells, 73,750 placed cells, 636,223 um2 of cell
area and 48.7% utilization over the 5.828 mm2 die.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tests/scan/run_flush.sh
     - SCAN PASS, all nine chains (8 x 997 or 998 on eng_clk, 86 on fab_clk, 8,069 registers)
   * - tests/floorplan/check_floorplan.tcl
     - 61 passed, 0 failed
   * - tests/xprop/run.sh
     - XPROP PASS
   * - tests/clock/check_clock_tree.tcl
     - not run: there is no SPEF, and the check refuses estimates on a final layout

The scan flush first failed on this database on chains 4 and 5 (138 and 132 registers "with SCE
off scan_en"). The chain tracer did not follow the ``bufbuf_16`` cells that repair had put on the
scan_en tree. tests/scan/trace_chains.py now follows them, and the flush passes.
