ECO layout 3: routing every signal net anew
===========================================

Three tries of runs/eco_layout_2.rst left the layout ECO's detailed route at 2,235 to 2,239
violations on the route_6 layout, the last with every net that a violation named routed as a new
net. The new session's router keeps the wires that it reads from the database as they are, so the
ECO's cells, placed where fill stood under old wires, find no room among them. Two further tries on
the same base (the route_6 layout, commit 97fe0f5 flow, seven threads), with the script of commit
bb700af and the changes named below:

.. list-table::
   :header-rows: 1

   * - Try
     - Nets without wires before the router
     - Router
     - Result
   * - 4, ``ECO_REROUTE = all``
     - every signal net but the clock nets, 73,062
     - 0th to 7th iteration: 65,679, 33,240, 26,604, 5,615, 884, 160, 25, 0 violations;
       2,894 s
     - clean, then 107 nets over an antenna ratio; ``repair_antennas`` could not place its diodes
       (DPL-0036, 98 diodes), since the fill of the base still stood
   * - 5, ``ECO_REROUTE = window``
     - the 11,775 signal nets whose guide passes within 60 um of an added cell
     - 31,264 violations falling to 12,517 by the 7th iteration, then unchanged to the 64th
     - stopped by hand

Both tries placed the same change: 234 cells added (171 of the backoff logic, 63 buffers of the
repair of the new nets), no start cell moved or resized. ``signoff run signoff/swr_engine_eco.toml
--only frozen -D eco_stage=6_0_layout_eco_grt`` on the change before routing passed all seven items
(ports, pins, pin order, outline, clock tree, placement and the except list) with cells_added 234,
cells_removed 0 and nets_rerouted 102: the 853 fill cells that the change removed are not counted.

A window keeps old wires around its edge, and the router stalls there as it did around the changed
nets alone. Only the full set routes, so ``eco/eco.mk`` now sets ``ECO_REROUTE = all``, and the
script removes the remaining fill before its antenna rounds (fill goes back at the end, as before).
Each diode that the antenna rounds add counts as an added cell against the goal of 250.
