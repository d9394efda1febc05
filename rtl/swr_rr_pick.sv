// Round-robin pick among requesting channels: the lowest requester above the pointer, else the
// lowest requester. The grant is one-hot and is built from prefix ORs, so that its depth grows
// with the logarithm of the channel count; the index is an OR of the grant bits. A priority loop
// over the channels gave a chain of 42 gates at 24 channels (runs/signoff_2.rst).
module swr_rr_pick #(
  parameter int N = 32
) (
  input  logic [N-1:0] request,
  input  logic [5:0]   pointer,
  output logic [N-1:0] grant,
  output logic [5:0]   index,
  output logic         valid
);

  logic [N-1:0] above;
  logic [N-1:0] high;
  logic [N-1:0] high_below;
  logic [N-1:0] all_below;
  logic         high_any;

  // Bit c is set when any bit below c is set (prefix OR in log2(N) levels)
  function automatic logic [N-1:0] below_or(input logic [N-1:0] bits);
    logic [N-1:0] prefix;
    prefix = bits;
    for (int distance = 1; distance < N; distance = distance * 2) begin
      prefix = prefix | (prefix << distance);
    end
    return prefix << 1;
  endfunction

  always_comb begin
    for (int c = 0; c < N; c++) begin
      above[c] = 6'(c) > pointer;
    end
    high = request & above;
    high_below = below_or(high);
    all_below = below_or(request);
    high_any = |high;
    grant = high_any ? (high & ~high_below) : (request & ~all_below);
    valid = |request;
    index = '0;
    for (int c = 0; c < N; c++) begin
      if (grant[c]) begin
        index = index | 6'(c);
      end
    end
  end

endmodule
