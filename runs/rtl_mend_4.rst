rtl_mend_4: the base with the SRAM-aware leaf cut, and sign-offs 11 and 12
==========================================================================

The RTL and every stage up to routing are those of rtl_mend_3 (runs/rtl_mend_3.rst); the router's
database is the same file. The repair stage after routing ran again from it at commit eaec238,
where a clock leaf with an SRAM clock pin is cut where its larger half spans least, by the pins'
middles (flow/scripts/clock_edits.tcl), with ``make gds`` from 23:52 on 2026-12-30. The layout
is that of a build from an empty folder at eaec238. Sign-off 11 ran as part of
``make -k signoff-base`` (the stages were up to date) from about 02:37.

Repair stage
------------

From its log (kept outside the checkout):

- 39 clock leaves split; the three with an SRAM clock pin by the new cut:
  eng_clk_trunk_1_1_first1_0_0_out at 0.424 ns of slew at ss into 7 and 1 sinks (the registers
  and the clock pin of ``u_rtx_bank[0]`` on the driver's net, the clock pin of ``u_rtx_bank[1]``
  and its nine diodes on the copy's), eng_clk_trunk_0_0_first0_0_0_out into 16 and 1 and
  eng_clk_trunk_2_0_first1_2_0_out into 15 and 10; 222 clock diodes, none over 100 um from their
  nets' other pins;
- 59 cells added, 42 resized; the timing estimate after repair had 0 setup and 0 hold endpoints
  failing;
- every signal net routed anew: ``detailed_route`` took 4,050 s to 0 violations; 113 nets over an
  antenna ratio, cleared by the antenna rounds (3,335 s) and one diode on a run (17 s); 227 clock
  diodes after the rounds, none over 100 um;
- after routing: 0 slew, 0 capacitance, 0 setup and 0 hold endpoints failing on the stage's own
  extraction.

The stage again left a file named by the control character 0x04 in the checkout's top folder (a
global-route congestion report on ``eng_clk_gate212_0_out_split``); it was moved out by hand.

The layout: 6_final.odb ``ec4ddb12``, DEF ``73d22b61``, netlist ``1812d266``, GDS ``89ef9f19``
(SHA-256, first 8 digits); 83,727 placed cells; picture runs/rtl_mend_4.png (met2 red, met3 green).

Sign-off 11
-----------

``signoff run signoff/swr_engine.toml -j 8`` (the make step, 3,319 s) read SIGNOFF FAIL with 29
checks passed, and its one failure was the pending list's own:

::

   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row swr_engine:clocks: remove the row
   SIGNOFF FAIL swr_engine (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

Clock-pin slew at tt is 138.25 ps at most (``u_table/result[77]``), 0 of 8,130 pins over 150 ps.
The row was removed from signoff/pending after the run. No run of the sign-off command has read
this layout with the row removed, so no SIGNOFF PASS is on record for it.

Setup at ss +0.160 ns, hold +0.129 ns, power 110.4 mW (73.6 mW in the SRAMs), IR drop 0.962 mV
(0.060%); the eng_clk port registers' mean arrival is 3.038 ns at ss, 1.697 ns at tt and 1.121 ns
at ff (port skew 0.242 ns). Electrical, antennas, DRC, LVS and the record pass.

The own steps: xprop, trace (9,508 cycles), scan, the tt and ff clock checks, SRAM slew (0.375 ns
worst, none of 172 pins over 0.5 ns) and the floorplan check pass. The own clock check at ss fails
on skew, 0.685 ns against 0.6 ns (insertion 3.474 ns); tt reads 1.924 and 0.354 ns, ff 1.265 and
0.221 ns.

Sign-off 12
-----------

``signoff run signoff/swr_engine.toml -j 8 --out build/signoff/swr_engine12`` at commit 303b7c1,
with the clocks row removed from signoff/pending, on the same final database (6_final.odb
``ec4ddb12``), from a fresh checkout whose build folder kept the layout:

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS swr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal sign-off 11's: setup +0.160 ns (0.15966) and hold +0.129 ns, 50,762 timed
endpoints, 110.38 mW, IR drop 0.962 mV. The per-interface port slacks read by
flow/scripts/port_slacks.py are the same from both runs' timing tables, and doc/integration.rst
now quotes them, with the clock table from the own clock checks of sign-off 11 (the same SPEF) and
the reset recovery bound in shift at ss, 35.72 ns to spare (``u_table/u_store/tx_rings[150]``).

flow/scripts/retry_timing.tcl on this layout with sign-off 12's ss extraction: the timer copy's
read of the retry count reaches the deadline flops with +0.587 ns
(``u_table/u_arb/queue[0].u_queue/out_data[20]`` to ``u_table/u_store/windows[1738]``), against the
1.0 ns that doc/spec.rst asks for the ECO's select; from the records' retry flops +3.093 ns.

Not done here: a release run of this layout.
