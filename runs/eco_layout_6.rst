ECO layout 6: the layout ECO on the route_repair_5 base, names escaped
=======================================================================

Run: ``make -o .../6_final.odb layout-eco`` at commit 2e42a57 (names of the backoff cells
escaped), seven threads, in the clone of runs/route_repair_5.rst, on its final database (the base
of sign-off 6). Then ``make eco-synth`` and ``signoff run signoff/swr_engine_eco.toml -j 8 --only
parasitics,slack,electrical,power,frozen,goals,antenna`` with its own --out (a partial run, verdict
PARTIAL by rule; it is not the ECO's sign-off).

The change: the BACKOFF flop on the leaf eng_clk_trunk_2_1_first1_0_2_out (13 registers, 21.52 um
away), linked between u_regs/irq_enable[2] and u_regs/irq_status[1]; 233 cells added, none moved;
843 fill cells removed. The full route of 73,138 signal nets took 3,166 s (65,934 violations at
the first pass, 0 after the ninth), the three antenna rounds 2,346 s (92, 9 and 1 nets; 116, 11
and 1 diodes), with one net left.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   FAIL  antenna      1 net: u_sweep/prescale_count[13] on met1 at u_rx_pool/free_count[3]/SCD (421.39, at most 400)
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   185 pins over slew at ss, worst eco_backoff/_134_/Y 2.283 ns; 4 over capacitance,
                      worst eco_backoff/_134_/Y 74.54 fF against 47.62
   FAIL  slack        setup/func/ss: -2.0508 ns, u_regs/timeout[11] to u_table/u_store/windows[414];
                      796 of 18435 endpoints miss, by 537.1 ns in all
   PASS  power        4 of 4 items passed
   ERROR goals        1 of 6 items passed (figures of the groups that --only left out are missing)

With the names escaped, every net has its parasitics and power runs (both failed in
runs/eco_signoff_1.rst). What is left of the ECO is its new path: the backoff cells drive their
nets with too little strength (2.283 ns of slew at ss on the worst) and the TIMEOUT operand's path
misses by 2.05 ns. The script's repair sizes the new cells up and buffers them only through
repair_design, and its own setup repair stopped at -1.295 ns on placement estimates. That is the
next item of the ECO, before its full sign-off on the base of record.
