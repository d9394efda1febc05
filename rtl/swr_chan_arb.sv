// Event queues and arbiter in front of the channel table, with each queue head shown to the table
module swr_chan_arb
  import swr_pkg::*;
#(
  parameter int NUM_CHANNELS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    timer_valid,
  output logic                    timer_ready,
  input  event_t                  timer_event,
  input  logic                    command_valid,
  output logic                    command_ready,
  input  event_t                  command_event,
  input  logic                    receive_valid,
  output logic                    receive_ready,
  input  event_t                  receive_event,
  input  logic                    issue_valid,
  output logic                    issue_ready,
  input  event_t                  issue_event,

  output logic [3:0]              head_valid,
  output event_t                  head_event [4],
  output logic [NUM_CHANNELS-1:0] head_select [4],
  output logic [3:0]              grant,
  output logic                    grant_valid,
  output logic [NUM_CHANNELS-1:0] grant_select,
  output logic                    waiting
);

  localparam int SOURCES = 4;

  // event bits that each source sets, and the constant bits it leaves
  // The timer sets only channel and flag, a command leaves slot, seq and flag at zero, and an issue
  // leaves seq and value at zero, so their queues store only the rest.
  // fields: kind, channel, seq, value, slot, flag
  localparam event_t TIMER_USED = {4'h0, 6'h3F, 8'h00, 8'h00, 6'h00, 1'b1};
  localparam event_t COMMAND_USED = {4'hF, 6'h3F, 8'h00, 8'hFF, 6'h00, 1'b0};
  localparam event_t RECEIVE_USED = {4'hF, 6'h3F, 8'hFF, 8'hFF, 6'h1F, 1'b1};
  localparam event_t ISSUE_USED = {4'h0, 6'h3F, 8'h00, 8'h00, 6'h3F, 1'b1};
  // per source, issue down to timer
  localparam logic [SOURCES*EVENT_BITS-1:0] SOURCE_USED = {
    ISSUE_USED,
    RECEIVE_USED,
    COMMAND_USED,
    TIMER_USED
  };
  localparam logic [SOURCES*EVENT_BITS-1:0] SOURCE_FIXED = {
    {EV_ISSUE, 29'h0},
    33'h0,
    33'h0,
    {EV_TIMER, 29'h0}
  };

  function automatic int used_bits(input event_t used);
    used_bits = 0;
    for (int b = 0; b < EVENT_BITS; b++) begin
      used_bits += int'(used[b]);
    end
  endfunction

  logic [SOURCES-1:0]                    source_valid;
  logic [SOURCES-1:0]                    source_ready;
  event_t                                source_event [SOURCES];
  logic [SOURCES-1:0]                    queue_valid;
  logic [SOURCES-1:0]                    queue_take;
  logic [NUM_CHANNELS-1:0]               queue_select [SOURCES];
  event_t                                queue_event [SOURCES];
  logic                                  timer_hold;
  logic [1:0]                            last_other;
  logic [1:0]                            other_order [3];

  // sources, timer first
  // After a timer grant the timer queue takes no new event while another source waits, so the timer
  // gets at most every second cycle. An expired channel can raise an event in every cycle and would
  // otherwise keep the other queues waiting. The sweep just stays on its channel for that cycle.
  assign timer_hold = queue_valid[0] & (|queue_valid[SOURCES-1:1]);
  assign source_valid = {issue_valid, receive_valid, command_valid, timer_valid & ~timer_hold};
  assign source_event[0] = timer_event;
  assign source_event[1] = command_event;
  assign source_event[2] = receive_event;
  assign source_event[3] = issue_event;
  assign timer_ready = source_ready[0] & ~timer_hold;
  assign command_ready = source_ready[1];
  assign receive_ready = source_ready[2];
  assign issue_ready = source_ready[3];

  // two-entry queues with the channel decoded
  for (genvar s = 0; s < SOURCES; s++) begin : queue
    localparam event_t USED = SOURCE_USED[s*EVENT_BITS +: EVENT_BITS];
    localparam int FIELD_BITS = used_bits(USED);

    logic [NUM_CHANNELS-1:0] decoded;
    event_t                  source;
    logic [FIELD_BITS-1:0]   fields_in;
    logic [FIELD_BITS-1:0]   fields_out;

    assign source = source_event[s];

    always_comb begin
      decoded = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        decoded[c] = source.channel == 6'(c);
      end
    end

    // pack and unpack the used bits
    always_comb begin
      int k;
      k = 0;
      fields_in = '0;
      queue_event[s] = SOURCE_FIXED[s*EVENT_BITS +: EVENT_BITS];
      for (int b = 0; b < EVENT_BITS; b++) begin
        if (USED[b]) begin
          fields_in[k] = source[b];
          queue_event[s][b] = fields_out[k];
          k++;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     !source_valid[s] ||
                     (source & ~USED) == (SOURCE_FIXED[s*EVENT_BITS +: EVENT_BITS] & ~USED));

    swr_skid #(.WIDTH(NUM_CHANNELS + FIELD_BITS)) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (source_valid[s]),
      .in_ready (source_ready[s]),
      .in_data  ({decoded, fields_in}),
      .out_valid(queue_valid[s]),
      .out_ready(queue_take[s]),
      .out_data ({queue_select[s], fields_out})
    );
  end

  // grant: the timer, else command, receive and issue in turn after the last one granted
  always_comb begin
    case (last_other)
      2'd1: other_order = '{2'd2, 2'd3, 2'd1};
      2'd2: other_order = '{2'd3, 2'd1, 2'd2};
      default: other_order = '{2'd1, 2'd2, 2'd3};
    endcase
  end

  always_comb begin
    queue_take = '0;
    if (queue_valid[0]) begin
      queue_take[0] = 1'b1;
    end else begin
      for (int k = 2; k >= 0; k--) begin
        if (queue_valid[other_order[k]]) begin
          queue_take = '0;
          queue_take[other_order[k]] = 1'b1;
        end
      end
    end

    grant_select = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (queue_take[s]) begin
        grant_select = grant_select | queue_select[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_other <= 2'd3;
    end else begin
      for (int s = 1; s < SOURCES; s++) begin
        if (queue_take[s]) begin
          last_other <= 2'(s);
        end
      end
    end
  end

  assign grant_valid = |queue_valid;
  assign waiting = |queue_valid;
  assign grant = queue_take;
  assign head_valid = queue_valid;
  assign head_event = queue_event;
  assign head_select = queue_select;

endmodule
