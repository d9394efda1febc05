Sign-off 5: the layout of route repair 4
========================================

``make -k signoff-base SIGNOFF_CORES=8`` ran in the clone of runs/route_repair_4.rst at commit
f9aa30d, after its GDS: ``signoff run signoff/swr_engine.toml -j 8`` on 6_final.odb and
6_final.gds in both modes and at every corner, then the project's own steps. The command took 43
minutes. It read the pending list of that commit, which still had a row for the clock group:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 477 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst u_table/source[0].u_update/_3191_/B 1.532 ns (at most 1)
   OPEN  slack        44 of 45 items passed, 480 s
           fail setup/func/ss_100C_1v60: -0.41318 ns (at least 0), u_table/u_arb/queue[2].u_queue/out_data[45]$_DFFE_PN0P_/Q
           to u_table/result[17]$_DFF_PN0_/D; 466 of 18433 endpoints miss, by 35.43 ns in all
   OPEN  antenna      0 of 1 items passed, 565 s
           fail nets: 1 nets break an antenna rule: net29208 on met1 at u_table/u_store/channel[13].u_gate/u_icg_copy26/GATE
           (ratio 750.69, at most 400.00)
   FAIL  clocks       16 of 17 items passed, 825 s
           fail pending/*: nothing fails under the pending row swr_engine:clocks: remove the row
   PASS  drc          3 of 3 items passed, 2566 s
   FAIL  record       22 of 23 items passed, 0 s
           fail setup_slack_ns: -0.41318, recorded as -0.92314 (within 0.244)
   SIGNOFF FAIL swr_engine (not signed off): 24 passed; failed: clocks, record; open: antenna, slack, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

Every clock item itself passed: clock-pin slew at tt 141.25 ps against 150 (0 of 8,027 pins
over, worst u_table/u_store/windows[2009]), and port-register skew 0.269 ns at ss against 0.5. The
clock row is gone from signoff/pending, and ``signoff run signoff/swr_engine.toml --only clocks``
on the same layout with the renewed list reads ``PASS clocks 16 of 16 items passed`` (under the
verdict SIGNOFF PARTIAL that --only gives). ``record`` fails because the setup figure moved from the
one in runs/signoff.csv; the table was not renewed, since that needs a whole run with
``--record``, which was not made. Hold +0.049 ns, power 109.7 mW on the workload, IR drop 0.060%
(VSS) and 0.052% (VDD), DRC, LVS, routing, equivalence, the RTL match, gate-level runs, bench,
coverage and mutants pass.

Own steps
---------

.. code-block:: text

   FAIL command           exit 1   2580 s
   PASS xprop             exit 0      0 s
   PASS trace             exit 0    119 s  trace: 9508 cycles match the reference table RTL (dbdf99b...)
   PASS scan              exit 0     84 s
   FAIL clock-slow-func   exit 1     54 s  insertion delay 3.868 ns at u_table/u_store/rx_rings[663]$_DFFE_PN0P_/CLK, limit 3.50;
                                           skew 0.916 ns, from u_rtx_bank[1].u_sram/u_macro/clk0 at 2.952, limit 0.60
   FAIL clock-slow-shift  exit 1     54 s  the same
   FAIL clock-fast-func   exit 1     49 s  insertion 1.376 ns and skew 0.284 ns pass
   FAIL clock-fast-shift  exit 1     52 s  the same
   PASS floorplan         exit 0     16 s

All four clock steps also fail one item: 4 of 2,661 clock-tree nets have no parasitics, the first
eng_clk_trunk_1_2_first2_0_0/X. These are the outputs of the four old leaf buffers whose every
register moved to an early leaf (runs/route_repair_4.rst), left driving nothing.

The clock edits broke the tree's insertion and skew at ss
--------------------------------------------------------

On route_6 the own check read 3.509 ns of insertion and 0.559 ns of skew at ss. Here the latest
sink, u_table/u_store/rx_rings[663], hangs on eng_clk_gate69_0_out, one of the 27 leaves that the
stage split: the clock gate u_table/u_store/channel[7].u_gate/u_icg_copy1 (sdlclkp_4) now drives
the inputs of two clkbuf_16, each at the middle of its half of the leaf, over the longer wire.
The split cured the slew at tt and cost 0.36 ns of insertion on that leaf. The early leaves of the
event queues have the same fault. A next round places each copy beside the buffer that it copies,
so that the gate or delay buffer above it drives a short stub, and removes a leaf buffer that is
left with no sink. Sign-off's own clock group does not measure insertion or global skew.
