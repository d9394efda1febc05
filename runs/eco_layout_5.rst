ECO layout 5: jumpers, and antenna rounds that allow congestion
================================================================

Both runs: ``make -o .../6_final.odb layout-eco`` with seven threads, ``ECO_REROUTE = all`` and
three antenna rounds, on the base of runs/route_repair_4.rst (the route_6 layout after the route
repair of commit f9aa30d, sign-off 5). The change is the one of runs/eco_layout_4.rst: the BACKOFF
flop on the leaf eng_clk_trunk_2_1_first1_0_2_out (13 registers, 21.52 um away), 171 cells of the
backoff logic and 63 repair buffers, 234 cells added, none moved, 847 fill cells removed.

Why the antenna round stopped
-----------------------------

DRT-0352 (``Input route guides are congested``) is the detailed router's refusal of guides that
global routing has marked congested. The ECO's incremental global route ends with congestion
where the new cells stand (GRT-0115), and the flow's ``global_route`` wrapper passes
``-allow_congestion``, but ``repair_antennas`` routes its diodes' nets by itself, without it, and so
marks their guides. The antenna rounds now call ``repair_antennas -allow_congestion``
(eco/layout_eco.tcl).

Run 1: jumpers first (commit ea287e4)
-------------------------------------

The script called ``repair_antennas -jumper_only -allow_congestion`` on the global routes after
every signal net lost its wires, so that antenna breaks would be mended by a layer hop, which adds
no cell, instead of by diodes after the route. The global router found 39 nets over a ratio and
put in their jumpers (20 s). The detailed route then stopped with DRT-1231 (a pin without an
access point) again and again, each time at other driver pins, 21 pins in all (among them
u_seg/place22372/X, u_table/_14493_/Y and the clock buffer eng_clk_trunk_0_7_first3_1_1/X); the
script removed the named nets' wires and started the router again each time. The full routes
without jumpers met DRT-1231 at two pins at most. The router's log does not name the nets that got
a jumper, so the link is not shown. The run was stopped after 35 minutes, and jumpers are off by
default (``ECO_JUMPERS = 1`` turns them on).

Run 2: diodes after the route, allowing congestion (commit 1ba4aa1)
-------------------------------------------------------------------

The full route of the 73,110 signal nets took 3,462 s (65,731, 33,429, 26,466, 5,558, 840, 138,
39, 28, 28 and 0 violations). The antenna rounds then ran to the end (2,274 s): 93 nets over a
ratio and 114 diodes, then 12 nets and 14 diodes, then 2 nets and 2 diodes. One net stays over a
ratio in the flow's check (u_sweep/prescale_count[13] at u_rx_pool/free_count[3] SCD). Fill, the
final report and the GDS followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added by the change (logic and repair buffers)
     - 234
   * - diodes of the antenna rounds
     - 130
   * - cells in the database beyond the base's, cells moved
     - 364, 0 (sign-off counts 234 added: runs/eco_signoff_1.rst)
   * - antenna nets over a ratio in the flow's check
     - 1
   * - router violations
     - 0

The DRT-0352 stop is cured. The script counted the diodes as added cells (364 against the goal of
250); sign-off, which owns that goal, counts 234 added and none moved and passes it
(runs/eco_signoff_1.rst). This base is not the closing one; the ECO is to run again on the base
that sign-off passes.
