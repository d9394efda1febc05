Clock tree 6: six stages to every register
==========================================

The routed layout of runs/route_3.rst missed the engine clock's limits at ss by a wide margin:
4.742 ns of insertion and 1.610 ns of skew in the own check, 4,914 register clock pins over 150 ps
of slew at tt, and a port skew of 0.683 ns in sign-off (runs/signoff_2.rst). The latest sinks sat
behind the SRAM capture gates, the earliest behind them too, and the table's gated registers got
up to 0.3 ns of slew at tt from leaves of 16 registers spread over boxes of up to 250 x 450 um.
Behind each clock gate the first tree had one stage more or less than an ungated register.

Trials
------

Each trial lays a tree on a placed database with flow/scripts/tree_trial/run.sh, which sources
the tree script, legalizes, and runs tests/clock/check_clock_tree.tcl at ss in func with
placement parasitics, then counts engine clock pins over 300 ps of slew at ss (fab_clk has no
tree in a trial and is left out). These are placement estimates, for comparing trees on one
placement; they are not sign-off's figures. Each trial ran on one core.

Trees:

- ``3be4147``: clock_trunk.tcl of commit 3be4147, the tree of runs/route_3.rst: half fanouts
  3 4 12, gates of 64 registers or fewer on the first level driving leaves of about 16 directly,
  larger gates behind a buffer beside them, four branches and leaves of about 16.
- ``9d44beb``: half fanouts 2 3 4 6, so that an ungated register sits behind six stages; every
  gate drives a buffer beside it, then leaves of about 8 registers (a large gate's buffer first
  drives four branches), so that a gated register also sits behind six stages.

.. list-table::
   :header-rows: 1

   * - placement
     - tree
     - ungated (ns)
     - gated (ns)
     - SRAM pins (ns)
     - skew (ns)
     - pins over 300 ps
   * - route_3 (commit 698c6f3, density 0.40)
     - 3be4147
     - 3.269 to 4.251
     - 3.122 to 4.548
     - 3.400 to 4.140
     - 1.426
     - 3,788
   * - route_3
     - 9d44beb
     - 3.467 to 4.253
     - 3.238 to 4.084
     - 3.429 to 4.233
     - 1.015
     - 270
   * - route_4 (commit 3be4147's RTL, density 0.50)
     - 3be4147
     - 3.303 to 4.176
     - 3.177 to 3.844
     - 2.981 to 4.166
     - 1.194
     - 3,094
   * - route_4
     - 9d44beb
     - 3.428 to 4.016
     - 3.204 to 3.987
     - 3.454 to 4.003
     - 0.813
     - 31

Lines of the last trial:

.. code-block:: text

   clock tree north: 1402 sinks, fanouts 2 3 4 6, 4 gates
   clock tree south: 2067 sinks, fanouts 2 3 4 6, 4 gates
   clock tree: 24 large gates on eng_clk_trunk_gates
   FAIL eng_clk slow func: insertion delay 4.016 ns at u_rx_parse/bank_wr_data[4]$_DFF_P_/CLK, limit 3.50
   FAIL eng_clk slow func: skew 0.813 ns, from u_rx_desc/rd_data[5]$_DFF_P_/CLK at 3.204, limit 0.60
   tree trial: 7936 engine clock pins, 31 over 300 ps at ss, worst 0.591 ns at u_rtx_bank[1].u_sram/u_capture_gate/u_icg/CLK

The tree of commit 9d44beb is in the flow. It still misses both limits in these estimates.

Trees that were tried and dropped
---------------------------------

Three other structures were tried on the route_3 placement with an earlier copy of the same
trial scripts; none was committed.

- Gate copies: every clock gate copied once for each cluster of at most 8 registers within
  150 um, each copy beside its registers and driving them, under one balanced tree of fanouts
  2 2 4 4 below a root at the centroid. The table's gated registers are interleaved across the
  whole logic area, so this gave 2,447 copies, 2,849 units under 64 bottom buffers, and 3.917 to
  5.299 ns at ss. With 8 registers a copy and no span limit, 550 copies and six binary levels
  gave 4.123 to 5.273 ns.
- Every level split by number (equal counts) and halves split by number: 3.359 to 4.951 ns. A
  branch grouped capture flops by an SRAM row with logic 900 um away, and its buffer drove them
  at 0.62 ns of slew.
- Leaf count set by the number of sinks under each bottom buffer (12 registers a leaf): 3.238 to
  4.414 ns, 63 pins over 300 ps.

The stage delays of the chosen tree on the route_4 placement show where the time goes: the pin
buffer reaches 0.66 ns, the half buffers 1.43 to 1.51 ns and the first level 2.19 to 2.36 ns at
ss, each of these stages driving 0.3 to 0.4 pF of trunk wire. A tree that meets 3.5 ns needs
lighter upper stages; that is open.

OpenROAD's own tree on the whole of eng_clk (``clock_tree_synthesis -clk_nets eng_clk``, only
clkbuf_16, sink clustering of 20 within 100 um, balanced levels), laid by a scratch script that
is not in the repository, gave 11.2 to 13.1 ns on the route_4 placement in the same check and was
not pursued.
