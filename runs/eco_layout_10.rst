ECO layout 10: a diode on the violating run
===========================================

ECO layout 9 (runs/eco_layout_9.rst) left one base net over an antenna ratio after its five
antenna rounds: u_sweep/prescale_count[13], 421.39 against 400 on met1 at the SCD pin of
u_rx_pool/free_count[3]. Its five diodes stand to the left of the flop and join the net through a
hop on met3, while the wire that breaks the rule is a met1 run of about 92 um from the SCD pin
(x = 1256.7 um) to a via at x = 1348.5 um. A diode cuts that ratio only where it joins the met1
piece on met1 or below.

The script of commit 650c51b adds one step after the antenna rounds ("Diodes on the run" in
eco/layout_eco.tcl, ECO_RUN_DIODE_ROUNDS = 2 in eco/eco.mk). For each net that the checker still
reports, it reads the violating pin and layer from the report, collects the net's wires on that
layer and below that join the pin, and takes the longest segment on the layer. A
sky130_fd_sc_hd__diode_2 goes on free sites in a row under that segment, nearest its middle, with
its pin under the wire and a free site on either side, and joins the net. The router first gets
the net with its wires kept. A diode that the router leaves without a wire on li1 or mcon at its
pin has its net routed anew by an incremental global route and the detailed router, as
repair_antennas does. The checker then runs again, for at most two rounds. Commit 80f11e3 changes
only the step's comment, to what this run showed.

The run was made in a fresh clone of commit 650c51b whose build/flow is a copy of the base's
(6_final.odb ``818d25d4``), on seven threads, with
``make -o .../6_final.odb -o .../6_final.gds -k signoff-eco SIGNOFF_CORES=7``, as ECO layout 9's
run A but without ``--record``.

Result
------

The run repeated ECO layout 9 up to the new step:

- 250 cells added, none moved, 11 resized in place, none removed, 341 nets changed;
- the route of every signal net, clean at the 44th iteration with the same violation counts
  (6,306 s, against 6,092 s with other runs beside it);
- five antenna rounds leaving 73, 8, 2, 2, 1 and 1 nets (101, 8, 2, 2 and 1 diodes, 3,267 s), the
  last being u_sweep/prescale_count[13] again.

The new step found that net's met1 piece at the SCD pin: the run from x = 1256.65 to 1290.37 um at
y = 537.03 um, a short rise at x = 1290.3 um and the longest segment, 58.3 um from x = 1290.23 to
1348.56 um at y = 538.05 um. It placed ANTENNA_RUN_0 at (1319.28, 535.84) um in the row under that
segment. With the net's wires kept, the router ended at 0 violations but put no wire at the
diode's pin, and the step routed the net anew. The new route runs on met1 from the SCD pin to the
diode's pin at x = 1319.5 um and from x = 1320.0 um to the via at 1348.5 um, so that both met1
pieces now hold the diode, joined through its li1 pin. The checker then found no net over a ratio,
and the script's final check found none (log of the script: 6_0_layout_eco.log in the clone, lines
"diode ANTENNA_RUN_0 ..." and "1 diodes on the run").

The layout of record
--------------------

- 6_final.odb SHA-256 ``d8365135``, GDS ``35abafee``, DEF ``9cb0e035``;
- netlist ``311fe1b8``, the same as ECO layouts 8 and 9: the netlist leaves the diodes out;
- 115 diodes from the rounds and the step, none counted among the cells added.

Its sign-off is runs/eco_signoff_5.rst: the antenna check passes, and slack, the four slew pins
and the base's clock-pin slew at tt read what they read on ECO layout 9.

.. figure:: eco_layout_10.png
   :width: 100%

   The routed GDS of this run (6_final.gds), drawn by flow/scripts/gds_picture.py: met2 red, met3
   green, over the cells' outlines.

Not done here: the step has acted on one net only, so its keep-the-wires attempt has never been
seen to join a diode; a net whose longest segment has no free sites under it gets no diode and
is only logged.
