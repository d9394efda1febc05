Sign-off 6: the layout of route repair 5
========================================

``make -k signoff-base SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` in the clone of
runs/route_repair_5.rst at commit e9ef29d, after its GDS: ``signoff run signoff/swr_engine.toml -j 8
--record`` on 6_final.odb and 6_final.gds in both modes and at every corner (2,236 s), then the
project's own steps. It read the pending list of that commit.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 440 s
           fail nets: 1 nets break an antenna rule: net29237 on met2 at
           u_table/u_store/channel[7].u_gate/u_icg_copy26/GATE (ratio 422.33, at most 400.00)
   FAIL  electrical   19 of 20 items passed, 522 s
           fail pending/*: nothing fails under the pending row swr_engine:electrical: remove the row
   OPEN  slack        44 of 45 items passed, 528 s
           fail setup/func/ss_100C_1v60: -0.23039 ns (at least 0),
           u_table/u_arb/queue[2].u_queue/out_data[41]$_DFFE_PN0P_/Q to u_table/u_store/windows[222]$_DFF_PN0_/D;
           182 of 18433 endpoints miss, by 11.9 ns in all
   FAIL  clocks       14 of 16 items passed, 731 s
           fail slew/func/tt_025C_1v80: 277.25 ps (at most 150),
           u_table/u_arb/queue[2].u_queue/out_data[25]$_DFFE_PN0P_/CLK; 86 of 8027 pins over
           fail slew/shift/tt_025C_1v80: the same
   PASS  drc          3 of 3 items passed, 2225 s
   SIGNOFF FAIL swr_engine (not signed off): 24 passed; failed: clocks, electrical; open: antenna, slack;
   not applicable: lock, frozen, rebuilt, levels, faults, record

Every slew and capacitance pin now meets its limit; ``electrical`` fails only because its pending
row has nothing left to cover, and the row is removed. ``--record`` renewed runs/signoff.csv from
this run. Hold +0.113 ns (ff), port-register skew 0.256 ns, power 109.2 mW on the workload, IR drop
0.060%, and DRC, LVS, routing, equivalence, the RTL match, gate-level runs, crossings, coverage and
mutants pass.

.. list-table:: Setup at ss in func
   :header-rows: 1

   * - Layout
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - route_6 (sign-off 4)
     - -0.923
     - -340.2
     - 1,530
   * - route_repair_4 (sign-off 5)
     - -0.413
     - -35.4
     - 466
   * - route_repair_5 (this run)
     - -0.230
     - -11.9
     - 182

Own steps:

.. code-block:: text

   FAIL command           exit 1   2236 s
   PASS xprop             exit 0      0 s
   PASS trace             exit 0    109 s  trace: 9508 cycles match the reference table RTL (dbdf99b...)
   PASS scan              exit 0     79 s
   FAIL clock-slow-func   exit 1     49 s  insertion delay 3.506 ns at u_table/u_store/rx_rings[662]$_DFFE_PN0P_/CLK,
                                           limit 3.50; skew 0.640 ns from
                                           u_table/u_arb/queue[0].u_queue/out_data[0]$_DFFE_PN0P_/CLK at 2.866, limit 0.60
   FAIL clock-slow-shift  exit 1     45 s  the same
   PASS clock-fast-func   exit 0     47 s  skew 0.247 ns
   PASS clock-fast-shift  exit 0     45 s  skew 0.247 ns
   PASS floorplan         exit 0     12 s

Every clock-tree net now has parasitics (the sinkless leaf buffers of route_repair_4 are gone).

The worst setup path at ss
--------------------------

From build/signoff/swr_engine/timing/func/ss_100C_1v60/setup.rpt (cap in fF, times in ns):

.. code-block:: text

   Fanout   Cap     Slew   Delay    Time
        8   82.74  0.152  0.323   2.588 ^ eng_clk_trunk_2_1_first2/X (clkbuf_16)
       20   94.17  0.443  0.578   3.165 ^ eng_clk_trunk_2_1_first2_early0/X (clkbuf_4)
                   0.443  0.007   3.172 ^ u_table/u_arb/queue[2].u_queue/out_data[41]/CLK
        3   23.96  0.161  1.187   4.359 v .../out_data[41]/Q (sdfrtp_4)
       12  237.81  0.204  0.390   4.749 v u_table/place27010/X (buf_12)
        4   91.69  0.212  0.539   5.288 v u_table/place27006/X (buf_4)
        8  149.67  0.627  0.531   6.213 ^ u_table/_09588_/Y (inv_4)
        5  131.60  0.414  0.662   6.875 ^ u_table/place25638/X (buf_6)
        1   18.13  0.385  0.521   8.813 v u_table/_16191_/Y (nand4_2)
        2  106.57  0.202  0.304   9.957 ^ u_table/source[2].u_update/place20449/X (buf_12)
        4   60.67  0.467  0.577  10.534 ^ .../place20448/X (buf_2)
        2   94.86  0.415  0.674  11.208 ^ .../place20444/X (buf_4)
        9  134.04  0.421  0.595  11.803 ^ .../place20443/X (buf_6)
        6   90.60  0.426  0.720  12.523 ^ .../place20442/X (clkbuf_4)
        7   53.96  0.418  0.640  13.164 ^ .../place20441/X (buf_2)
        8   41.38  0.195  0.424  14.653 ^ place16502/X (buf_4)
                                     14.659 ^ u_table/u_store/windows[222]/D
   capture: eng_clk_gate319_0/X (clkbuf_16) 15.066, windows[222]/CLK 15.070 (2.875 after the edge)
   uncertainty -0.370, reconvergence +0.044, setup -0.316, required 14.428, slack -0.230

The queue register's clock comes 0.297 ns after the record's, through one of the early leaves
that the stage made smaller (clkbuf_4 with 20 sinks, 0.443 ns of slew, the same leaves that break
the clock-pin slew at tt). Of the 11.49 ns from the queue register's clock to the record's D
pin, 6.93 ns are in the 13 buffers of the loop's long nets (the place* cells, 8 of them shown
above).

Retry count to deadline on this layout at ss with the sign-off extraction
(flow/scripts/retry_timing.tcl): +2.974 ns.
