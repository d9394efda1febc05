// A wrong select for eco/scripts/probe/select_equiv.sh: the nor2/nand2 test with the mux4 inputs A1 and A3 left unswapped
// Deadline of a timer expiry in the timer copy of the update
// One kit mux4 a bit takes BACKOFF and the retry test as its selects, which keeps the late retry
// count to a single cell level and the select to 16 cells. The retry test drives S1, the select of
// the mux4's second stage: at ss it reaches X in 0.89 ns where S0 takes 1.29 (mux4_2, 0.2 ns in,
// 20 fF out). The retry count settles late, after the table's read of the record, with about
// 0.9 ns of slew at the test's inputs. The test is a tree of two nor2 and a nand2 (any retry bit
// set) rather than one nor4: at ss with 0.9 ns in, nor4_4 takes 2.19 ns into 100 fF where
// nor2_2 and nand2_4 take 1.35 ns together (OpenSTA on the kit's Liberty, runs/eco_layout_8.rst).
module backoff_select_unswapped (
  input  logic        backoff,
  input  logic [3:0]  retry,
  input  logic [15:0] deadline_next,
  input  logic [15:0] deadline_double,
  input  logic [15:0] deadline_quad,
  output logic [15:0] deadline_timer
);

  logic none_low, none_high, later_retry;

  sky130_fd_sc_hd__nor2_2 retry_low (.A(retry[0]), .B(retry[1]), .Y(none_low));
  sky130_fd_sc_hd__nor2_2 retry_high (.A(retry[2]), .B(retry[3]), .Y(none_high));
  sky130_fd_sc_hd__nand2_4 retry_any (.A(none_low), .B(none_high), .Y(later_retry));

  for (genvar i = 0; i < 16; i++) begin : bits
    sky130_fd_sc_hd__mux4_1 select (
      .A0(deadline_next[i]),
      .A1(deadline_quad[i]),
      .A2(deadline_next[i]),
      .A3(deadline_double[i]),
      .S0(backoff),
      .S1(later_retry),
      .X (deadline_timer[i])
    );
  end

endmodule
