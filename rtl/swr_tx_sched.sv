// Transmit scheduler and framer. It takes control segments from the ACK builder, resends from the
// bundles that timer events leave, and new segments from the segmenter, in turn so that none can
// starve. A data segment's header comes from its slot descriptor and its payload from the
// retransmit bank, and the CRC is formed over the words as they enter the output queue. The
// scheduler also keeps each transmit slot's lifetime bits and returns a released slot to the pool
// only once it is no longer being written, queued or sent.
module swr_tx_sched
  import swr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  output logic              rtr_tx_valid,
  input  logic              rtr_tx_ready,
  output logic [31:0]       rtr_tx_data,
  output logic              rtr_tx_eop,

  input  logic              done_valid,
  output logic              done_ready,
  output logic              done_released,
  input  logic [5:0]        done_slot,
  input  logic [5:0]        done_channel,
  input  logic [7:0]        done_seq,
  input  logic              writing,
  input  logic [5:0]        writing_slot,
  input  logic              slot_return,
  input  logic [5:0]        slot_return_slot,
  input  result_t           result,

  input  logic              control_valid,
  output logic              control_take,
  input  logic [31:0]       control_header,
  input  logic [31:0]       control_payload,
  input  logic              control_has_payload,
  input  logic              control_stale,

  output logic              desc_rd_en,
  output logic [7:0]        desc_rd_addr,
  input  logic [31:0]       desc_rd_data,
  output logic [3:0]        bank_rd_en,
  output logic [8:0]        bank_rd_addr,
  input  logic [3:0][31:0]  bank_rd_data,

  output logic [TX_SLOTS-1:0] free_mask,
  output logic              bundle_done,
  output logic [TX_SLOTS-1:0] resendable,
  output logic              resend_room,
  output logic              sent_new,
  output logic              sent_resend,
  output logic              sent_control
);

  localparam int NEW_DEPTH = 4;
  localparam int OUT_DEPTH = 6;
  localparam int OUT_START = 3;
  localparam int LEAVING_DEPTH = 4;

  typedef enum logic [3:0] {
    IDLE,
    DESC_READ,
    DESC_WAIT,
    HEADER,
    PAYLOAD,
    DRAIN,
    CONTROL_HEADER,
    CONTROL_PAYLOAD,
    CRC
  } state_t;

  typedef struct packed {
    logic [5:0] slot;
    logic [5:0] channel;
    logic [7:0] seq;
  } new_entry_t;

  typedef struct packed {
    logic [5:0]      channel;
    logic [7:0]      first;
    logic [7:0]      mask;
    logic [7:0][5:0] slots;
  } bundle_t;

  typedef struct packed {
    logic        start;
    logic        eop;
    logic [31:0] data;
  } out_entry_t;

  typedef struct packed {
    logic       data;
    logic [5:0] slot;
  } leaving_t;

  // slot bookkeeping
  logic [TX_SLOTS-1:0] complete;
  logic [TX_SLOTS-1:0] released;
  logic [TX_SLOTS-1:0] new_queued;
  logic [TX_SLOTS-1:0] resend_queued;
  logic [TX_SLOTS-1:0] release_now;
  logic [TX_SLOTS-1:0] resend_push;
  logic [TX_SLOTS-1:0] released_next;
  logic [TX_SLOTS-1:0] new_queued_next;
  logic [TX_SLOTS-1:0] resend_queued_next;
  logic [TX_SLOTS-1:0] sending;
  logic [TX_SLOTS-1:0] sending_next;
  logic [TX_SLOTS-1:0] held_next;
  logic [TX_SLOTS-1:0] free_now;
  logic                done_fire;
  logic                writing_ends;
  logic                in_flight;
  logic [5:0]          flight_slot;
  logic                send_end;

  // queues
  new_entry_t new_queue [NEW_DEPTH];
  new_entry_t new_first;
  logic [1:0] new_head;
  logic [1:0] new_tail;
  logic [2:0] new_count;
  logic       new_pop;
  logic       new_push;

  bundle_t    bundles [RESEND_BUNDLES];
  bundle_t    bundle_in;
  bundle_t    bundle_first;
  bundle_t    bundle_left;
  logic [7:0] bundle_mask;
  logic [7:0][5:0] bundle_slots;
  logic [7:0][5:0] bundle_in_slots;
  logic [7:0] result_mask;
  logic [7:0][5:0] result_slots;
  logic [1:0] bundle_head;
  logic [1:0] bundle_tail;
  logic [2:0] bundle_count;
  logic       bundle_pick;
  logic [2:0] bundle_index;
  logic [7:0] bundle_rest;

  // framer
  // Encoding kept as written, so that the final netlist keeps these registers (doc/spec.rst, RTL freeze)
  (* fsm_encoding = "none" *) state_t      state;
  state_t      state_next;
  // Encoding kept as written, so that the final netlist keeps these registers (doc/spec.rst, RTL freeze)
  (* fsm_encoding = "none" *) logic [1:0]  last_class;
  logic [1:0]  last_class_next;
  logic [1:0]  class_order [3];
  logic        flight_resend;
  logic [5:0]  flight_channel;
  logic [7:0]  flight_seq;
  logic [5:0]  pick_slot;
  logic [5:0]  pick_channel;
  logic [7:0]  pick_seq;
  logic        pick_resend;
  logic        pick_data;
  logic        pick_control;
  logic [5:0]  words;
  logic [5:0]  read_word;
  logic [5:0]  capture_word;
  logic [1:0]  read_pipe;
  logic [1:0]  tail_bytes;
  logic        read_issue;
  logic [15:0] crc;
  logic [15:0] crc_out;
  logic [31:0] control_payload_held;
  logic        control_payload_valid;
  logic        control_checked;
  logic        link_idle;

  // output queue
  out_entry_t  out_queue [OUT_DEPTH];
  logic [2:0]  out_head;
  logic [2:0]  out_tail;
  logic [2:0]  out_count;
  logic        out_push;
  out_entry_t  out_push_entry;
  out_entry_t  out_head_entry;
  logic [3:0]  out_push_bytes;
  logic        out_pop;
  logic        out_ready;
  logic [2:0]  eop_count;

  // segments whose last word is queued, in port order
  leaving_t    leaving [LEAVING_DEPTH];
  leaving_t    leaving_first;
  logic [1:0]  leaving_head;
  logic [1:0]  leaving_tail;
  logic [2:0]  leaving_count;
  logic        leaving_push;
  logic        leaving_pop;
  logic        leaving_again;

  // release and free
  // Freed slots reach the pool a cycle later, which keeps the release decode out of the pool's
  // lowest-free search.
  assign result_mask = result.tx_mask;
  assign result_slots = result.tx_slots;

  always_comb begin
    release_now = '0;
    resend_push = '0;
    for (int i = 0; i < 8; i++) begin
      if (result.valid && result.tx_release && result_mask[i]) begin
        release_now[result_slots[3'(result.tx_first[2:0] + 3'(i))]] = 1'b1;
      end
      if (result.valid && result.resend && result_mask[i]) begin
        resend_push[result_slots[3'(result.tx_first[2:0] + 3'(i))]] = 1'b1;
      end
    end
  end

  assign released_next = released | release_now;

  always_comb begin
    new_queued_next = new_queued;
    if (new_push) begin
      new_queued_next[done_slot] = 1'b1;
    end
    if (new_pop) begin
      new_queued_next[new_first.slot] = 1'b0;
    end

    resend_queued_next = resend_queued | resend_push;
    if (bundle_pick) begin
      resend_queued_next[pick_slot] = 1'b0;
    end
  end

  always_comb begin
    held_next = new_queued_next | resend_queued_next;
    if (writing && !writing_ends) begin
      held_next[writing_slot] = 1'b1;
    end
    if (pick_data) begin
      held_next[pick_slot] = 1'b1;
    end
    if (in_flight && !send_end) begin
      held_next[flight_slot] = 1'b1;
    end

    free_now = released_next & ~held_next;
    if (slot_return) begin
      free_now[slot_return_slot] = 1'b1;
    end
  end

  assign done_released = released_next[done_slot];
  assign done_ready = (new_count != 3'(NEW_DEPTH)) | done_released;
  assign done_fire = done_valid & done_ready;
  assign writing_ends = done_fire | slot_return;
  assign new_push = done_fire & ~done_released;

  // A resend is queued only for a complete slot with no copy inside the block, whether queued as new
  // or for resend, being framed, or waiting for rtr_tx. Resends pushed this cycle are left out on
  // purpose, because they belong to the timer event granted last cycle and the table never grants
  // two timer events of one channel back to back, so resendable stays a flop.
  assign resendable = complete & ~resend_queued & ~new_queued & ~sending;
  assign resend_room = bundle_count + 3'(result.valid & result.resend) < 3'(RESEND_BUNDLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
      released <= '0;
      new_queued <= '0;
      resend_queued <= '0;
      sending <= '0;
      free_mask <= '0;
    end else begin
      released <= released_next & ~free_now;
      new_queued <= new_queued_next;
      resend_queued <= resend_queued_next;
      sending <= sending_next;
      complete <= complete & ~free_now;
      free_mask <= free_now;
      if (new_push) begin
        complete[done_slot] <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (free_now & held_next) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (resend_push & resend_queued) == '0);

  // new segment queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_head <= '0;
      new_tail <= '0;
      new_count <= '0;
    end else begin
      if (new_push) begin
        new_tail <= new_tail + 2'd1;
      end
      if (new_pop) begin
        new_head <= new_head + 2'd1;
      end
      new_count <= new_count + 3'(new_push) - 3'(new_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (new_push) begin
      new_queue[new_tail] <= {done_slot, done_channel, done_seq};
    end
  end

  // resend bundles, stored in sequence order from the oldest number
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bundle_in_slots[i] = result_slots[3'(result.tx_first[2:0] + 3'(i))];
    end
    bundle_in.channel = result.channel;
    bundle_in.first = result.tx_first;
    bundle_in.mask = result.tx_mask;
    bundle_in.slots = bundle_in_slots;

    bundle_first = bundles[bundle_head];
    bundle_mask = bundle_first.mask;
    bundle_slots = bundle_first.slots;
    bundle_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bundle_mask[i]) begin
        bundle_index = 3'(i);
      end
    end
    bundle_rest = bundle_mask;
    bundle_rest[bundle_index] = 1'b0;
    bundle_left = bundle_first;
    bundle_left.mask = bundle_rest;
  end

  assign bundle_done = bundle_pick & (bundle_rest == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_head <= '0;
      bundle_tail <= '0;
      bundle_count <= '0;
    end else begin
      if (result.valid && result.resend) begin
        bundle_tail <= bundle_tail + 2'd1;
      end
      if (bundle_done) begin
        bundle_head <= bundle_head + 2'd1;
      end
      bundle_count <= bundle_count + 3'(result.valid & result.resend) - 3'(bundle_done);
    end
  end

  always_ff @(posedge clk) begin
    if (result.valid && result.resend) begin
      bundles[bundle_tail] <= bundle_in;
    end
    if (bundle_pick) begin
      bundles[bundle_head] <= bundle_left;
    end
  end

  // The sweep raises a timer event only with a credit, so a bundle always finds room.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(result.valid && result.resend && bundle_count == 3'(RESEND_BUNDLES) && !bundle_done));

  // class pick, in turn after the last class served
  assign control_checked = control_header[23:16] != SEG_ACK;
  assign link_idle = (out_count == 3'd0) & ~rtr_tx_valid;

  always_comb begin
    case (last_class)
      2'd0: class_order = '{2'd1, 2'd2, 2'd0};
      2'd1: class_order = '{2'd2, 2'd0, 2'd1};
      default: class_order = '{2'd0, 2'd1, 2'd2};
    endcase
  end

  always_comb begin
    pick_control = 1'b0;
    pick_data = 1'b0;
    pick_resend = 1'b0;
    new_pop = 1'b0;
    bundle_pick = 1'b0;
    last_class_next = last_class;
    new_first = new_queue[new_head];
    pick_slot = new_first.slot;
    pick_channel = new_first.channel;
    pick_seq = new_first.seq;

    if (state == IDLE) begin
      for (int k = 2; k >= 0; k--) begin
        if (class_order[k] == 2'd0 && control_valid) begin
          last_class_next = 2'd0;
          pick_control = 1'b1;
          pick_data = 1'b0;
        end
        if (class_order[k] == 2'd1 && bundle_count != 3'd0) begin
          last_class_next = 2'd1;
          pick_control = 1'b0;
          pick_data = 1'b1;
          pick_resend = 1'b1;
        end
        if (class_order[k] == 2'd2 && new_count != 3'd0) begin
          last_class_next = 2'd2;
          pick_control = 1'b0;
          pick_data = 1'b1;
          pick_resend = 1'b0;
        end
      end
      if (pick_data && pick_resend) begin
        bundle_pick = 1'b1;
        pick_slot = bundle_slots[bundle_index];
        pick_channel = bundle_first.channel;
        pick_seq = bundle_first.first + 8'(bundle_index);
      end
      if (pick_data && !pick_resend) begin
        new_pop = 1'b1;
      end
      if (!pick_data) begin
        pick_resend = 1'b0;
      end

      // A SYNC, SYNC_ACK or SYNC_REQ waits with the whole framer until rtr_tx has drained, and
      // only then is its state checked. Framed earlier, it could sit behind a stalled rtr_tx while
      // the channel leaves SYNCING or UNSYNCED, and go out stale.
      if (pick_control && control_checked && !control_stale && !link_idle) begin
        pick_control = 1'b0;
        last_class_next = last_class;
      end
    end
  end

  assign control_take = pick_control;

  // framer state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      last_class <= 2'd2;
      in_flight <= 1'b0;
      flight_slot <= '0;
      flight_channel <= '0;
      flight_seq <= '0;
      flight_resend <= 1'b0;
      read_word <= '0;
      capture_word <= '0;
      read_pipe <= '0;
      crc <= 16'hFFFF;
      words <= '0;
      control_payload_valid <= 1'b0;
    end else begin
      state <= state_next;
      last_class <= last_class_next;
      read_pipe <= {read_pipe[0], read_issue};
      if (pick_data) begin
        flight_slot <= pick_slot;
        flight_channel <= pick_channel;
        flight_seq <= pick_seq;
        flight_resend <= pick_resend;
        in_flight <= 1'b1;
      end else if (send_end) begin
        in_flight <= 1'b0;
      end
      if (pick_control) begin
        control_payload_valid <= control_has_payload;
      end
      if (state == HEADER) begin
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
      if (state == IDLE) begin
        crc <= 16'hFFFF;
      end else if (out_push && state != CRC) begin
        crc <= crc_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_control) begin
      control_payload_held <= control_payload;
    end
  end

  // framer next state
  always_comb begin
    state_next = state;
    desc_rd_en = 1'b0;
    read_issue = 1'b0;
    out_push = 1'b0;
    out_push_entry = {1'b0, 1'b0, bank_rd_data[flight_slot[5:4]]};
    out_push_bytes = 4'b1111;
    send_end = 1'b0;
    sent_new = 1'b0;
    sent_resend = 1'b0;
    sent_control = 1'b0;

    case (state)
      // A stale control segment is taken here and dropped.
      IDLE: begin
        if (pick_control && !control_stale) begin
          state_next = CONTROL_HEADER;
        end else if (pick_data) begin
          state_next = DESC_READ;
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
        if (out_count != 3'(OUT_DEPTH)) begin
          out_push = 1'b1;
          out_push_entry = {1'b1, 1'b0, desc_rd_data};
          sent_new = ~flight_resend;
          sent_resend = flight_resend;
          state_next = PAYLOAD;
        end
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
          state_next = CRC;
        end
      end

      CONTROL_HEADER: begin
        if (out_count != 3'(OUT_DEPTH)) begin
          out_push = 1'b1;
          out_push_entry = {1'b1, 1'b0, control_header};
          sent_control = 1'b1;
          if (control_payload_valid) begin
            state_next = CONTROL_PAYLOAD;
          end else begin
            state_next = CRC;
          end
        end
      end

      CONTROL_PAYLOAD: begin
        if (out_count != 3'(OUT_DEPTH)) begin
          out_push = 1'b1;
          out_push_entry = {1'b0, 1'b0, control_payload_held};
          state_next = CRC;
        end
      end

      CRC: begin
        if (out_count != 3'(OUT_DEPTH)) begin
          out_push = 1'b1;
          out_push_entry = {1'b0, 1'b1, {16'h0000, crc}};
          send_end = in_flight;
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // payload capture, a cycle after the bank's read register
    if (read_pipe[1]) begin
      out_push = 1'b1;
      if (capture_word == words - 6'd1) begin
        case (tail_bytes)
          2'd1: out_push_bytes = 4'b0001;
          2'd2: out_push_bytes = 4'b0011;
          2'd3: out_push_bytes = 4'b0111;
          default: out_push_bytes = 4'b1111;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      tail_bytes <= desc_rd_data[1:0];
    end
  end

  // A queued slot stays out of the pool until its send ends, so its descriptor always matches.
  assert property (@(posedge clk) disable iff (!rst_n)
                   state != HEADER || (desc_rd_data[31:24] == {2'b00, flight_channel} && desc_rd_data[15:8] == flight_seq));
  assert property (@(posedge clk) disable iff (!rst_n) !pick_data || complete[pick_slot]);

  assign desc_rd_addr = {flight_slot, 2'b00};
  assign bank_rd_addr = {flight_slot[3:0], read_word[4:0]};
  always_comb begin
    bank_rd_en = '0;
    bank_rd_en[flight_slot[5:4]] = read_issue;
  end

  swr_crc16 u_crc (
    .crc_in (crc),
    .data   (out_push_entry.data),
    .byte_en(out_push_bytes),
    .crc_out(crc_out)
  );

  // output queue
  // A segment's first word waits until three words are queued or the segment is complete, so the
  // bank's read latency never leaves a gap inside a segment on the port.
  assign out_head_entry = out_queue[out_head];
  assign out_pop = (out_count != 3'd0) & out_ready &
                   ~(out_head_entry.start & (out_count < 3'(OUT_START)) & (eop_count == 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
      eop_count <= '0;
    end else begin
      if (out_push) begin
        out_tail <= (out_tail == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_tail + 3'd1;
      end
      if (out_pop) begin
        out_head <= (out_head == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_head + 3'd1;
      end
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
      eop_count <= eop_count + 3'(out_push & out_push_entry.eop) - 3'(out_pop & out_head_entry.eop);
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_queue[out_tail] <= out_push_entry;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(out_push && out_count == 3'(OUT_DEPTH) && !out_pop));

  // copies on their way out
  // A data segment's slot stays marked from its pick until its last word leaves on rtr_tx. A freed
  // slot can be taken again while its old copy still waits, so the mark stays while a younger copy
  // of the same slot is framed or queued.
  assign leaving_push = (state == CRC) & (out_count != 3'(OUT_DEPTH));
  assign leaving_pop = rtr_tx_valid & rtr_tx_ready & rtr_tx_eop;
  assign leaving_first = leaving[leaving_head];

  // Icarus 13 cannot select a field of an unpacked array element, so each entry is copied out.
  always_comb begin
    leaving_t younger;
    leaving_again = in_flight & (flight_slot == leaving_first.slot);
    for (int i = 1; i < LEAVING_DEPTH; i++) begin
      younger = leaving[2'(leaving_head + 2'(i))];
      if (3'(i) < leaving_count) begin
        leaving_again = leaving_again | (younger.data & (younger.slot == leaving_first.slot));
      end
    end

    sending_next = sending;
    if (leaving_pop && leaving_first.data && !leaving_again) begin
      sending_next[leaving_first.slot] = 1'b0;
    end
    if (pick_data) begin
      sending_next[pick_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaving_head <= '0;
      leaving_tail <= '0;
      leaving_count <= '0;
    end else begin
      if (leaving_push) begin
        leaving_tail <= leaving_tail + 2'd1;
      end
      if (leaving_pop) begin
        leaving_head <= leaving_head + 2'd1;
      end
      leaving_count <= leaving_count + 3'(leaving_push) - 3'(leaving_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (leaving_push) begin
      leaving[leaving_tail] <= {in_flight, flight_slot};
    end
  end

  // Every segment has at least two words and the output queue and register hold eight.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(leaving_push && leaving_count == 3'(LEAVING_DEPTH) && !leaving_pop));
  assert property (@(posedge clk) disable iff (!rst_n) !leaving_pop || leaving_count != 3'd0);

  swr_skid #(.WIDTH(33)) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (out_pop),
    .in_ready (out_ready),
    .in_data  ({out_head_entry.eop, out_head_entry.data}),
    .out_valid(rtr_tx_valid),
    .out_ready(rtr_tx_ready),
    .out_data ({rtr_tx_eop, rtr_tx_data})
  );

endmodule
