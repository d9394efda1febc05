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

Result
------

Neither trial repaired an antenna, and no database was written. The 261 nets stay in
signoff/pending. Next: repair after detailed routing inside the routing stage itself
(``SKIP_ANTENNA_REPAIR_POST_DRT = 0`` with ``MAX_REPAIR_ANTENNAS_ITER_DRT``), where the router
keeps its pin access from the full route, or destroy the failing net's wires by name from the log
and route again.
