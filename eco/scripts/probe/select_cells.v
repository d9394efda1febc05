// Netlist of the select probe (eco/scripts/probe/select_cells.tcl)
module p (input r0, r1, r2, r3, input d0, d1, d2, d3, output xa, xb, xc, xd, xe);
  wire ta, tb1, tb2, tb, tc;
  // A: nor4_4 -> two buffers -> mux4_2 S1
  sky130_fd_sc_hd__nor4_4 a0 (.A(r0), .B(r1), .C(r2), .D(r3), .Y(ta));
  wire ta1, ta2;
  sky130_fd_sc_hd__buf_4 a1 (.A(ta), .X(ta1));
  sky130_fd_sc_hd__buf_8 a2 (.A(ta1), .X(ta2));
  sky130_fd_sc_hd__mux4_2 a3 (.A0(d0), .A1(d1), .A2(d2), .A3(d3), .S0(d0), .S1(ta2), .X(xa));
  // B: nor2 x2 -> nand2_4 -> buf_8 -> mux4_2 S1
  sky130_fd_sc_hd__nor2_2 b0 (.A(r0), .B(r1), .Y(tb1));
  sky130_fd_sc_hd__nor2_2 b1 (.A(r2), .B(r3), .Y(tb2));
  sky130_fd_sc_hd__nand2_4 b2 (.A(tb1), .B(tb2), .Y(tb));
  wire tbb;
  sky130_fd_sc_hd__buf_8 b3 (.A(tb), .X(tbb));
  sky130_fd_sc_hd__mux4_2 b4 (.A0(d0), .A1(d1), .A2(d2), .A3(d3), .S0(d0), .S1(tbb), .X(xb));
  // C: same test, mux2_2 late
  sky130_fd_sc_hd__mux2_2 c4 (.A0(d0), .A1(d1), .S(tbb), .X(xc));
  // D: mux2i_2 late
  sky130_fd_sc_hd__mux2i_2 d4 (.A0(d0), .A1(d1), .S(tbb), .Y(xd));
  // E: nand2_8 directly driving the loads
  wire te;
  sky130_fd_sc_hd__nand2_8 e2 (.A(tb1), .B(tb2), .Y(te));
  sky130_fd_sc_hd__mux2_4 e4 (.A0(d0), .A1(d1), .S(te), .X(xe));
endmodule
