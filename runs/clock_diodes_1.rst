clock_diodes_1: a stage that removes stranded clock diodes from the rtl_mend_2 layout (stopped)
=================================================================================================

Sign-off 9 failed clocks on six register clock pins at 166.91 ps of slew at tt against 150 ps, all on
the leaf ``eng_clk_trunk_1_1_first1_0_0_out`` (runs/rtl_mend_2.rst). This record gives the cause
found on the rtl_mend_2 databases, the stage tried on them and why it was stopped, and the mend
adopted instead. The runs were made on a machine that was later replaced; their logs and databases
went with it, so the figures below are those written down while the runs went on, and none can be
read again.

Cause
-----

Read on the repair stage's output of rtl_mend_2 with OpenROAD (odb and the tt SPEF of sign-off 9):

- The repair stage after routing split the leaf at 0.424 ns of slew at ss. Its split,
  ``route_repair_split_clock_leaves`` in flow/scripts/clock_edits.tcl, took every input pin of the
  net as a sink, antenna diodes included, so the halves of "9 and 9 sinks" held diodes. The SRAM
  clock pin of ``u_rtx_bank[1]`` and eight diodes (ANTENNA_6950 to ANTENNA_6957) went to the copy's
  net ``..._out_split``.
- One diode of the leaf, ANTENNA_6958 at (827, 1890) um, stayed on the original net, 509 um from
  every other pin of it; the driver, a clkbuf_16, stands at (606, 1501) um.
- The net, routed anew by the stage, reached the diode with a met2 stub from y 1515 to 1890 um at
  x 727.95 um and met1 to x 827.77 um. That load took the six registers of ``u_seg/u_input`` on the
  leaf to 166.91 ps at tt.
- Other diodes of split leaves stood 40 to 89 um from the other pins of their nets (ANTENNA_3607,
  3629, 3647, 3657 and 3670, on ``eng_clk_gate*_0_out_split`` nets). No clock diode of a leaf that
  was not split stood over 40 um from its net's pins.

The stage tried
---------------

A stage between the repair stage and fill (flow/scripts/trials/clock_diodes.tcl, not part of the
build) removed each diode of a clock net standing over 100 um from every other pin of its net,
removed the wires of those nets and routed them anew with ``detailed_route`` in a new session, in up
to six rounds. In a report-only mode (``CLOCK_DIODES_CHECK=1``) it failed on the rtl_mend_2 repair
output, naming ANTENNA_6958 at 509 um, which showed that its check fails on the bad input.

- Run 1: the router left 15 shorts; the script then had no check of the router's count and went
  on. The script was edited while OpenROAD was still reading it, and the run's end failed to parse
  (OpenROAD reads a script as it runs it).
- Run 2: the rounds removed only the signal net of each violation; the same 15 shorts stayed for
  rounds 3 to 6 and the stage failed.
- Run 3: the rounds removed both nets of each violation. Round 1 and 2 stopped at DRT-1231 (a pin
  without an access point) on reset pins of the receive rings, and the reset nets named
  (net25233, net25120, net25017, net24963) lost their wires. Round 3 still left 15 violations on
  the same nets: met1 shorts near (393.9, 1494.4) and (398.9, 1497.5) um between the leaf and two
  signal nets at the ``u_seg/u_input`` registers, and around (579.5, 712) to (579.7, 757) and (521,
  766) um between the reset net net25233, the clock net ``eng_clk_gate248_0_out`` and receive ring
  nets. The run was lost with the machine before it ended.

The router in a new session on the routed database is the same one whose DRT-1231 stops the repair
stage's rounds (flow/scripts/route_repair.tcl, detailed routing in rounds); it did not resolve pin
access at those registers here.

The mend adopted
----------------

The stage was dropped. The split itself now keeps antenna diodes out of the sinks: the halves are
made of the leaf's real sinks, and each diode then goes to the net of its nearest sink, so that it
stays beside the wire of the net it is on. The repair stage then checks every clock net and fails
if a diode stands over 100 um from every other pin of its net
(``route_repair_check_clock_diodes``, ``ROUTE_REPAIR_CLOCK_DIODE_REACH``), and lists such diodes again
before it writes its database. tests/route_repair/clock_diode_case.tcl shows the check passing on
a routed database and failing on it with one clock diode moved 300 um.

First build with the mend (rtl_mend_3, stopped)
-----------------------------------------------

A build from an empty build folder at 775507c on a new machine ran synthesis to detailed routing
(14:23 to 18:01; detailed routing took 2 h 14 min here, against 70 min for rtl_mend_2). Its tree
stage read +0.080 ns at ss, as rtl_mend_2's did. The repair stage started at 18:02 and stopped
after three minutes at its new check: ANTENNA_6950 to ANTENNA_6958 stood 512 to 520 um from every
other pin of ``eng_clk_trunk_1_1_first1_0_0_out`` after the split. That version measured distances
between cell middles, and the SRAM clock pin beside which these diodes stand lies hundreds of um
from the macro's middle, so the nearest sink it found was a register. The check stopped the stage
before any routing, as it should on such an input. Distances now run between the middles of the
pins' shapes, in the split and in the check; the case above passes with them on this build's
router database (5_2_route_drt.odb: 222 clock diodes, none over 100 um; one moved 300 um is caught).
The repair stage was started again at 20:10 with that change (31ec159). Its split took the leaf
at 0.424 ns of slew at ss into halves of 4 and 4 register and SRAM sinks, kept its 10 diodes on
the driver's net beside the pins they stand at, and its check read 222 clock diodes, none over
100 um from their nets' other pins. The run was stopped by hand at 20:16, before routing, at the
end of the session, so no layout with the mend exists yet.
