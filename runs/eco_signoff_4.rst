ECO sign-off 4: the ECO revision on ECO layout 9
================================================

``make -o .../6_final.odb -o .../6_final.gds -k signoff-eco SIGNOFF_ARGS=--record SIGNOFF_CORES=7``
in the clone of runs/eco_layout_9.rst (run A, commit 216c9b1), after its GDS: ``signoff run
signoff/swr_engine_eco.toml -j 7 --record`` on 6_final.odb (SHA-256 ``21f26e32``) and 6_final.gds
(``f72bf05e``) in both modes and at every corner (2,142 s), then the project's own steps. It read
the pending list of that commit, written for ECO layout 8.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 214 s
           fail nets: 1 nets break an antenna rule: u_sweep/prescale_count[13] on met1 at
           u_rx_pool/free_count[3]$_DFF_PN0_/SCD (ratio 421.39, at most 400.00)
   OPEN  electrical   17 of 19 items passed, 461 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst eco_backoff/sums.add_double.u73/A
           1.057 ns (at most 1), eco_backoff/sums.add_double.u11/X 1.057 ns (at most 1)
           fail slew/shift/ss_100C_1v60: the same
   OPEN  slack        44 of 45 items passed, 465 s
           fail setup/func/ss_100C_1v60: -0.57822 ns (at least 0),
           u_table/u_arb/queue[0].u_queue/out_data[25]$_DFFE_PN0P_/Q to u_table/u_store/windows[134]$_DFF_PN0_/D;
           354 of 18435 endpoints miss, by 54.35 ns in all
   OPEN  clocks       14 of 16 items passed, 706 s
           fail slew/func/tt_025C_1v80: 279.45 ps (at most 150),
           u_table/u_arb/queue[2].u_queue/out_data[25]$_DFFE_PN0P_/CLK; 99 of 8028 pins over
           fail slew/shift/tt_025C_1v80: the same
   PASS  frozen       7 of 7 items passed, 384 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN swr_engine-eco (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: lock, rebuilt, levels, faults, record

Against ECO sign-off 3 (runs/eco_signoff_3.rst) one antenna net is left where there were two, and
the run is OPEN where that one failed on antenna: net29226 now meets its ratio, and the row
swr_engine-eco:antenna covers the other. Setup, the four slew pins and the clock-pin slew read
the same figures, since the layout is ECO layout 8's up to the antenna rounds. Hold +0.109 ns
(ff), port-register skew 0.265 ns, power 109.25 mW on the workload, IR drop 0.060%, cells added
250, moved 0, resized 11, removed 0 against the goal of 250; DRC, LVS, routing, equivalence
against the ECO RTL, the RTL match, gate-level runs, crossings, coverage and mutants pass.
``--record`` renewed the swr_engine-eco rows of runs/signoff.csv.

Own steps:

.. code-block:: text

   PASS eco-command          exit 0   2142 s  SIGNOFF OPEN
   PASS eco-xprop            exit 0      0 s
   PASS eco-trace            exit 0    156 s  workload 9508, retry 31811, sync 18505, late_ack 30228
                                              and loss 13644 cycles match the base RTL
   PASS eco-scan             exit 0     93 s  chain 4: length 994, 256 bits checked, 0 mismatches
   FAIL eco-clock-slow-func  exit 1     56 s  insertion delay 3.546 ns at
                                              u_table/u_store/rx_rings[662]$_DFFE_PN0P_/CLK, limit 3.50;
                                              skew 0.672 ns from
                                              u_table/u_arb/queue[0].u_queue/out_data[0]$_DFFE_PN0P_/CLK
                                              at 2.875, limit 0.60
   FAIL eco-clock-slow-shift exit 1     43 s  the same
   PASS eco-clock-fast-func  exit 0     42 s  insertion 1.295 ns, skew 0.237 ns
   PASS eco-clock-fast-shift exit 0     48 s  the same
   PASS eco-floorplan        exit 0     13 s  61 passed, 0 failed

The eco-command step exits 0 on SIGNOFF OPEN. The own clock check reads what it read on ECO
layout 8 within 1 ps: the clock nets keep their wires and the base's tree (clock_tree in
signoff/pending).

The release run
---------------

``signoff run signoff/swr_engine_eco.toml -j 7 --out build/signoff/eco_release --release`` in
the same clone, started beside the plain run once the GDS was written (2,190 s):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed   the same net
   FAIL  electrical   17 of 19 items passed the same 4 pins
   FAIL  slack        44 of 45 items passed -0.57822 ns, 354 of 18435 endpoints
   FAIL  clocks       14 of 16 items passed 279.45 ps, 99 of 8028 pins
   PASS  record       24 of 24 items passed
   SIGNOFF FAIL swr_engine-eco (not signed off): 26 passed; failed: antenna, slack, clocks, electrical;
   not applicable: lock, rebuilt, levels, faults

The release bars turn each pending row into a failure and add nothing else: every other check
passes, and the record check finds runs/signoff.csv equal to the plain run's figures. The ECO
revision is not released. The base's release run is that of runs/release_1.rst, on a base that
has not changed since.
