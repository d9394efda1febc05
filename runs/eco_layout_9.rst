ECO layout 9: five antenna rounds, and a setup margin from the measured gap (not adopted)
=========================================================================================

ECO sign-off 3 (runs/eco_signoff_3.rst) left three of the ECO's own misses on ECO layout 8: two
base nets over an antenna ratio, the late retry path through the deadline select at -0.578 ns,
and four pins over the slew limit on one new net. Two full runs were made side by side on the base
of record, each on seven threads in a fresh clone whose build/flow is a copy of the base's
(6_final.odb ``818d25d4``, stage stamps unchanged), with
``make -o .../6_final.odb -o .../6_final.gds -k signoff-eco SIGNOFF_ARGS=--record SIGNOFF_CORES=7``:

- run A at commit 216c9b1: ECO layout 8's script with the antenna rounds below;
- run B at commit aaa09b6: run A's script with the setup margin, the adder's sizes and the
  select loads' sizing below. It was stopped in detailed routing and is not adopted.

Run A is ECO layout 9.

Antenna rounds
--------------

On ECO layout 8 the three rounds went 73, 8, 2 and 2 nets. Both nets left are base nets that the
ECO's full reroute laid anew:

- u_sweep/prescale_count[13], 421.39 on met1 at the SCD pin of u_rx_pool/free_count[3]. The
  wire read from that database runs 92 um on met1 from the pin at x = 1256.7 um to a via at
  1348.5 um. The rounds put one diode a round beside the flop (ANTENNA_6941, 7028 and 7034 at
  x = 1251.2, 1250.3 and 1249.4 um), and the router joined them to the net through a hop on met3
  from 1251.9 to 1256.0 um, so that none of them is part of the met1 run whose ratio it was to cut.
- net29226 into the clock gates of channel[10], 1,287.35 on met3 at the GATE of u_icg_copy2. Its
  three diodes stand beside three other gates of the same net.

The rounds now read the violating nets from the checker's report, log them, and run up to five
times (ECO_ANTENNA_ROUNDS). A net that is over a ratio again after a round with its diodes is to
lose its wires after the next repair. In run A that step found no wires on any such net: the
repair had already cleared them, and the router laid each of them anew in every round.

Run A repeated ECO layout 8 to the router exactly: the same 250 cells added, none moved, 11
resized, and the same 44 iterations with the same violation counts to a clean route (6,092 s).
Its five rounds then went 73, 8, 2, 2, 1 and 1 nets (101, 8, 2, 2 and 1 diodes, 2,450 s).
net29226 met its ratio in the fourth round, with a fourth diode. u_sweep/prescale_count[13] kept
421.39 on met1: its five diodes stand in a row to the left of the flop (x = 1247.5 to 1251.2 um)
and all reach the net through the same met3 hop, while the 92 um run on met1 stays as it was.
A diode can cut that ratio only where the router joins it on met1 or below, which these rounds do
not control.

Retry path and slew (run B)
---------------------------

On ECO layout 8 sign-off read the late retry path 2.49 ns worse than the script's global-route
estimate (+1.908 against -0.578 ns), and on ECO layout 7 2.26 ns worse (+0.890 against -1.373).
Split at the retry bit, the stretch from the launch to the retry test's input reads 5.12 ns in the
extraction and 3.25 ns in the estimate, and the ECO's own cells from the retry bit to the select's
output 2.57 against 2.62 ns. The gap is in the base's cells and wires, which the ECO cannot change,
and the repair, aiming 1.5 ns past zero on the estimate, saw the path as met and sized nothing on
it. OpenSTA on the kit's ss Liberty reads S1 to X of mux4_4 at 1.44 ns into 82 fF against 1.22 ns
for mux4_2, so a larger select cell is no cure.

Run B's script (commit aaa09b6):

* setup repair aims 2.8 ns past zero (ECO_SETUP_MARGIN), the larger measured gap and 0.3 ns more;
* the timer copy's gates that the selects drive may be sized by setup repair (an o21ai_0 took
  0.65 ns on that path), and a start cell whose chosen size has no room tries the sizes between,
  largest first;
* the prefix adder's cells with three or more loads are drive 2 (eco/scripts/gen_prefix_add.py);
  the xor2_1 of bit 5 in the doubled sum had read 1.057 ns of slew at sign-off.

Trials on global routes, each ``make -o .../6_0_base.odb layout-eco-grt`` on four threads with a
copy of the base's final database, in worktrees of commit 216c9b1 with the script as listed.
Slack at ss on the script's global-route estimates; the retry path is the report through the
selects' S1 pins. No trial left a pin over the slew limit on the estimates.

=====  =========================================================  ======  =======  =====  =======
trial  script                                                     retry   TIMEOUT  cells  resized
=====  =========================================================  ======  =======  =====  =======
8      ECO layout 8                                               +1.908  +1.249   250    11
B1     margin, adder sizes, selects at the centre of their loads  +2.075  +1.045   255    10
B3     margin only                                                +2.100  +1.180   251    11
B2     margin and adder sizes                                     +2.013  +1.053   243    10
B2b    B2 with the select loads free in setup repair              +1.907  +0.891   242    13
B2c    B2b with the sizes between (commit aaa09b6)                +2.095  +1.225   245    17
=====  =========================================================  ======  =======  =====  =======

The adder's sizes save cells (243 against 251): fewer repair buffers on its nets. Placing the
selects at their loads cuts the mux4's load from 73 to 7 fF and its delay from 1.22 to 0.85 ns,
but the nand2_8 of the retry test then drives 142 fF across the update and the sums' nets need
eight more repair buffers, five cells over the goal. In B2c four of the update's o21ai_0 gates
grew in place and two o21ai_1 became o21ai_2; its worst retry path runs through bit 0, whose
update gate is the base's o21ai_1 (0.53 ns), and the stretch from the retry bit to the select's
output reads 2.42 ns. The trials move the retry path by at most 0.19 ns on the
estimate, against the 0.58 ns that sign-off asks.

Run B repeated B2c to the global route (245 cells added, none moved, 17 resized) and then routed
every signal net anew. After 53 iterations and 3 h 15 min the router still had 8 violations,
unchanged since the 47th iteration, whose stubborn-tile passes took up to 18 minutes each; ECO
layout 8 and run A routed clean at the 44th. We stopped it there, with no time left in the session
for its antenna rounds and sign-off. Its script was reverted (commit dfe6e4a) and stays in the
history.

The layout of record
--------------------

Run A at commit 216c9b1 (log of the script: 6_0_layout_eco.log in the clone):

- 250 cells added, none moved, 11 resized in place, none removed, as ECO layout 8;
- the route of every signal net in 6,092 s, clean at the 44th iteration;
- five antenna rounds in 2,450 s, 114 diodes, one net left: u_sweep/prescale_count[13] on met1
  (421.39 against 400);
- 6_final.odb SHA-256 ``21f26e32``, GDS ``f72bf05e``.

Its sign-off is runs/eco_signoff_4.rst: SIGNOFF OPEN, with the one antenna net, setup at ss
-0.578 ns on the late retry path, four slew pins at 1.057 ns and the base's clock-pin slew at tt
open, as on ECO layout 8.

.. figure:: eco_layout_9.png
   :width: 100%

   The routed GDS of run A (6_final.gds), drawn by flow/scripts/gds_picture.py: met2 red, met3
   green, over the cells' outlines.

The first start of run A was stopped by us during its fifth round, by mistake, and started again
from the beginning with the same command; both starts logged the same violation counts through
the router and the first four rounds.
