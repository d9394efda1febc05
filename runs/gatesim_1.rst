Gate-level simulation 1: the synthesized netlist
=================================================

The sign-off command's gatesim check was run alone (``--only gatesim``) on two synthesized
netlists. The final netlist did not exist yet, so its half of the check stayed open both times.

.. list-table::
   :header-rows: 1

   * - netlist
     - bench runs passing on it
     - time
   * - 1_2_yosys.v of the CTS database of runs/cts_3.rst
     - 11 of 12 (test=sync fails from every start)
     - 210 s
   * - a new synthesis of the current RTL (commit e5b6fc3)
     - 12 of 12, from three random starts and from all ones
     - 158 s

.. code-block:: text

   fail synth/test=sync: fails from seed1, seed2, seed3, ones: BENCH FAIL ch9 sent SYNC at cycle
   14564, expected data 0: its SYNC_ACK ended at cycle 14512 and ONLY 0 was granted by cycle 14557,
   so the queued SYNC must be dropped at framing (cycle 14988, sync)

Cause
-----

The first netlist is older than the RTL. It was synthesized from the RTL of commit 5af4a06 for
runs/placement_2.rst and carried through the clock tree of runs/cts_3.rst, and that RTL is older
than commit 48805fb, which fixed exactly this failure in the RTL. The port traces of RTL and netlist
(``+trace``, test=sync, first random start) part at cycle 463 on rtr_tx: the old netlist frames a
SYNC header four cycles early, because its transmit scheduler lacks the wait for rtr_tx to drain
(``link_idle`` in swr_tx_sched.sv). The old netlist has no ``link_idle``, and its rtr_tx_valid feeds
no logic in swr_tx_sched. The RTL of 5af4a06, simulated with the same bench, fails with the same
message. With the new synthesis, test=sync matches the RTL's port trace on all 18,505 cycles, apart
from ahb_hrdata in cycles 1 to 36 (flops without reset, before the first read).

No RTL was changed. Every placement from route_2 on starts from the new synthesis.

What went unchecked
-------------------

- In an RTL build of the bench with Verilator's random initial state at seed 2
  (``+verilator+rand+reset+2 +verilator+seed+2``), the check at cycle 1 of the engine reset fails
  ("stream ready or valid not low in engine reset", tx_valid and rx_ready at 1), at the current
  RTL and at 5af4a06 alike. The sign-off command's runs do not use that start, and the netlist
  passes the bench from its own random starts. The likely cause is that Verilator starts the
  asynchronous-reset flops at random values and applies a reset that is low from time 0 only at
  the first edge, but this was not traced.
