// The deadline select of ECO layout 7 (commit 48c10ea), kept as the reference of eco/scripts/probe/select_equiv.sh
// Deadline of a timer expiry in the timer copy of the update
// One kit mux4 a bit takes BACKOFF and the retry test as its selects, which keeps the late retry
// count to a single cell level and the select to 16 cells. The retry test drives S1, the select of
// the mux4's second stage: at ss it reaches X in 0.89 ns where S0 takes 1.29 (mux4_2, 0.2 ns in,
// 20 fF out). The retry count settles late, after the table's read of the record.
module backoff_select_nor4 (
  input  logic        backoff,
  input  logic [3:0]  retry,
  input  logic [15:0] deadline_next,
  input  logic [15:0] deadline_double,
  input  logic [15:0] deadline_quad,
  output logic [15:0] deadline_timer
);

  logic first_retry;

  assign first_retry = retry == 4'd0;

  for (genvar i = 0; i < 16; i++) begin : bits
    sky130_fd_sc_hd__mux4_1 select (
      .A0(deadline_next[i]),
      .A1(deadline_quad[i]),
      .A2(deadline_next[i]),
      .A3(deadline_double[i]),
      .S0(backoff),
      .S1(first_retry),
      .X (deadline_timer[i])
    );
  end

endmodule
