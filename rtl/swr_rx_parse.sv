// Receive parser. A router segment's header is checked at once and compared with the channel's
// next expected number, and in the next cycle a data segment is given a reorder slot (an
// out-of-order one only while more than one slot is free). Payload words go to the reorder bank
// one cycle behind the port, and after the CRC word a good segment becomes a receive event. The
// port is held only while that event cannot enter the table's queue, never for want of a slot.
module swr_rx_parse
  import swr_pkg::*;
#(
  parameter int NUM_CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rtr_rx_valid,
  output logic        rtr_rx_ready,
  input  logic [31:0] rtr_rx_data,
  input  logic        rtr_rx_eop,

  input  window_t     windows [NUM_CHANNELS],

  input  logic        alloc_valid,
  input  logic [4:0]  alloc_slot,
  input  logic        free_many,
  output logic        alloc_take,
  output logic        slot_return,
  output logic [4:0]  slot_return_slot,

  output logic [1:0]  bank_wr_en,
  output logic [8:0]  bank_wr_addr,
  output logic [31:0] bank_wr_data,
  output logic        desc_wr_en,
  output logic [7:0]  desc_wr_addr,
  output logic [31:0] desc_wr_data,

  output logic        receive_valid,
  input  logic        receive_ready,
  output event_t      receive_event,

  output logic        crc_error,
  output logic        malformed
);

  typedef enum logic [1:0] {
    HEADER,
    BODY,
    DISCARD
  } state_t;

  // Encoding kept as written, so that the final netlist keeps these registers (doc/spec.rst, RTL freeze)
  (* fsm_encoding = "none" *) state_t      state;
  state_t      state_next;
  logic [31:0] header;
  logic [31:0] header_next;
  logic [5:0]  remaining;
  logic [5:0]  remaining_next;
  logic [4:0]  payload_word;
  logic [4:0]  payload_word_next;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [7:0]  value;
  logic [7:0]  value_next;
  logic        busy;
  logic        busy_next;
  logic        decide;
  logic        decide_next;
  logic        slot_valid;
  logic        slot_valid_next;
  logic [4:0]  slot;
  logic [4:0]  slot_next;

  logic        word_valid;
  logic        word_ready;
  logic [31:0] word;
  logic        word_eop;
  logic [15:0] crc_out;
  logic [3:0]  crc_bytes;

  logic [7:0]  head_channel;
  logic [7:0]  head_type;
  logic [7:0]  head_length;
  logic        head_data;
  logic        head_control;
  logic        head_bad;
  logic [5:0]  head_words;
  logic        is_data;
  logic        last_payload;
  logic [3:0]  keep;
  logic [31:0] keep_mask;
  logic        want_slot;
  logic [4:0]  slot_current;
  logic        header_synced;
  logic        header_expected;
  logic        slot_current_valid;
  window_t     record;

  logic        write_pending;
  logic [4:0]  write_word;
  logic [31:0] write_data;

  swr_skid #(.WIDTH(33)) u_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (rtr_rx_valid),
    .in_ready (rtr_rx_ready),
    .in_data  ({rtr_rx_eop, rtr_rx_data}),
    .out_valid(word_valid),
    .out_ready(word_ready),
    .out_data ({word_eop, word})
  );

  // header checks
  always_comb begin
    head_channel = word[31:24];
    head_type = word[23:16];
    head_length = word[7:0];
    head_data = (head_type == SEG_FIRST) | (head_type == SEG_MIDDLE) |
                (head_type == SEG_LAST) | (head_type == SEG_ONLY);
    head_control = (head_type == SEG_ACK) | (head_type == SEG_SYNC) | (head_type == SEG_SYNC_ACK);
    head_bad = 1'b1;
    head_words = 6'd1;
    if (head_data) begin
      head_bad = (head_length == 8'd0) | (head_length > 8'd128);
      head_words = 6'((head_length + 8'd3) >> 2) + 6'd1;
    end else if (head_control) begin
      head_bad = head_length != 8'd4;
      head_words = 6'd2;
    end else if (head_type == SEG_SYNC_REQ) begin
      head_bad = head_length != 8'd0;
      head_words = 6'd1;
    end
    if (head_channel >= 8'(NUM_CHANNELS)) begin
      head_bad = 1'b1;
    end
  end

  // body words
  assign is_data = (header[23:16] == SEG_FIRST) | (header[23:16] == SEG_MIDDLE) |
                   (header[23:16] == SEG_LAST) | (header[23:16] == SEG_ONLY);
  assign last_payload = remaining == 6'd2;
  assign record = windows[word[29:24]];

  always_comb begin
    keep = 4'b1111;
    if (is_data && last_payload) begin
      case (header[1:0])
        2'd1: keep = 4'b0001;
        2'd2: keep = 4'b0011;
        2'd3: keep = 4'b0111;
        default: keep = 4'b1111;
      endcase
    end
    for (int k = 0; k < 4; k++) begin
      keep_mask[8*k +: 8] = {8{keep[k]}};
    end
    crc_bytes = (state == HEADER) ? 4'b1111 : keep;
  end

  swr_crc16 u_crc (
    .crc_in ((state == HEADER) ? 16'hFFFF : crc),
    .data   (word),
    .byte_en(crc_bytes),
    .crc_out(crc_out)
  );

  // slot for a data segment, one cycle after its header
  assign want_slot = decide & is_data & header_synced & (header_expected ? alloc_valid : free_many);
  assign slot_current = want_slot ? alloc_slot : slot;
  assign slot_current_valid = want_slot | slot_valid;

  // state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      remaining <= '0;
      payload_word <= '0;
      crc <= 16'hFFFF;
      decide <= 1'b0;
      slot_valid <= 1'b0;
      slot <= '0;
      header <= '0;
      value <= '0;
      busy <= 1'b0;
      header_synced <= 1'b0;
      header_expected <= 1'b0;
    end else begin
      if (state == HEADER) begin
        header_synced <= record.rx_synced;
        header_expected <= word[15:8] == record.expected;
      end
      state <= state_next;
      remaining <= remaining_next;
      payload_word <= payload_word_next;
      crc <= crc_next;
      decide <= decide_next;
      slot_valid <= slot_valid_next;
      slot <= slot_next;
      header <= header_next;
      value <= value_next;
      busy <= busy_next;
    end
  end

  // next state
  always_comb begin
    state_next = state;
    remaining_next = remaining;
    payload_word_next = payload_word;
    crc_next = crc;
    decide_next = 1'b0;
    slot_valid_next = slot_valid;
    slot_next = slot;
    header_next = header;
    value_next = value;
    busy_next = busy;
    word_ready = 1'b1;
    alloc_take = 1'b0;
    slot_return = 1'b0;
    receive_valid = 1'b0;
    desc_wr_en = 1'b0;
    crc_error = 1'b0;
    malformed = 1'b0;

    if (want_slot) begin
      alloc_take = 1'b1;
      slot_valid_next = 1'b1;
      slot_next = alloc_slot;
    end

    case (state)
      HEADER: begin
        if (word_valid) begin
          if (head_bad || word_eop) begin
            malformed = 1'b1;
            if (word_eop) begin
              state_next = HEADER;
            end else begin
              state_next = DISCARD;
            end
          end else begin
            header_next = word;
            remaining_next = head_words;
            payload_word_next = '0;
            crc_next = crc_out;
            decide_next = 1'b1;
            slot_valid_next = 1'b0;
            state_next = BODY;
          end
        end
      end

      BODY: begin
        if (remaining == 6'd1) begin
          word_ready = receive_ready;
        end
        if (word_valid && word_ready) begin
          remaining_next = remaining - 6'd1;
          if (remaining != 6'd1) begin
            crc_next = crc_out;
            payload_word_next = payload_word + 5'd1;
            value_next = word[7:0];
            busy_next = word[8];
            if (word_eop) begin
              malformed = 1'b1;
              slot_return = slot_current_valid;
              slot_valid_next = 1'b0;
              state_next = HEADER;
            end
          end else if (!word_eop) begin
            malformed = 1'b1;
            slot_return = slot_current_valid;
            slot_valid_next = 1'b0;
            state_next = DISCARD;
          end else if (word != {16'h0000, crc}) begin
            crc_error = 1'b1;
            slot_return = slot_current_valid;
            slot_valid_next = 1'b0;
            state_next = HEADER;
          end else begin
            receive_valid = 1'b1;
            desc_wr_en = is_data & slot_current_valid;
            state_next = HEADER;
          end
        end
      end

      DISCARD: begin
        if (word_valid && word_eop) begin
          state_next = HEADER;
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  // receive event
  always_comb begin
    receive_event = '0;
    receive_event.channel = header[29:24];
    receive_event.seq = header[15:8];
    receive_event.value = value;
    receive_event.slot = {1'b0, slot_current};
    receive_event.flag = is_data ? slot_current_valid : busy;
    case (header[23:16])
      SEG_ACK: receive_event.kind = EV_ACK;
      SEG_SYNC: receive_event.kind = EV_SYNC;
      SEG_SYNC_ACK: receive_event.kind = EV_SYNC_ACK;
      SEG_SYNC_REQ: receive_event.kind = EV_SYNC_REQ;
      default: receive_event.kind = EV_DATA;
    endcase
  end

  assign slot_return_slot = slot_current;
  assign desc_wr_addr = {slot_current, 3'b000};
  assign desc_wr_data = header;

  // payload write, one cycle behind the port so the slot is known
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (state == BODY) & word_valid & word_ready & (remaining != 6'd1) & is_data;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= payload_word;
    write_data <= word & keep_mask;
  end

  always_comb begin
    bank_wr_en = '0;
    bank_wr_en[slot[4]] = write_pending & slot_valid;
  end
  assign bank_wr_addr = {slot[3:0], write_word};
  assign bank_wr_data = write_data;

endmodule
