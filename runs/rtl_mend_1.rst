rtl_mend_1: the base laid out with the grant, resend and reset mends, and sign-off 8
=====================================================================================

The RTL of commit 9ec0dab bounds the table's grants (the timer gets at most every second cycle
while another source waits, and command, receive and issue go in turn), keeps a number from being
resent while a copy of it is still inside the block, fails a channel at the retry limit before the
nothing-to-resend test, and makes the AHB slave wait for the engine's state after a fabric reset
(doc/design_review.rst, Review of the grant, resend and reset mends). The base was built from an
empty build folder by ``make -k signoff-base``, started at 17:10 with the flow inputs otherwise
unchanged since clock_plan_1. The bench of the working tree at the sign-off step held the new cases
(commits up to 54541b7).

Stages
------

Times are from the databases' file dates (17:10 start, GDS at 20:25).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS at ss
     - notes
   * - synthesis, floorplan, placement
     - 21 min
     - -0.78 ns during repair
     - 64,444 cells after synthesis
   * - tree stage
     - 5 min
     - +0.098 ns (margin 0.4)
     - clock_plan_1 read -0.676 ns here
   * - global route
     - 11 min
     - -0.645 ns with margin
     - no overflow, 29.9% of the resources used
   * - detailed route
     - 71 min
     - -0.249 ns extracted
     - 523 diodes, 0 violations
   * - repair after routing
     - 83 min
     - +0.129 ns estimate, +0.051 ns routed
     - every net routed anew, 0 violations, 0 antenna nets, no diode on a run

The layout: 6_final.odb ``6cb13af9``, DEF ``8735f87e``, netlist ``4f09fa8e``, GDS ``db825265``
(SHA-256, first 8 digits), router database 5_2_route_drt.odb ``6caa714a``; picture
runs/rtl_mend_1.png (met2 red, met3 green).

Sign-off 8
----------

``signoff run signoff/swr_engine.toml`` (the make step, 1,843 s) read SIGNOFF FAIL with 27 checks
passed:

::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_rtx_bank[0].u_sram/u_macro/addr0[8] 1.027 ns (at most 1)
           fail slew/shift/ss_100C_1v60: the same pin
   FAIL  slack        45 of 46 items passed
           fail pending/*: nothing fails under the pending row swr_engine:slack: remove the row
   FAIL  record       22 of 23 items passed
           fail excepted_endpoints: 15964, recorded as 15816 (within 0.02)

Setup at ss meets for the first time (+0.051 ns, TNS 0), hold +0.094 ns, the clocks check passes
(clock-pin slew at tt 139.9 ps), antennas, DRC and LVS pass, power 110.5 mW, IR drop 0.07%. The
slack row was removed from signoff/pending, and runs/signoff.csv was renewed by
``signoff run ... --only exceptions,slack,placement,power,size,constrained,routing,bench,goals,record --record``
with its own --out (SIGNOFF PARTIAL, 9 passed). No full run has been made since, so the verdict
with the renewed pending list is not on record.

The own steps:

::

   FAIL xprop             exit 2    XPROP FAIL: Icarus cannot read the RTL in rtl (iverilog exit 134)
   PASS trace             exit 0    9508 cycles match the reference table RTL
   PASS scan              exit 0    SCAN PASS
   FAIL clock-slow-func   exit 1    insertion delay 3.585 ns, skew 0.639 ns; mean arrival 3.277 ns
   FAIL clock-slow-shift  exit 1    the same
   PASS clock-fast-func   exit 0    1.307 ns, 0.220 ns; mean arrival 1.207 ns
   PASS clock-fast-shift  exit 0    the same
   PASS floorplan         exit 0    61 passed, 0 failed

Icarus aborted on a field select of an unpacked array element in the scheduler's new leaving
queue. Commit a97e8da copies the entries out, and tests/xprop/run.sh then passes; ``signoff run
--only design,equiv,rtl`` at that commit passes against this layout's netlists. Yosys numbers
that text's netlist differently, so from a97e8da on the layout is not rebuilt byte for byte.

The steps added after the run started were run by hand on the same database and SPEF:

::

   FAIL sram slew ss func: worst 1.027 ns at u_rtx_bank\[0\].u_sram/u_macro/addr0[8], 21 of 172 pins over 0.50 ns
   PASS eng_clk typical func: insertion delay 1.982 ns, skew 0.329 ns, mean arrival 1.827 ns

The shift run of the SRAM slew check was not made. flow/scripts/retry_timing.tcl reads +0.540 ns
from the timer copy's read of the retry count to the deadline flops (+0.168 ns on clock_plan_1)
and +2.623 ns from the retry flops.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - clock_plan_1, sign-off 7
     - rtl_mend_1, sign-off 8
   * - setup WNS at ss
     - -0.051 ns (11 endpoints)
     - +0.051 ns
   * - hold
     - +0.102 ns
     - +0.094 ns
   * - own clock check at ss
     - 3.618 ns, 0.858 ns
     - 3.585 ns, 0.639 ns
   * - SRAM pin slew at ss
     - not measured
     - 1.027 ns
   * - retry read
     - +0.168 ns
     - +0.540 ns
   * - cells after synthesis
     - 64,144
     - 64,444

Cause and next step: the flow's SRAM run-time views delete the Liberty's 0.04 ns cap, and OpenSTA
applies the library's default_max_transition of 0.5 ns to outputs only, so the flow's repair holds
the address and mask pins to the SDC's 1.0 ns. Views that keep a 0.5 ns cap go into the next
layout. Not done here: a clean build at a97e8da, the hand-off views, a release run and the layout
ECO on this base.
