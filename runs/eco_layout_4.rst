ECO layout 4: the layout ECO on the repaired base
=================================================

Run: ``make layout-eco`` at commit 585fd2f (``ECO_REROUTE = all``, three antenna rounds), seven
threads, on the base of runs/route_repair_3.rst (the route_6 layout with the route repair of
commit bb700af), in the same build folder.

The change was the same as on route_6: the BACKOFF flop on the leaf
eng_clk_trunk_2_1_first1_0_2_out (13 registers, 21.5 um away), linked into the scan chain between
u_regs/irq_enable[2] and u_regs/irq_status[1], 171 cells of the backoff logic and 63 buffers of
the repair of its nets, 234 cells added and none moved, 849 fill cells removed.

Every signal net but the clock nets (73,110) lost its wires, and the router routed them clean in
2,822 s (65,900, 33,599, 26,399, 5,815, 707, 133, 21, 6, 6 and 0 violations in the 0th to 9th
iterations), as on route_6 (runs/eco_layout_3.rst).

The antenna check then found 102 nets over a ratio. With the fill now removed first, the first
round placed 141 diodes, but its detailed route stopped at once:

.. code-block:: text

   [INFO GRT-0015] Inserted 141 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The script writes no database before its antenna rounds, so the routed ECO layout was lost with
the error, and the ECO revision still has no layout to sign off. The base's route repair runs the
same three rounds after the same kind of full route without this error (121, 15 and 7 diodes on
its second run, runs/route_repair_4.rst); the ECO's global route had already reported congestion
at its incremental end (GRT-0115), which the base's did not. The 141 diodes would also count as
added cells: 375 against the goal of 250.

The script now writes a checkpoint of the clean route (6_0_layout_eco_drt.odb) ahead of its
antenna rounds. Next: read the ECO's incremental global-route congestion report to find where its
guides crowd, and find a way to repair the rerouted nets' antennas that stays within the cell goal.

A further run on the same base without antenna rounds (``ECO_ANTENNA_ROUNDS=0``), to have a routed
ECO layout for the other checks, was stopped during its detailed route at the end of the session.
