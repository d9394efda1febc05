--- a/rtl/swr_chan_table.sv
+++ b/rtl/swr_chan_table.sv
@@ -28,6 +28,9 @@
   input  event_t          issue_event,
 
   input  logic [15:0]     deadline_next,
+  input  logic [15:0]     deadline_double,
+  input  logic [15:0]     deadline_quad,
+  input  logic            backoff,
   input  logic [15:0]     rearm_deadline,
   input  logic            rearm_expired,
   input  logic [3:0]      retry_limit,
@@ -244,6 +247,9 @@
       .undelivered      (copy_undelivered[s]),
       .deadline_passed  (copy_deadline_passed[s]),
       .deadline_next    (deadline_next),
+      .deadline_double  (deadline_double),
+      .deadline_quad    (deadline_quad),
+      .backoff          (backoff),
       .retry_limit      (retry_limit),
       .resendable       (resendable),
       .resend_room      (resend_room),
--- a/rtl/swr_chan_update.sv
+++ b/rtl/swr_chan_update.sv
@@ -17,6 +17,9 @@
   input  logic [7:0]      undelivered,
   input  logic            deadline_passed,
   input  logic [15:0]     deadline_next,
+  input  logic [15:0]     deadline_double,
+  input  logic [15:0]     deadline_quad,
+  input  logic            backoff,
   input  logic [3:0]      retry_limit,
   input  logic [TX_SLOTS-1:0] resendable,
   input  logic            resend_room,
@@ -57,6 +60,7 @@
   logic       abort;
   logic       restart;
   logic [7:0] restart_id;
+  logic [15:0] deadline_timer;
 
   assign parked = window.parked;
   assign acknowledged = window.ack_map;
@@ -92,6 +96,17 @@
                 (event_in.seq == window.expected) & (window.parked == 8'd0);
   end
 
+  // deadline of a timer expiry
+  // Every expiry that renews takes the timeout of the count that a resend leaves, one above the
+  // record's, even when it has nothing to resend. The deadline then never waits on the resend test,
+  // which settles last in the table's cycle.
+  always_comb begin
+    deadline_timer = deadline_next;
+    if (KINDS[EV_TIMER] && backoff) begin
+      deadline_timer = (window.retry == 4'd0) ? deadline_double : deadline_quad;
+    end
+  end
+
   // in-order run over parked numbers
   always_comb begin
     logic all_parked;
@@ -172,7 +187,7 @@
                 result.failed = 1'b1;
               end else begin
                 window_new.retry = window.retry + 4'd1;
-                window_new.deadline = deadline_next;
+                window_new.deadline = deadline_timer;
                 deadline_renewed = 1'b1;
                 result.request_sync = 1'b1;
               end
@@ -234,11 +249,11 @@
                 abort = 1'b1;
                 result.failed = 1'b1;
               end else if (resend_mask == 8'd0) begin
-                window_new.deadline = deadline_next;
+                window_new.deadline = deadline_timer;
                 deadline_renewed = 1'b1;
               end else begin
                 window_new.retry = window.retry + 4'd1;
-                window_new.deadline = deadline_next;
+                window_new.deadline = deadline_timer;
                 deadline_renewed = 1'b1;
                 result.tx_mask = resend_mask;
                 result.resend = 1'b1;
--- a/rtl/swr_engine.sv
+++ b/rtl/swr_engine.sv
@@ -118,6 +118,9 @@
   logic            issue_ready;
   event_t          issue_event;
   logic [15:0]     deadline_next;
+  logic [15:0]     deadline_double;
+  logic [15:0]     deadline_quad;
+  logic            backoff;
   logic [15:0]     rearm_deadline;
   logic            rearm_expired;
   logic [3:0]      retry_limit;
@@ -152,6 +155,9 @@
     .issue_ready    (issue_ready),
     .issue_event    (issue_event),
     .deadline_next  (deadline_next),
+    .deadline_double(deadline_double),
+    .deadline_quad  (deadline_quad),
+    .backoff        (backoff),
     .rearm_deadline (rearm_deadline),
     .rearm_expired  (rearm_expired),
     .retry_limit    (retry_limit),
@@ -192,6 +198,8 @@
     .result       (result),
     .bundle_done  (bundle_done),
     .deadline_next(deadline_next),
+    .deadline_double(deadline_double),
+    .deadline_quad(deadline_quad),
     .rearm_deadline(rearm_deadline),
     .rearm_expired(rearm_expired),
     .counter_clear(counter_clear),
@@ -505,6 +513,7 @@
     .timeout      (timeout),
     .prescale     (prescale),
     .retry_limit  (retry_limit),
+    .backoff      (backoff),
     .counter_clear(counter_clear),
     .command_valid(command_valid),
     .command_ready(command_ready),
--- a/rtl/swr_regs.sv
+++ b/rtl/swr_regs.sv
@@ -17,6 +17,7 @@
   output logic [11:0] timeout,
   output logic [15:0] prescale,
   output logic [3:0]  retry_limit,
+  output logic        backoff,
   output logic        counter_clear,
 
   output logic        command_valid,
@@ -81,10 +82,12 @@
       timeout <= 12'h064;
       prescale <= 16'h0051;
       retry_limit <= 4'h8;
+      backoff <= 1'b0;
       channel_select <= '0;
       irq_enable <= '0;
     end else if (write) begin
       case (reg_addr)
+        12'h008: backoff <= reg_wdata[1];
         12'h00C: timeout <= reg_wdata[11:0];
         12'h010: prescale <= reg_wdata[15:0];
         12'h014: retry_limit <= reg_wdata[3:0];
@@ -219,6 +222,7 @@
     case (reg_addr)
       12'h000: reg_rdata = ID_VALUE;
       12'h004: reg_rdata = {8'd0, 8'(RX_SLOTS), 8'(TX_SLOTS), 8'(NUM_CHANNELS)};
+      12'h008: reg_rdata = {30'd0, backoff, 1'b0};
       12'h00C: reg_rdata = {20'd0, timeout};
       12'h010: reg_rdata = {16'd0, prescale};
       12'h014: reg_rdata = {28'd0, retry_limit};
