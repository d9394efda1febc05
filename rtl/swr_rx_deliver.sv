// In-order delivery to the host. Channels with segments between their oldest undelivered and next
// expected numbers are served in turn, one whole segment at a time: the slot comes from the
// channel's reorder ring, the descriptor gives type and length, and the payload is read from the
// reorder bank into a small output queue. After the last word is read the slot is freed and the
// oldest undelivered number moves on. A channel that adopted a SYNC in the middle of a message
// first gets an abort beat. Every return of a reorder slot to its pool is gathered here.
module swr_rx_deliver
  import swr_pkg::*;
#(
  parameter int NUM_CHANNELS = 32
) (
  input  logic                clk,
  input  logic                rst_n,

  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic [31:0]         m_axis_tdata,
  output logic [3:0]          m_axis_tkeep,
  output logic                m_axis_tlast,
  output logic [5:0]          m_axis_tdest,
  output logic [0:0]          m_axis_tuser,

  input  window_t             windows [NUM_CHANNELS],
  input  logic [7:0]          undelivered [NUM_CHANNELS],
  input  logic [7:0][4:0]     rx_rings [NUM_CHANNELS],
  input  result_t             result,
  input  logic                parse_return,
  input  logic [4:0]          parse_return_slot,

  output logic                desc_rd_en,
  output logic [7:0]          desc_rd_addr,
  input  logic [31:0]         desc_rd_data,
  output logic [1:0]          bank_rd_en,
  output logic [8:0]          bank_rd_addr,
  input  logic [1:0][31:0]    bank_rd_data,

  output logic                deliver_advance,
  output logic [5:0]          deliver_channel,
  output logic [RX_SLOTS-1:0] free_mask,
  output logic                aborted
);

  localparam int OUT_DEPTH = 6;
  localparam int OUT_START = 3;

  typedef enum logic [2:0] {
    IDLE,
    ABORT,
    DESC_READ,
    DESC_WAIT,
    HEADER,
    PAYLOAD,
    DRAIN,
    FINISH
  } state_t;

  typedef struct packed {
    logic        start;
    logic        finish;
    logic [5:0]  dest;
    logic        user;
    logic        last;
    logic [3:0]  keep;
    logic [31:0] data;
  } out_entry_t;

  // Encoding kept as written, so that the final netlist keeps these registers (doc/spec.rst, RTL freeze)
  (* fsm_encoding = "none" *) state_t                  state;
  state_t                  state_next;
  logic [NUM_CHANNELS-1:0] msg_open;
  logic [NUM_CHANNELS-1:0] abort_pending;
  logic [NUM_CHANNELS-1:0] ready_channels;
  // Encoding kept as written, so that the final netlist keeps these registers (doc/spec.rst, RTL freeze)
  (* fsm_encoding = "none" *) logic [5:0]              pointer;
  logic [5:0]              chosen;
  logic                    chosen_valid;
  logic [NUM_CHANNELS-1:0] chosen_grant;
  logic [4:0]              candidate_slot [NUM_CHANNELS];
  logic [4:0]              chosen_slot;
  logic                    chosen_abort;
  logic [5:0]              channel;
  logic [4:0]              slot;
  logic [7:0]              seg_type;
  logic [1:0]              tail_bytes;
  logic [5:0]              words;
  logic [5:0]              read_word;
  logic [5:0]              capture_word;
  logic [1:0]              read_pipe;
  logic                    read_issue;
  logic                    finish;
  logic                    abort_done;
  logic [7:0]              release_mask;
  logic [RX_SLOTS-1:0]     free_now;
  logic [7:0][4:0]         release_slots;

  out_entry_t              out_queue [OUT_DEPTH];
  logic [2:0]              out_head;
  logic [2:0]              out_tail;
  logic [2:0]              out_count;
  logic [2:0]              finish_count;
  logic                    out_push;
  out_entry_t              out_push_entry;
  out_entry_t              out_head_entry;
  logic                    out_pop;
  logic                    out_ready;

  // channels with work
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      window_t record;
      record = windows[c];
      ready_channels[c] = abort_pending[c] | (undelivered[c] != record.expected);
      candidate_slot[c] = rx_rings[c][undelivered[c][2:0]];
    end
  end

  swr_rr_pick #(.N(NUM_CHANNELS)) u_pick (
    .request(ready_channels),
    .pointer(pointer),
    .grant  (chosen_grant),
    .index  (chosen),
    .valid  (chosen_valid)
  );

  // The chosen channel's next slot and abort flag, as an AND-OR over the one-hot grant
  always_comb begin
    chosen_slot = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      chosen_slot = chosen_slot | (candidate_slot[c] & {5{chosen_grant[c]}});
    end
    chosen_abort = |(abort_pending & chosen_grant);
  end

  // state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pointer <= 6'(NUM_CHANNELS - 1);
      channel <= '0;
      slot <= '0;
      read_word <= '0;
      capture_word <= '0;
      read_pipe <= '0;
      words <= '0;
      seg_type <= '0;
      tail_bytes <= '0;
      msg_open <= '0;
      abort_pending <= '0;
    end else begin
      state <= state_next;
      read_pipe <= {read_pipe[0], read_issue};
      if (state == IDLE && chosen_valid) begin
        pointer <= chosen;
        channel <= chosen;
        slot <= chosen_slot;
      end
      if (state == HEADER) begin
        seg_type <= desc_rd_data[23:16];
        tail_bytes <= desc_rd_data[1:0];
        words <= 6'((desc_rd_data[7:0] + 8'd3) >> 2);
        read_word <= '0;
        capture_word <= '0;
      end
      if (read_issue) begin
        read_word <= read_word + 6'd1;
      end
      if (read_pipe[1]) begin
        capture_word <= capture_word + 6'd1;
      end
      if (finish) begin
        if (seg_type == SEG_FIRST || seg_type == SEG_MIDDLE) begin
          msg_open[channel] <= 1'b1;
        end
        if (seg_type == SEG_LAST || seg_type == SEG_ONLY) begin
          msg_open[channel] <= 1'b0;
        end
      end
      if (abort_done) begin
        abort_pending[channel] <= 1'b0;
        msg_open[channel] <= 1'b0;
      end
      if (result.valid && result.adopt && msg_open[result.channel]) begin
        abort_pending[result.channel] <= 1'b1;
      end
    end
  end

  // next state
  always_comb begin
    state_next = state;
    desc_rd_en = 1'b0;
    read_issue = 1'b0;
    finish = 1'b0;
    abort_done = 1'b0;
    out_push = 1'b0;
    out_push_entry = {1'b0, 1'b0, channel, 1'b0, 1'b0, 4'b1111, bank_rd_data[slot[4]]};

    case (state)
      IDLE: begin
        if (chosen_valid) begin
          if (chosen_abort) begin
            state_next = ABORT;
          end else begin
            state_next = DESC_READ;
          end
        end
      end

      ABORT: begin
        if (out_count != 3'(OUT_DEPTH)) begin
          out_push = 1'b1;
          out_push_entry = {1'b1, 1'b1, channel, 1'b1, 1'b1, 4'b0000, 32'h0};
          abort_done = 1'b1;
          state_next = IDLE;
        end
      end

      DESC_READ: begin
        desc_rd_en = 1'b1;
        state_next = DESC_WAIT;
      end

      DESC_WAIT: begin
        state_next = HEADER;
      end

      HEADER: begin
        state_next = PAYLOAD;
      end

      PAYLOAD: begin
        if (32'(out_count) + 32'(read_pipe[0]) + 32'(read_pipe[1]) < OUT_DEPTH) begin
          read_issue = 1'b1;
          if (read_word == words - 6'd1) begin
            state_next = DRAIN;
          end
        end
      end

      DRAIN: begin
        if (read_pipe == 2'b00) begin
          state_next = FINISH;
        end
      end

      FINISH: begin
        finish = 1'b1;
        state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // payload capture, a cycle after the bank's read register
    if (read_pipe[1]) begin
      out_push = 1'b1;
      out_push_entry.start = capture_word == 6'd0;
      if (capture_word == words - 6'd1) begin
        out_push_entry.finish = 1'b1;
        out_push_entry.last = (seg_type == SEG_LAST) | (seg_type == SEG_ONLY);
        case (tail_bytes)
          2'd1: out_push_entry.keep = 4'b0001;
          2'd2: out_push_entry.keep = 4'b0011;
          2'd3: out_push_entry.keep = 4'b0111;
          default: out_push_entry.keep = 4'b1111;
        endcase
      end
    end
  end

  assign aborted = abort_done;
  assign deliver_advance = finish;
  assign deliver_channel = channel;
  assign desc_rd_addr = {slot, 3'b000};
  assign bank_rd_addr = {slot[3:0], read_word[4:0]};

  always_comb begin
    bank_rd_en = '0;
    bank_rd_en[slot[4]] = read_issue;
    free_now = '0;
    free_now[slot] = finish;
    if (parse_return) begin
      free_now[parse_return_slot] = 1'b1;
    end
    if (result.valid && result.rx_slot_return) begin
      free_now[result.rx_slot] = 1'b1;
    end
    if (result.valid && result.rx_release) begin
      for (int i = 0; i < 8; i++) begin
        if (release_mask[i]) begin
          free_now[release_slots[3'(result.rx_base + 3'(i))]] = 1'b1;
        end
      end
    end
  end

  // Freed slots reach the pool a cycle later, which keeps the decode out of its lowest-free search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask <= '0;
    end else begin
      free_mask <= free_now;
    end
  end

  assign release_mask = result.rx_mask;
  assign release_slots = result.rx_slots;

  // output queue
  // A segment's first beat waits until three beats are queued or the segment is complete, so the
  // bank's read latency never leaves a gap inside a segment on the port.
  assign out_head_entry = out_queue[out_head];
  assign out_pop = (out_count != 3'd0) & out_ready &
                   ~(out_head_entry.start & (out_count < 3'(OUT_START)) & (finish_count == 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
      finish_count <= '0;
    end else begin
      if (out_push) begin
        out_tail <= (out_tail == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_tail + 3'd1;
      end
      if (out_pop) begin
        out_head <= (out_head == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_head + 3'd1;
      end
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
      finish_count <= finish_count + 3'(out_push & out_push_entry.finish) - 3'(out_pop & out_head_entry.finish);
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_queue[out_tail] <= out_push_entry;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(out_push && out_count == 3'(OUT_DEPTH) && !out_pop));

  swr_skid #(.WIDTH(44)) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (out_pop),
    .in_ready (out_ready),
    .in_data  ({out_head_entry.dest, out_head_entry.user, out_head_entry.last, out_head_entry.keep,
                out_head_entry.data}),
    .out_valid(m_axis_tvalid),
    .out_ready(m_axis_tready),
    .out_data ({m_axis_tdest, m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata})
  );

endmodule
