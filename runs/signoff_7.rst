Sign-off 7: the layout of clock plan 1
======================================

``make -k signoff-base`` in the clone of runs/clock_plan_1.rst at commit 151d58c, after its GDS:
``signoff run signoff/swr_engine.toml -j 8`` on 6_final.odb and 6_final.gds in both modes and at
every corner (about 1,840 s, DRC the slowest), then the project's own steps. It read the pending
list of that commit, which still held the antenna and clock rows of the previous base.

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 397 s
           fail pending/*: nothing fails under the pending row swr_engine:antenna: remove the row
   OPEN  slack        44 of 45 items passed, 412 s
           fail setup/func/ss_100C_1v60: -0.051183 ns (at least 0),
           u_table/u_arb/queue[0].u_queue/out_data[7]$_DFFE_PN0P_/Q to u_table/u_store/windows[2028]$_DFF_PN0_/D;
           11 of 18433 endpoints miss, by 0.2572 ns in all
   FAIL  clocks       16 of 17 items passed, 611 s
           fail pending/*: nothing fails under the pending row swr_engine:clocks: remove the row
   PASS  lvs          11 of 11 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 1834 s
   FAIL  record       22 of 23 items passed, 0 s
           fail excepted_endpoints: 15816, recorded as 15812 (within 0.02)
   SIGNOFF FAIL swr_engine (not signed off): 25 passed; failed: antenna, clocks, record; open: slack;
   not applicable: lock, frozen, rebuilt, levels, faults

No net breaks an antenna rule and no register clock pin is over 150 ps at tt, so both pending rows
are removed. The only open item of the command is setup at ss. The record check fails because the
new tree and its repair changed the number of endpoints under the timing exceptions by four, so the
moved figures were renewed with ``--record`` in a run of their own (below). Hold is +0.102 ns (ff),
port-register skew 0.289 ns, power 110.0 mW on the workload, IR drop 0.060%, 82,958 cells placed
besides fill and taps, and DRC, LVS, routing, equivalence, the RTL match, gate-level runs,
crossings, coverage and mutants pass.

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
   * - route_repair_5 (sign-off 6)
     - -0.230
     - -11.9
     - 182
   * - clock_plan_1 (this run)
     - -0.051
     - -0.257
     - 11

The worst path at ss
--------------------

From build/signoff/swr_engine/timing/func/ss_100C_1v60/setup.rpt (cap in fF, times in ns; 35 of the
path's 43 cells after the queue register are left out):

.. code-block:: text

   Fanout   Cap     Slew   Delay    Time
        8  106.18  0.186  0.349   2.579 ^ eng_clk_trunk_1_4_first3/X (clkbuf_16)
        7   72.09  0.138  0.361   2.939 ^ eng_clk_early_1_split/X (clkbuf_16)
                   0.138  0.007   2.946 ^ u_table/u_arb/queue[0].u_queue/out_data[7]/CLK
        3   32.45  0.176  1.084   4.030 v .../out_data[7]/Q (sdfrtp_4)
        6  136.24  0.135  0.338   4.910 v u_table/place27301/X (buf_16)
        1   24.79  0.289  0.283   7.060 v u_table/_15116_/Y (nand4_4)
        5  163.81  0.149  0.411   7.471 v u_table/place21855/X (buf_12)
        2  148.48  0.145  0.352   9.419 v u_table/source[0].u_update/place18424/X (buf_12)
        3  151.99  0.249  0.354  11.789 ^ u_table/source[0].u_update/place17230/X (buf_16)
        6  109.46  0.189  0.308  12.883 ^ u_table/source[0].u_update/place16932/X (buf_16)
        1    7.82  0.169  0.229  13.755 v u_table/_11907_/Y (o21ai_1)
        8   25.58  0.087  0.353  14.108 v place16592/X (buf_4)
                                     14.110 v u_table/u_store/windows[2028]/D
   capture: eng_clk_gate402_0/X (clkbuf_16) 15.044, windows[2028]/CLK 15.044 (2.849 after the edge)
   uncertainty -0.370, reconvergence +0.044, setup -0.660, required 14.058, slack -0.051

The queue head is now clocked from an early leaf at 2.946 ns, 0.23 ns before the previous base's
3.172 ns, and its long select nets are driven by buf_12 and buf_16 stages with slews under
0.3 ns. The record is still clocked 0.097 ns before the queue head, and most of the 11.16 ns from
the head's clock pin to the record's D pin is now logic: 29 gates of the read and the timer copy's update, and 14 buffers.
The record flop's setup time of 0.660 ns, at a D slew of 0.087 ns, is part of the miss as well.

Own steps
---------

.. code-block:: text

   FAIL command           exit 1   1845 s  SIGNOFF FAIL (the stale pending rows and the record, above)
   PASS xprop             exit 0      1 s  XPROP PASS
   PASS trace             exit 0    104 s  trace: 9508 cycles match the reference table RTL (dbdf99b...)
   PASS scan              exit 0     69 s  SCAN PASS
   FAIL clock-slow-func   exit 1     40 s  insertion delay 3.618 ns at u_table/u_store/rx_rings[827]$_DFFE_PN0P_/CLK,
                                           limit 3.50; skew 0.858 ns from
                                           u_table/u_arb/queue[3].u_queue/out_data[13]$_DFFE_PN0P_/CLK at 2.760, limit 0.60
   FAIL clock-slow-shift  exit 1     45 s  the same
   PASS clock-fast-func   exit 0     39 s  skew 0.264 ns
   PASS clock-fast-shift  exit 0     40 s  skew 0.264 ns
   PASS floorplan         exit 0     12 s  61 passed, 0 failed

Figures renewed
---------------

``signoff run signoff/swr_engine.toml -j 6 --only
parasitics,slack,exceptions,power,electrical,clocks,antenna,routing,placement,ir --record`` with its
own --out, at commit 6ad01af, whose pending list no longer holds the antenna and clock rows, on the
same layout (about 540 s). Antenna, clocks, electrical and the rest pass, slack is open, and
runs/signoff.csv took the moved figures: setup -0.051183 ns, hold 0.102291 ns, power 110.008 mW,
cell area 713,627 um2, wire 5.43196 m and 15,816 excepted endpoints. DRC, LVS and the function
checks were not run again, and no full run has been made with the renewed list.