--- a/rtl/swr_sweep.sv
+++ b/rtl/swr_sweep.sv
@@ -26,6 +26,8 @@
   input  logic        bundle_done,
 
   output logic [15:0] deadline_next,
+  output logic [15:0] deadline_double,
+  output logic [15:0] deadline_quad,
   output logic [15:0] rearm_deadline,
   output logic        rearm_expired,
 
@@ -38,6 +40,8 @@
   logic [15:0] tick_length;
   logic        tick;
   logic [11:0] timeout_ticks;
+  logic [11:0] timeout_double;
+  logic [11:0] timeout_quad;
   logic [5:0]  pointer;
   logic [5:0]  pointer_following;
   logic [15:0] now_following;
@@ -87,6 +91,16 @@
     end
   end
 
+  // backoff deadlines, capped at the largest TIMEOUT
+  // Both sums stay combinational beside the registered now + T, so the ECO adds no flop here. Only a
+  // timer event takes them, and it renews a channel that the pointer has already left, so the
+  // renewed path below never sees them. The table's re-arm test compares whole deadlines, so it
+  // falls back to the event's flag for them.
+  assign timeout_double = timeout_ticks[11] ? 12'hFFF : {timeout_ticks[10:0], 1'b0};
+  assign timeout_quad = (timeout_ticks[11:10] != 2'd0) ? 12'hFFF : {timeout_ticks[9:0], 2'b00};
+  assign deadline_double = now + 16'(timeout_double);
+  assign deadline_quad = now + 16'(timeout_quad);
+
   function automatic logic passed(input logic [15:0] time_now, input logic [15:0] deadline);
     return 16'(time_now - deadline) < 16'h8000;
   endfunction
@@ -150,6 +164,8 @@
   assign visited_passed_tick = renewed ? renewed_passed_tick : fetched_passed_tick;
 
   assert property (@(posedge clk) disable iff (!rst_n) visited_deadline == visited_window.deadline);
+  // no timer event's write reaches the renewed path
+  assert property (@(posedge clk) disable iff (!rst_n) !(renewed && result.valid && result.kind == EV_TIMER));
   assert property (@(posedge clk) disable iff (!rst_n)
                    visited_passed == passed(now, visited_deadline) &&
                    timer_event.flag == passed(now_next, visited_deadline));
