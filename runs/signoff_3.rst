Sign-off 3: the whole command and the own checks on the route_4 layout
======================================================================

``make -j 4 signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` ran in the clone of runs/route_4.rst
on fifteen cores (taskset), after its GDS: ``signoff run signoff/swr_engine.toml -j 12 --record``
on 6_final.odb and 6_final.gds in both modes and at every corner, beside and then after the
project's own checks. It ran twice.

First run: a netlist fault
--------------------------

The first run (commit ad18cce, started 05:55) was stopped after 25 minutes, once four checks had
failed on the final netlist:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 62 s
           fail loop: 3 combinational loops not listed under [[allow]] what = "loop": (port_buffer_scan_out_0_),
           (port_buffer_scan_out_1_), (port_buffer_scan_out_2_)
           fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers":
           scan_out[0], scan_out[1], scan_out[2]
   FAIL  equiv        5 of 7 items passed, 253 s
           fail registers: 18 of 8027 registers' next states differ from the synthesised netlist:
           u_rx_deliver.out_queue[0][10], u_rx_deliver.out_queue[0][24], u_rx_deliver.out_queue[0][31], ...
   FAIL  gatesim      12 of 24 items passed, 360 s
           fail final/test=basic: fails from seed1, seed2, seed3, ones: BENCH FAIL m_axis ch0 delivered
           1b6b7d47 keep 1111, expected ch0 ONLY seq 0 len 4 word 9b6b7d47 keep 1111 (cycle 1932, basic)
   FAIL  rtl          5 of 7 items passed, 923 s
           fail loops: only in the final netlist: the loop through scan_out[0], the loop through
           scan_out[1], the loop through scan_out[2]

flow/scripts/port_buffers.tcl, new in this round, puts a buffer between a register and an output
port whose net also feeds logic. The last flops of chains 0 to 2 are read-data flops of the
reorder banks, whose nets feed delivery's output queue. After the buffer went in, the register's
net kept the port's name, and the flow's write_verilog wrote it as the port's bit, so the final
netlist held ``assign scan_out[0] = port_buffer_scan_out_0__net;`` beside a cell that drives
``scan_out[0]``: the port had two drivers, the buffer's input read the port, and bit 31 of the
delivered data came from the wrong net. The layout itself was right; only the netlist read from
the database was wrong.

Commit c4eccd3 adds flow/scripts/port_net_names.tcl as the finish stage's PRE_FINAL_REPORT_TCL.
It renames every net that carries the name of a port it is not connected to (three here,
``scan_out_0__internal`` to ``scan_out_2__internal``) before the final database, DEF and netlist
are written. make then ran the finish stage and the GDS merge again in the clone (6 min), with
the routed database of runs/route_4.rst unchanged. The pending list was renewed from the first
run's figures (commit 672bc78, which the second run read).

Second run
----------

The second run (commit 672bc78, started 06:20) took 61 minutes; the DRC deck ended last, 3,569 s
after the start. The command's verdict:

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, equiv, crossings, gatesim, mutants,
         antenna, parasitics, corners, grid, power, placement, macros, exceptions, constrained,
         sdc, ir, routing, rtl, lvs, drc, goals
   OPEN  electrical   7 of 19 items passed, 541 s
   OPEN  slack        44 of 45 items passed, 545 s
   OPEN  clocks       13 of 16 items passed, 864 s
   N/A   frozen, rebuilt, levels, faults
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN swr_engine (not signed off): 26 passed; open: slack, clocks, electrical

Every row of signoff/pending names a check that still fails, so no check fails on a stale row.
Under --record the record check wrote its figures to runs/signoff.csv without comparing them.

The project's own steps:

.. code-block:: text

   FAIL command           exit 0      3585 s  SIGNOFF OPEN swr_engine (not signed off): 26 passed; open: slack, clocks, electrical; ...
   PASS xprop             exit 0         1 s  XPROP PASS
   PASS trace             exit 0       200 s  trace: 9508 cycles match the reference table RTL (dbdf99bb4ccabc68a13621e9032e07d8eab7b7bc)
   PASS scan              exit 0       153 s  SCAN PASS
   FAIL clock-slow-func   exit 1        77 s  FAIL eng_clk slow func: insertion delay 4.204 ns at u_rx_parse/bank_wr_data[4]$_DFF_P_/CLK, limit 3.50
   FAIL clock-slow-shift  exit 1        73 s  FAIL eng_clk slow shift: insertion delay 4.204 ns at u_rx_parse/bank_wr_data[4]$_DFF_P_/CLK, limit 3.50
   PASS clock-fast-func   exit 0        78 s  PASS eng_clk fast func: skew 0.460 ns, from u_rx_desc/rd_data[18]$_DFF_P_/CLK at 1.106, limit 0.60
   PASS clock-fast-shift  exit 0        69 s  PASS eng_clk fast shift: skew 0.460 ns, from u_rx_desc/rd_data[18]$_DFF_P_/CLK at 1.106, limit 0.60
   PASS floorplan         exit 0        25 s  61 passed, 0 failed
   signoff: 3 of 9 steps failed, logs in build/signoff/own

The command's step fails because its verdict is not SIGNOFF PASS. In the first run the floorplan
step had failed for want of the synthesis report (synth_stat.txt), which stays in the build
folder where synthesis ran; it was copied into the clone before the second run, from the same
synthesis. The slow clock check reads, from the extracted parasitics:

.. code-block:: text

   gated      4488     3.110     4.145
   ungated    3453     3.209     4.204
   FAIL eng_clk slow func: insertion delay 4.204 ns at u_rx_parse/bank_wr_data[4]$_DFF_P_/CLK, limit 3.50
   FAIL eng_clk slow func: skew 1.094 ns, from u_reorder_bank[0].u_sram/rd_data[6]$_DFF_P_/CLK at 3.110, limit 0.60

against 4.742 and 1.610 ns on the layout of runs/signoff_2.rst.

Setup slack
-----------

.. code-block:: text

   fail setup/func/ss_100C_1v60: -1.7289 ns (at least 0), u_table/u_arb/queue[0].u_queue/out_data[22]$_DFFE_PN0P_/Q
   to u_table/result[9]$_DFF_PN0_/D; 4220 of 17673 endpoints miss, by 2112 ns in all

   setup_slack_func_tt_025C_1v80_ns   3.514
   setup_slack_func_ff_n40C_1v95_ns   4.492
   hold_slack_ns                      0.067   (ff)

Delivery's pick (-2.919 ns in runs/signoff_2.rst) no longer limits. The worst paths now run
from the table's event queues through the update into the registered result and the record
flops, the loop that must close in one cycle. More endpoints miss than before (4,220 against
4,001) while the worst miss is 1.19 ns smaller. flow/scripts/retry_timing.tcl on this layout and
the command's ss extraction reads +2.429 ns from the retry count to the deadline, against the
1.0 ns that the ECO needs:

.. code-block:: text

   retry to deadline: slack 2.429 ns, u_table/u_store/windows[1753]$_DFF_PN0_/Q to u_table/u_store/windows[1378]$_DFF_PN0_/D

Clocks
------

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/eng_clk: 0.61697 ns (at most 0.5), u_reorder_bank[0].u_sram/rd_data[31]$_DFF_P_/CLK
   at 2.962, mean 3.579; 7 of 253 port registers over
   fail slew/func/tt_025C_1v80: 278.79 ps (at most 150), u_rx_parse/bank_wr_data[4]$_DFF_P_/CLK; 2161 of 8027 pins over

Against runs/signoff_2.rst the port skew fell from 0.683 to 0.617 ns and the register clock pins
over 150 ps at tt from 4,914 to 2,161; the worst slew moved from a capture flop behind an SRAM gate
(582.78 ps) to an ungated leaf (278.79 ps). runs/cts_6.rst has the tree's stage delays.

Electrical
----------

.. code-block:: text

   fail slew/func/ss_100C_1v60: 115 pins over; worst hold26313/A 3.292 ns (at most 1), hold26385/X 3.27 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 7 pins over; worst hold26385/X 220.7 fF (at most 100.7),
   u_rx_desc/u_macro/dout1[3] 61.18 fF (at most 27.56)

Slew misses at ss fell from 1,525 to 115 and capacitance misses from 38 to 7 with the repair
after the tree; the port buffer item passes. The worst pins are hold buffers, inserted by the
tree stage's hold repair after the slew repair, that drive long wires, and the descriptor SRAM's
dout1[3]. No repair runs after routing.

Figures
-------

Power on the workload 101.3 mW (73.6 mW in the SRAMs), static IR drop 0.06% at ss, 80,218 placed
cells (64,144 in the synthesized netlist), cell area 663,270 um2, 49.1% utilization, 5.831 m of
wire with none on met5. runs/signoff.csv holds the recorded figures.
