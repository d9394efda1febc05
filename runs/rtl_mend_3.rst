rtl_mend_3: the base with the diode-aware leaf split, and sign-off 10
=====================================================================

The RTL and every stage up to routing are those of rtl_mend_2 (runs/rtl_mend_2.rst). The build
folder was emptied and ``make -k signoff-base`` started at 14:23 on 2026-12-30 at commit 775507c,
on a machine that routes about half as fast as the one of rtl_mend_2. The repair stage after
routing was stopped twice (runs/clock_diodes_1.rst) and started a third time from the kept router
database at 21:01 on commit 3558e73 with ``make gds``; its inputs are those of 31ec159, so the
layout is that of a build from an empty folder at 31ec159. Sign-off 10 then ran as part of
``make -k signoff-base`` (the stages were up to date) at 23:42.

Stages
------

Times are from the databases' file dates and the logs.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS at ss
     - notes
   * - synthesis, floorplan, placement
     - 45 min (14:23 to 15:08)
     - during repair
     - 64,493 cells after synthesis, as rtl_mend_2; global placement 36 min
   * - tree stage
     - 11 min
     - +0.080 ns (margin 0.4), as rtl_mend_2
     -
   * - global route
     - 23 min
     -
     - no overflow
   * - detailed route
     - 2 h 14 min (to 18:01)
     -
     - 0 violations; the router's database 5_2_route_drt.odb is byte-equal to rtl_mend_2's
       (SHA-256 ``e8058742``)
   * - repair after routing
     - about 2 h 30 min (21:01 to about 23:30, the third start)
     - see below
     - 39 clock leaves split, among them eng_clk_trunk_1_1_first1_0_0_out at 0.424 ns of slew at ss
       into 4 and 4 sinks with its 10 antenna diodes kept on the driver's net; 222 clock diodes,
       none over 100 um from their nets' other pins; 59 cells added, 42 resized; every signal net
       routed anew to 0 violations in about an hour; 11 nets over an antenna ratio, cleared by
       the antenna rounds and one diode on a run (antenna repair 3,139 s)

The repair stage's own log of this start was overwritten by the next start of the stage
(rtl_mend_4) before it was copied, so its timing estimates are not on record; the figures above
were read from that log while the run went on. The other logs, the final databases and the
sign-off's report were kept outside the checkout.

The layout: 6_final.odb ``d8a08bf7``, DEF ``68c5dbbc``, netlist ``3b95f13d``, GDS ``e2c2ffb8``
(SHA-256, first 8 digits); 83,728 placed cells; picture runs/rtl_mend_3.png (met2 red, met3 green).

Sign-off 10
-----------

``signoff run signoff/swr_engine.toml -j 8`` (the make step, 3,370 s, from 23:42) read SIGNOFF OPEN
with 29 checks passed and one open:

::

   OPEN  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 163.85 ps (at most 150), u_seg/u_input/out_data[40]$_DFFE_PN0P_/CLK; 3 of 8130 pins over
           fail slew/shift/tt_025C_1v80: the same
   SIGNOFF OPEN swr_engine (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults

Setup at ss +0.005 ns in func (rtl_mend_2 +0.132 ns), hold +0.125 ns (ff), electrical, antennas,
DRC and LVS pass, the record passes (23 of 23), power 110.4 mW (73.6 mW in the SRAMs), IR drop
0.962 mV (0.060%) on VSS. The eng_clk port registers' mean arrival is 3.039 ns at ss, 1.698 ns at
tt and 1.121 ns at ff (port skew 0.248 ns); fab_clk's 0.862, 0.490 and 0.333 ns.

The three pins over the limit, u_seg/u_input/out_data[30], [35] and [40], stay on the driver's net
of the split leaf with the clock pin ``clk0`` of ``u_rtx_bank[1]`` at (839, 1890) um and the nine
diodes beside it, while the registers stand at about (390, 1490) um and the driver, a clkbuf_16,
at (606, 1501) um: the net spans about 890 um. The split cut the leaf at the median of the cells'
middles along x, and an SRAM's middle lies hundreds of um from its clock pin, so the cut mixed the
two macro pins with the registers. An OpenSTA run by hand on the flow's SPEF with the tt Liberty
read 167.8 ps on the same three pins before sign-off. Since eaec238 a leaf with an SRAM clock pin
is cut where its larger half spans least, by the pins' middles (flow/scripts/clock_edits.tcl); on
this leaf that puts the registers and the clock pin of ``u_rtx_bank[0]`` on one net and the clock
pin of ``u_rtx_bank[1]`` alone on the other (rtl_mend_4).

The own steps of ``make -k signoff-base``:

::

   FAIL command           exit 0      3370 s  SIGNOFF OPEN swr_engine (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults
   PASS xprop             exit 0         1 s  XPROP PASS
   PASS trace             exit 0       179 s  trace: 9508 cycles match the reference table RTL (dbdf99bb4ccabc68a13621e9032e07d8eab7b7bc)
   PASS scan              exit 0       104 s  SCAN PASS
   FAIL clock-slow-func   exit 1        66 s  FAIL eng_clk slow func: skew 0.680 ns, from u_table/u_arb/queue[3].u_queue/out_data[14]$_DFFE_PN0P_/CLK at 2.791, limit 0.60
   FAIL clock-slow-shift  exit 1        58 s  FAIL eng_clk slow shift: skew 0.680 ns, from u_table/u_arb/queue[3].u_queue/out_data[14]$_DFFE_PN0P_/CLK at 2.791, limit 0.60
   PASS clock-typical-func exit 0        60 s  info eng_clk typical func: mean arrival 1.783 ns over 8042 registers
   PASS clock-fast-func   exit 0        64 s  info eng_clk fast func: mean arrival 1.177 ns over 8042 registers
   PASS clock-fast-shift  exit 0        64 s  info eng_clk fast shift: mean arrival 1.177 ns over 8042 registers
   PASS sram-slew-func    exit 0        50 s  PASS sram slew ss func: worst 0.392 ns at u_rtx_bank\[0\].u_sram/u_macro/addr0[2], 0 of 172 pins over 0.50 ns
   PASS sram-slew-shift   exit 0        56 s  PASS sram slew ss shift: worst 0.392 ns at u_rtx_bank\[0\].u_sram/u_macro/addr0[2], 0 of 172 pins over 0.50 ns
   PASS floorplan         exit 0        19 s  61 passed, 0 failed

The own clock check at ss reads 3.471 ns of insertion (passes) and 0.680 ns of skew (fails); at tt
1.924 and 0.351 ns, at ff 1.264 and 0.219 ns. flow/scripts/retry_timing.tcl on the sign-off's ss
SPEF reads +0.559 ns from the timer copy's read of the retry count to the deadline flops and
+3.078 ns from the retry flops.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - rtl_mend_2, sign-off 9
     - rtl_mend_3, sign-off 10
   * - setup WNS at ss
     - +0.132 ns
     - +0.005 ns
   * - hold
     - +0.123 ns
     - +0.125 ns
   * - clock-pin slew at tt
     - 166.91 ps, 6 pins over
     - 163.85 ps, 3 pins over
   * - own clock check at ss
     - 3.486 ns, 0.696 ns
     - 3.471 ns, 0.680 ns
   * - SRAM pin slew at ss (own check)
     - 0.381 ns
     - 0.392 ns
   * - retry read
     - +0.602 ns
     - +0.559 ns
   * - placed cells
     - 83,716
     - 83,728
   * - power, IR drop
     - 110.4 mW, 0.962 mV
     - 110.4 mW, 0.962 mV

Not done here: the hand-off views, a release run and the layout ECO on this base.
