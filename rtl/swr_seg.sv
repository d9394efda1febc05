// Segmenter. Each segment of a host message first takes a free transmit slot and then asks the
// table for a sequence number with an issue event. A granted segment is written word by word into
// its retransmit slot, its header goes to the slot descriptor after the last word, and the slot is
// handed to the scheduler. A refused segment retries, and a discarded one drains the message
// through tlast.
module swr_seg
  import swr_pkg::*;
#(
  parameter int NUM_CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [5:0]  s_axis_tdest,

  input  logic        alloc_valid,
  input  logic [5:0]  alloc_slot,
  output logic        alloc_take,

  output logic        issue_valid,
  input  logic        issue_ready,
  output event_t      issue_event,
  input  result_t     result,

  output logic [3:0]  bank_wr_en,
  output logic [8:0]  bank_wr_addr,
  output logic [31:0] bank_wr_data,
  output logic        desc_wr_en,
  output logic [7:0]  desc_wr_addr,
  output logic [31:0] desc_wr_data,

  output logic        done_valid,
  input  logic        done_ready,
  input  logic        done_released,
  output logic [5:0]  done_slot,
  output logic [5:0]  done_channel,
  output logic [7:0]  done_seq,

  output logic        writing,
  output logic [5:0]  writing_slot,
  output logic        slot_return,
  output logic [5:0]  slot_return_slot,
  output logic        message_discard
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    PAYLOAD,
    DONE,
    DISCARD
  } state_t;

  // Encoding kept as written, so that the final netlist keeps these registers (doc/spec.rst, RTL freeze)
  (* fsm_encoding = "none" *) state_t      state;
  state_t      state_next;
  logic        first;
  logic        first_next;
  logic [5:0]  channel;
  logic [5:0]  channel_next;
  logic [5:0]  slot;
  logic [5:0]  slot_next;
  logic [7:0]  seq;
  logic [7:0]  seq_next;
  logic [4:0]  word;
  logic [4:0]  word_next;

  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic [5:0]  beat_dest;
  logic        issue_result;
  logic        segment_end;
  logic [3:0]  keep;
  logic [31:0] keep_mask;
  logic [7:0]  segment_type;
  logic [7:0]  segment_length;

  swr_skid #(.WIDTH(43)) u_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (s_axis_tvalid),
    .in_ready (s_axis_tready),
    .in_data  ({s_axis_tdest, s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data ({beat_dest, beat_last, beat_keep, beat_data})
  );

  // state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      first <= 1'b1;
      channel <= '0;
      slot <= '0;
      seq <= '0;
      word <= '0;
    end else begin
      state <= state_next;
      first <= first_next;
      channel <= channel_next;
      slot <= slot_next;
      seq <= seq_next;
      word <= word_next;
    end
  end

  // segment header
  assign issue_result = result.valid & (result.kind == EV_ISSUE);
  assign segment_end = beat_last | (word == 5'd31);

  // Every beat but the last is taken as four bytes, whatever its keep says.
  always_comb begin
    keep = beat_last ? beat_keep : 4'b1111;
    for (int k = 0; k < 4; k++) begin
      keep_mask[8*k +: 8] = {8{keep[k]}};
    end
    case ({first, beat_last})
      2'b10: segment_type = SEG_FIRST;
      2'b11: segment_type = SEG_ONLY;
      2'b01: segment_type = SEG_LAST;
      default: segment_type = SEG_MIDDLE;
    endcase
    segment_length = {1'b0, word, 2'b00} + 8'(keep[0]) + 8'(keep[1]) + 8'(keep[2]) + 8'(keep[3]);
  end

  // next state and outputs
  always_comb begin
    state_next = state;
    first_next = first;
    channel_next = channel;
    slot_next = slot;
    seq_next = seq;
    word_next = word;
    beat_ready = 1'b0;
    alloc_take = 1'b0;
    issue_valid = 1'b0;
    bank_wr_en = '0;
    desc_wr_en = 1'b0;
    done_valid = 1'b0;
    slot_return = 1'b0;
    message_discard = 1'b0;

    case (state)
      IDLE: begin
        if (beat_valid) begin
          if (first) begin
            channel_next = beat_dest;
          end
          if (first && beat_dest >= 6'(NUM_CHANNELS)) begin
            message_discard = 1'b1;
            state_next = DISCARD;
          end else if (alloc_valid) begin
            alloc_take = 1'b1;
            slot_next = alloc_slot;
            state_next = ISSUE;
          end
        end
      end

      ISSUE: begin
        issue_valid = 1'b1;
        if (issue_ready) begin
          state_next = WAIT;
        end
      end

      WAIT: begin
        if (issue_result) begin
          if (result.issue_grant) begin
            seq_next = result.issue_seq;
            word_next = '0;
            state_next = PAYLOAD;
          end else if (result.issue_wait) begin
            state_next = ISSUE;
          end else begin
            slot_return = 1'b1;
            message_discard = 1'b1;
            state_next = DISCARD;
          end
        end
      end

      PAYLOAD: begin
        beat_ready = 1'b1;
        if (beat_valid) begin
          bank_wr_en[slot[5:4]] = 1'b1;
          word_next = word + 5'd1;
          if (segment_end) begin
            desc_wr_en = 1'b1;
            first_next = beat_last;
            state_next = DONE;
          end
        end
      end

      DONE: begin
        done_valid = 1'b1;
        if (done_ready) begin
          state_next = IDLE;
          // The window was aborted while this segment was written, so the message ends here.
          if (done_released) begin
            message_discard = 1'b1;
            first_next = 1'b1;
            if (!first) begin
              state_next = DISCARD;
            end
          end
        end
      end

      DISCARD: begin
        beat_ready = 1'b1;
        if (beat_valid && beat_last) begin
          first_next = 1'b1;
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // memory writes
  assign bank_wr_addr = {slot[3:0], word};
  assign bank_wr_data = beat_data & keep_mask;
  assign desc_wr_addr = {slot, 2'b00};
  assign desc_wr_data = {2'b00, channel, segment_type, seq, segment_length};

  always_comb begin
    issue_event = '0;
    issue_event.kind = EV_ISSUE;
    issue_event.channel = channel;
    issue_event.slot = slot;
    issue_event.flag = first;
  end

  assign done_slot = slot;
  assign done_channel = channel;
  assign done_seq = seq;
  assign writing = (state == ISSUE) | (state == WAIT) | (state == PAYLOAD) | (state == DONE);
  assign writing_slot = slot;
  assign slot_return_slot = slot;

endmodule
