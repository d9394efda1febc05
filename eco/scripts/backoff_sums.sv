// Backoff deadlines from the sweep's now and the TIMEOUT register, capped at the largest TIMEOUT
module backoff_sums (
  input  logic [15:0] now,
  input  logic [11:0] timeout,
  output logic [15:0] deadline_double,
  output logic [15:0] deadline_quad
);

  logic [11:0] timeout_ticks;
  logic [11:0] timeout_double;
  logic [11:0] timeout_quad;

  assign timeout_ticks = (timeout == 12'd0) ? 12'd1 : timeout;
  assign timeout_double = timeout_ticks[11] ? 12'hFFF : {timeout_ticks[10:0], 1'b0};
  assign timeout_quad = (timeout_ticks[11:10] != 2'd0) ? 12'hFFF : {timeout_ticks[9:0], 2'b00};
  // The sums are the same as now + 16'(timeout_double) and now + 16'(timeout_quad) in the
  // patched swr_sweep.sv, as prefix adders of kit cells (eco/scripts/gen_prefix_add.py).
  backoff_add add_double (.a(now), .b(timeout_double), .sum(deadline_double));
  backoff_add add_quad (.a(now), .b(timeout_quad), .sum(deadline_quad));

endmodule
