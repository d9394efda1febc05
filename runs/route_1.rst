Route 1: global routing of the clock-tree database of runs/cts_3.rst
=====================================================================

The first routing stage of the flow (commit 5692c37) ran on a copy of the CTS database of
runs/cts_3.rst, with ``make gds`` and NUM_CORES 8. That database holds the netlist of the RTL of
commit 5af4a06, as runs/placement_2.rst says, not of the current RTL (runs/gatesim_1.rst). Global routing used the layer adjustments of
that commit's flow/scripts/pre_global_route.tcl (0.45, 0.35, 0.1 and 0.1 on met1 to met4). A
second global route outside the flow, on 4 threads with the same adjustments, ran beside it, and
a third with the platform's 0.2 on every layer was stopped early to free its cores.

.. code-block:: text

   [INFO GRT-0053] Routing resources analysis:
   Layer     Direction    Resources     Resources    Reduction (%)
   met1       Horizontal    1128775        578731          48.73%
   met2       Vertical       989176        609221          38.41%
   met3       Horizontal     737054        653498          11.34%
   met4       Vertical       489530        413720          15.49%
   [INFO GRT-0019] Found 747 clock nets.
   [INFO GRT-0101] Running extra iterations to remove overflow.

The router's congestion report after its fifth extra pass (congestion-5.rpt) lists 10,000
horizontal and 10,000 vertical gcells over capacity, the most that it writes, with 82,911 tracks of
overflow among them. Their usage is 1.35 times their capacity on average, and they lie over the
whole of the logic at the centre of the block, not only in the table's region or at the SRAMs'
channels:

.. code-block:: text

   gcells listed     x from (um)  y from (um)
   334               1200         1000
   332               1200         1100
   323               1800         1100
   318               1200          600
   317               1600          800

The run was stopped in its ninth extra pass, since the overflow of runs/placement_1.rst (55,081
at the stock adjustments) had shown that extra passes do not clear it. Detailed routing was not
reached.

Cause and fix
-------------

The logic fills about a quarter of the die's free area, but global placement packed it at a
target density of 0.65 around the table's region, which is itself filled to 55%. The table's read
mux and the rings around it need more tracks than that packing leaves. The next placement lowers
both densities (PLACE_DENSITY 0.45 with the region at 38%, and a second trial at 0.40 and 32%) so
that the same logic spreads over about half as much again. The layer adjustments were changed too:
since half of the overflow was horizontal, met1 keeps more of its tracks (0.35 on met1, 0.3 on met2,
0.1 on met3 and met4).

What went unchecked
-------------------

- The final overflow of either global route is not known; both were stopped before their last
  pass.
- Timing at global routing was not reached.
