ECO layout 11: the layout ECO on the rtl_mend_1 base, stopped in its router
===========================================================================

The layout ECO (eco/layout_eco.tcl, unchanged since ECO layout 10) was run on the rtl_mend_1 base
(runs/rtl_mend_1.rst, 6_final.odb ``6cb13af9``), as a trial beside the rtl_mend_2 build and as a
fallback should that build fail. It ran in a separate worktree of commit 31a8fca whose build folder
was the rtl_mend_1 build, with ``make -o .../6_final.odb layout-eco`` on seven threads, from 22:42.
The base's RTL at 31a8fca differs from that of rtl_mend_1 (9ec0dab) only by the expression rewritten
in a97e8da, which sign-off's equivalence check proved to be the same logic, and the ECO script
synthesizes only the backoff's own logic.

Result
------

- The backoff logic from Yosys: 210 cells. Repair on global routes and the second round brought
  the cells added to 255, none moved, 9 resized in place, none removed, 347 nets changed
  (layout_eco_changes.txt). The script's own count already stands over 250 before any antenna
  diode, against 250 added cells on ECO layout 10.
- The script's setup estimate at global route met with the 0.4 ns margin on the retry path after
  its second round (-0.032 ns inside the margin before the sizing that followed).
- The route of every signal net did not converge: 67,150 violations after the first pass, 725 at
  the 12th iteration and four iterations there, then 1,388 at the 19th, 413, 171, and 137 at the
  45th (about 4 minutes an iteration, shorts and spacing on met1 and met2). ECO layout 10 on
  route_repair_5 routed clean at the 44th iteration. The run was stopped by its process group at
  02:53, before the antenna rounds, so it has no final database, no diode count and no sign-off.

The ECO revision therefore still has no layout on the mended RTL, and the layout of record stays
ECO layout 10 on route_repair_5. For the next ECO layout, on rtl_mend_2, the cell budget matters
more than the router: 210 cells of backoff logic and about 45 of repair leave no room for the
diodes that a reroute of every net brings (115 on ECO layout 10).
