Bench fold 1: the backoff cases inside the ECO's twelve runs
============================================================

Release 3 (runs/release_3.rst) left the ECO's directed backoff runs out, because they stood in an
``[[extra_bench]]`` and a release run counts none. None of the design bench's twelve runs sets
BACKOFF, so mutant 3 (``swr_sweep.sv:99: u_sweep.timeout_double[0] stuck at 0``, 4,094 ticks in
place of the 4,095 cap for T of 2,048 or more) survived at release. Moving both runs into the
design's bench failed the design check, which allows twelve runs.

We folded the cases into two of the twelve runs instead. With the bench define
``SWR_BACKOFF_ECO``, ``+test=basic`` goes on into the backoff cases and ``+test=reset_fab`` into the
backoff_cap cases. Between the two bodies the bench makes the first body's end checks, clears its
expected record ids, applies both resets and writes the backoff runs' settings (PRESCALE 3, TIMEOUT
100, RETRY_LIMIT 8), so the second body starts as its run alone would. Neither run is among the
BACKOFF-clear traces (workload, retry, sync, late_ack and loss), and both are short, so the
longest run stays near backoff_cap's own time. The extra bench is gone from
signoff/swr_engine_eco.toml and eco/swr_engine_eco.toml. The standalone runs ``+test=backoff``,
``backoff_cap`` and ``backoff_edges`` are kept for ``make eco-bench`` and ``make eco-base-backoff``.

The first try did not clear the record ids, and both folded runs failed in their final checks:

.. code-block:: text

   fail run/test=basic: BENCH FAIL CHAN_STATUS ch5 reads 00000000, expected 15000000 (cycle 53317, basic)
   fail run/test=reset_fab: BENCH FAIL CHAN_STATUS ch1 reads 00000000, expected 14000000 (cycle 205768, reset_fab)

The resets clear every channel's id, while the bench's engine reset state keeps the ids of the
first body for the runs that reopen their channels. The second body now starts from ids of 0.

What was run
------------

All runs used ``-j 4``. Before: commit 7cb934f. After: the tree of commit c77f0e2, with ``make
eco-rtl`` run again first.

* ``signoff run signoff/swr_engine.toml --only design,bench,coverage,mutants``, before and after
* ``signoff run signoff/swr_engine_eco.toml --only design,bench,coverage`` and ``--only mutants``
  before, ``--only design,bench`` and ``--only coverage,mutants`` after
* mutant 3 by hand on the mutant check's bench, before on all twelve runs and after on basic and
  reset_fab, with and without the mutant
* ``tests/eco/run_trace.sh workload retry sync late_ack loss`` after
* ``tests/eco/run_backoff.sh eco`` and ``tests/eco/run_backoff.sh base`` after

ECO revision
------------

.. code-block:: text

   pass bench/runs: 12 runs (at most 12)
   PASS  bench        16 of 16 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 367 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   3,all,caught,test=reset_fab,"../build/eco_rtl/rtl/swr_sweep.sv:99: u_sweep.timeout_double[0] stuck at 0 ..."

======================================== ============================ ============================
Measure                                  before (7cb934f)             after (c77f0e2)
======================================== ============================ ============================
design bench runs                        12, with 2 in an extra bench 12, no extra bench
bench items                              16 of 16                     16 of 16
simulation of the twelve runs            9.5 s                        24.7 s (limit 40 s)
lines, all benches                       97.2%                        97.2%
lines, design bench alone (release)      96.9%                        97.2%
branches, all benches                    92.6%                        92.6%
branches, design bench alone (release)   92.1%                        92.6%
mutants, all benches                     28 of 30, 18 of 20           28 of 30, 18 of 20
mutants, design bench alone (release)    27 of 30 (90.0%), 18 of 20   28 of 30, 18 of 20
mutant 3                                 caught only by backoff_cap   caught by reset_fab
                                         of the extra bench
======================================== ============================ ============================

Before the fold, the design bench alone is what the coverage and mutant checks noted as binding at a
release. The draw of mutants is the same before and after, and so is every verdict. The survivors are
31, 32, 94 and 97, those argued equivalent in runs/function_1.rst. With its second body basic takes
54,497 cycles (2.9 s) and reset_fab 207,028 cycles (10.9 s), well inside the watchdog's 900,000.
Alone, backoff_cap took 8.9 s and reset_fab 0.3 s. The twelve runs' FIGURE lines are those of the
base (channels 24, sweep 24 cycles, table events, transmit and receive payload 100%).

Mutant 3 by hand. Before, on the twelve runs of the design bench (the runs that a release counts),
every run ended in BENCH PASS with ``+signoff_mutant=3``. After:

.. code-block:: text

   +test=basic      +signoff_mutant=0   BENCH PASS
   +test=basic      +signoff_mutant=3   BENCH PASS
   +test=reset_fab  +signoff_mutant=0   BENCH PASS
   +test=reset_fab  +signoff_mutant=3   BENCH FAIL ch0 interval 1 is 98256 cycles, expected 4095
                                        ticks of 24 cycles (cycle 203717, reset_fab)

The intervals of the folded bodies equal those of the standalone runs after the first (40, 80, 160,
160 ticks at T 40, the 4,095 cap at T 2,500 and 1,100, and 1, 2, 4 at T 0 and 1). The first
interval, and the re-arm case's resend time (122 ticks in both), move by a few cycles with the
tick's phase, inside their tolerance.

The BACKOFF-clear traces still equal the base's:

.. code-block:: text

   eco trace: workload, 9508 cycles match the base RTL
   eco trace: retry, 31811 cycles match the base RTL
   eco trace: sync, 18505 cycles match the base RTL
   eco trace: late_ack, 30228 cycles match the base RTL
   eco trace: loss, 13644 cycles match the base RTL

The standalone runs pass on the ECO RTL, and on the base RTL each fails at interval 1 as before
(``interval 1 is 960 cycles, expected 80 ticks``, ``60000 cycles, expected 4095 ticks`` and
``24552 cycles, expected 2046 ticks``).

Base revision
-------------

Without the define, the bench's text after Verilator's preprocessor (``verilator -E -P``) is the
same as at 7cb934f. The runs read the same figures:

=================================== ========================= =========================
Measure                             before (7cb934f)          after (c77f0e2)
=================================== ========================= =========================
bench                               16 of 16, 12 runs         16 of 16, 12 runs
FIGURE lines of workload            24, 24, 100, 100, 100,    the same
                                    7, 75
lines                               96.884% (1,368 of 1,412)  96.884% (1,368 of 1,412)
branches                            92.096% (536 of 582)      92.096% (536 of 582)
mutants                             28 of 30, 18 of 20        28 of 30, 18 of 20
survivors                           30, 31, 94, 97            30, 31, 94, 97
=================================== ========================= =========================

Every run's log is the same apart from Verilator's timing line, and coverage/uncovered.txt is the
same file. In mutants/mutants.csv every mutant and verdict is the same. Only the column that names
the catching run differs in 30 rows (reset_fab before, basic or workload after). With the bench
unchanged, we take this as the order in which the check reported parallel runs. It was not looked
into further.

Not checked
-----------

Gate-level runs were not made, since this build holds no synthesized or final netlist. So basic
and reset_fab with their second bodies have not run on the ECO's netlists. No release run and no
whole ``signoff run`` was made, and the lock was not compared. Only a later release run can show
that the release's bench, coverage and mutants now set BACKOFF.
