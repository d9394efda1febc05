Route repair 6: clock gates and later registers on the earlier clock
====================================================================

Run: ``make .../6_final.gds`` in a fresh clone at commit 8c8582e whose build folder holds the
route_6 layout up to its router's database, seven threads, in one session from start to GDS
(about 1 h 45 min). It differs from runs/route_repair_5.rst in three ways: registers later than
3.40 ns (not 3.45) get the earlier clock, a clock gate joins them when a register below it is that
late, and a new leaf takes a smaller cell only while its sinks' slew stays under the split
threshold (0.225 ns at ss), after sign-off 6 read 277 ps at tt on the clkbuf_4 leaves. A run at
commit 69b481c with the first two changes alone was stopped in its detailed route when sign-off 6
showed the slew fault.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Point
     - route_repair_5
     - route_repair_6
   * - registers and clock gates joining the earlier clock
     - 274 registers on 32 leaves
     - 484 selected, 63 leaves without an ancestor above the floor, 39 new leaves
   * - new leaves made smaller / given a larger cell back
     - 14 to clkbuf_4 / none
     - 18 to clkbuf_4 / 3
   * - tree buffers removed
     - 39
     - 64
   * - func mode before repair (ns)
     - -0.594
     - -0.496
   * - after repair, estimate (ns)
     - +0.018
     - +0.018
   * - after routing, both modes (ns, endpoints)
     - -0.294, 265
     - -0.387, 148
   * - antenna nets after three rounds (diodes)
     - 1 (143, 20, 2)
     - 2 (137, 16, 5)
   * - own clock check at ss on the stage's extraction
     - 3.506 ns, 0.640 ns
     - 3.511 ns, 0.634 ns
   * - clock-pin slew at tt (sign-off)
     - 277.25 ps, 86 pins over
     - 268.36 ps, 177 pins over

Routing took 2,947 s and the antenna rounds 2,018 s. ``signoff run signoff/swr_engine.toml -j 8
--only clocks`` on this layout (its own --out) read the clock-pin slew at tt at 268.36 ps against
150, at u_table/result[3], with 177 of 8,027 pins over (86 on route_repair_5): the stage's slew
guard reads the new leaves' nets at global-routing estimates, which come out far below the
extracted slew, so it let most of the clkbuf_4 leaves stand. The layout is worse in setup than
route_repair_5 and no better in the clock check, so it was not signed off in full and
route_repair_5 stays the base of record.

Why the latest register did not move
------------------------------------

The latest register is again u_table/u_store/rx_rings[662], at 3.511 ns: the tree's clkbuf_16
eng_clk_trunk_0_3_first0 feeds the clock gate u_table/u_store/channel[7].u_gate/u_icg_copy1
(0.416 ns) and the split leaf eng_clk_gate69_0, now a clkbuf_8 (0.326 ns). The gate was selected,
but the walk up the tree judged the floor by the gate's own clock pin, which comes 0.74 ns before
its registers, so no net above was allowed. The floor has to be read at the registers below a
gate, and a leaf whose latest register is near the insertion limit should keep full-size drivers
when it is split. Neither is done yet.
