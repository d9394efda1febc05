Antenna ECO 1: repair on the routed database (failed)
=====================================================

The routed layout of runs/route_3.rst breaks the antenna rule on 261 nets (runs/signoff_2.rst).
This trial ran flow/scripts/antenna_eco.tcl through ORFS (``make -f $FLOW_HOME/Makefile ... run
RUN_SCRIPT=flow/scripts/antenna_eco.tcl ANTENNA_ECO_ROUNDS=3``) on a copy of that run's
5_2_route.odb, in a clone of commit 2312aa3 on seven cores. The script is not part of
``make signoff``.

With diodes
-----------

.. code-block:: text

   [INFO ANT-0002] Found 261 net violations.
   [INFO ANT-0001] Found 311 pin violations.
   antenna eco: 261 nets over the ratio before repair
   [INFO GRT-0012] Found 261 antenna violations.
   [INFO GRT-0015] Inserted 656 diodes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 1495 violations.
       Completing 40% with 1495 violations.
   [ERROR DRT-1231] Pin u_table/u_store/windows\[1795\]$_DFF_PN0_/RESET_B does not have access point
   Error: antenna_eco.tcl, 23 DRT-1231

Detailed routing stopped about ten minutes after the start, in its first pass over the changed
nets, on the reset pin of a record flop; whether a new diode stood beside that flop was not
looked at. The Tcl error reads only ``DRT-1231``, so the script cannot take the pin from it and
retry with that net's wires destroyed; that needs the name from the log.

With jumpers
------------

The same script with ``repair_antennas -jumper_only``:

.. code-block:: text

   [INFO GRT-0012] Found 261 antenna violations.
   antenna eco: round 1 inserted no diode
   [INFO ANT-0002] Found 261 net violations.

On the routed database the command changed nothing and reported no insertion, so the loop ended.

Repair inside the routing stage
-------------------------------

The routing stage was then run again on the same 5_1_grt.odb with the flow's own repair after
detailed routing switched on (``make -f $FLOW_HOME/Makefile ... do-5_2_route
SKIP_ANTENNA_REPAIR_POST_DRT=0 MAX_REPAIR_ANTENNAS_ITER_DRT=2``, seven cores). Detailed routing
repeated runs/route_3.rst to 0 violations; the repair then works in the router's own session:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   [INFO GRT-0015] Inserted 656 diodes.
       Completing 30% with 3363 violations.
   [INFO DRT-0195] Start 4th optimization iteration.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 33 net violations.
   [INFO ANT-0001] Found 47 pin violations.
   [INFO GRT-0015] Inserted 164 diodes.

One round took 261 nets to 33 in about 22 minutes, with routing clean again and no DRT-1231. The
second round (164 diodes) ended with 6 nets over the ratio, as the stage's own final check shows:

.. code-block:: text

   [INFO ANT-0002] Found 6 net violations.
   [INFO ANT-0001] Found 6 pin violations.
   Elapsed time: 1:42:39[h:]min:sec. CPU time: user 38974.45 sys 25.69 (633%). Peak memory: 6269700KB.

The whole stage took 1 h 43 min against 52 min without repair. The effect of the 820 new diodes on
slew and timing is not known: no GDS or sign-off run was made from this database.

Result
------

Repair on a database read back from disk stopped in detailed routing, and jumpers did nothing.
Repair inside the routing stage works, down to 6 nets after two rounds: it is the change to make
in flow/route.mk, at the cost of about 25 minutes a round. The 261 nets of the released layout stay in signoff/pending until a run
with that setting has been through sign-off.
