ECO RTL 2: backoff cap cases at the edges of TIMEOUT
====================================================

Design review rows E2 and E5 asked for bench cases at the edges of the 12-bit TIMEOUT. We added
T 0 and 1 to ``+test=backoff_cap`` and a new run, ``+test=backoff_edges``, with T 1023, 1024, 2047,
2048 and 4095. Each case runs the existing ``backoff_case`` at one TIMEOUT with BACKOFF set, so the
measured intervals are checked against the reference model, and the model's intervals are checked
against the table of doc/interface.rst ("Backoff in the ECO revision"), typed into the bench.

Run: ``tests/eco/run_backoff.sh eco`` and ``tests/eco/run_backoff.sh base`` on the working tree
after commit a40c3a5, with the RTL unchanged. One tick is 24 cycles.

==== ================ ========== ==========
T    interval 0       interval 1 interval 2
==== ================ ========== ==========
0    11 cycles        2          4
1    13 cycles        2          4
1023 1022.67          2046       4092
1024 1023.62          2048       4095
2047 2047.00          4094       4095
2048 2047.33          4095       4095
4095 4094.71          4095       4095
==== ================ ========== ==========

Intervals 1 and 2 are exact. The bench lets interval 0 lie one tick either way, so for T 0 and 1
the first interval (under one tick) is checked only loosely. T 0 and 1 run with RETRY_LIMIT 3 and
end when the channel fails, since closing the channel would have to fall within four ticks of the
last send.

On the base RTL all three directed runs fail at interval 1, as the script requires:

.. code-block:: text

   BENCH FAIL ch0 interval 1 is 960 cycles, expected 80 ticks of 24 cycles (cycle 5906, backoff)
   BENCH FAIL ch0 interval 1 is 60000 cycles, expected 4095 ticks of 24 cycles (cycle 88041, backoff_cap)
   BENCH FAIL ch0 interval 1 is 24552 cycles, expected 2046 ticks of 24 cycles (cycle 74338, backoff_edges)

The new checks were seen to fail on bad input, in scratch copies outside the repository: an
expected interval of the T 1 case changed from 4 to 5 gave ``BENCH FAIL T 1 interval 2 is 4 ticks in
the model, expected 5``, and a copy of the patched sweep without the rule that takes 0 as 1 in the
2T sum, and with 4T capped from T 1023, failed the T 0 case (``interval 1 is 24 cycles, expected 2
ticks``) and the T 1023 case (``interval 2 is 98280 cycles, expected 4092 ticks``), while the older
``backoff`` run and the old case of ``backoff_cap`` still passed.

Times on one core: ``backoff_cap`` 201,518 cycles in 9 to 12 s, ``backoff_edges`` 1,134,066 cycles
in about 60 s. ``backoff_edges`` is therefore not in the sign-off command's extra bench of
signoff/swr_engine_eco.toml, which counts toward coverage and mutants; it runs in
``make eco-bench`` and ``make eco-base-backoff``. The twelve base runs still end in BENCH PASS on
both revisions. ``make eco-function`` (coverage and mutants) was not run again.
