Retry read 1: the retry count's slack through the timer copy's read
===================================================================

doc/spec.rst (ECO: exponential backoff) asks the base to keep at least 1.0 ns of slack from the
retry count's read outputs to the deadline flops, since the ECO's select sits there.
flow/scripts/retry_timing.tcl timed that budget from the records' retry flops, and read +2.974 ns
on the route_repair_5 layout (sign-off 6). The ECO's failing path (runs/eco_signoff_2.rst) does not
start at a retry flop but at the timer queue's head register, whose channel number selects the
record that the timer copy reads, so the script now also reports the worst path through the timer
copy's four retry read nets (u_table/copy_window[326] to [329]) into the deadline flops.

Runs: ``openroad -exit -threads 2 flow/scripts/retry_timing.tcl`` with ODB, SPEF (the sign-off
command's ss_100C_1v60 extraction of that database) and FLOW_VIEWS set, in the clone of
runs/route_repair_5.rst, with the script of this commit.

.. code-block:: text

   route_repair_5 base (818d25d4), sign-off 6's SPEF:
   retry to deadline: slack 2.974 ns, u_table/u_store/windows[861]$_DFF_PN0_/Q to u_table/u_store/windows[134]$_DFF_PN0_/D
   retry read to deadline: slack 0.071 ns, u_table/u_arb/queue[0].u_queue/out_data[25]$_DFFE_PN0P_/Q to u_table/u_store/windows[1212]$_DFF_PN0_/D

   ECO layout 7 (61926c30), ECO sign-off 2's SPEF:
   retry to deadline: slack 1.219 ns, u_table/u_store/windows[1663]$_DFF_PN0_/Q to u_table/u_store/windows[134]$_DFF_PN0_/D
   retry read to deadline: slack -1.373 ns, u_table/u_arb/queue[0].u_queue/out_data[25]$_DFFE_PN0P_/Q to u_table/u_store/windows[134]$_DFF_PN0_/D

   route_repair_5 base with RETRY_READ_OFFSET=400 (no such read net), exit code 1:
   FAIL retry timing: no net u_table/copy_window[400]

The base keeps +0.071 ns through the read, not the 1.0 ns that the specification asks for; the
+2.974 ns of the README's earlier figure came from the wrong start. On the ECO layout the same
measure reads -1.373 ns, 1.444 ns below the base. The target is open on the base of record
(signoff/pending, retry_read).
