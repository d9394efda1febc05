// Control segment builder. Requests from table events leave a pending bit per channel for ACK,
// SYNC, SYNC_ACK and SYNC_REQ, and the channels are served in turn. Each segment is built from the
// channel's live record in the cycle it is chosen, so several requests for one channel coalesce.
// A SYNC, SYNC_REQ or SYNC_ACK that the channel's state no longer calls for is dropped when it is
// built, and flagged stale if the state changes while it waits for the framer.
module swr_ack_build
  import swr_pkg::*;
#(
  parameter int NUM_CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  result_t     result,
  input  window_t     windows [NUM_CHANNELS],

  output logic        control_valid,
  input  logic        control_take,
  output logic [31:0] control_header,
  output logic [31:0] control_payload,
  output logic        control_has_payload,
  output logic        control_stale
);

  logic [NUM_CHANNELS-1:0] ack_pending;
  logic [NUM_CHANNELS-1:0] sync_pending;
  logic [NUM_CHANNELS-1:0] sync_ack_pending;
  logic [NUM_CHANNELS-1:0] sync_req_pending;
  logic [NUM_CHANNELS-1:0] busy_pending;
  logic [NUM_CHANNELS-1:0] adopt_select;
  logic [NUM_CHANNELS-1:0] any_pending;
  logic [NUM_CHANNELS-1:0] request_select;
  logic [NUM_CHANNELS-1:0] clear_select;
  // Encoding kept as written, so that the final netlist keeps these registers (doc/spec.rst, RTL freeze)
  (* fsm_encoding = "none" *) logic [5:0]              pointer;
  logic [5:0]              chosen;
  logic                    chosen_valid;
  logic [NUM_CHANNELS-1:0] chosen_grant;
  logic                    chosen_busy;
  logic                    chosen_sync_ack;
  logic                    chosen_sync_req;
  logic                    chosen_sync;
  logic                    build;
  window_t                 record;
  logic [7:0]              channel_byte;
  logic                    clear_ack;
  logic                    clear_sync;
  logic                    clear_sync_ack;
  logic                    clear_sync_req;
  logic                    emit;
  logic [31:0]             header;
  logic [31:0]             payload;
  logic                    has_payload;
  logic [7:0]              held_type;
  window_t                 held_record;

  // next channel after the pointer
  assign any_pending = ack_pending | sync_pending | sync_ack_pending | sync_req_pending;

  swr_rr_pick #(.N(NUM_CHANNELS)) u_pick (
    .request(any_pending),
    .pointer(pointer),
    .grant  (chosen_grant),
    .index  (chosen),
    .valid  (chosen_valid)
  );

  // The chosen channel's record and pending bits, as an AND-OR over the one-hot grant
  always_comb begin
    record = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      record = record | (windows[c] & {$bits(window_t){chosen_grant[c]}});
    end
    chosen_busy = |(busy_pending & chosen_grant);
    chosen_sync_ack = |(sync_ack_pending & chosen_grant);
    chosen_sync_req = |(sync_req_pending & chosen_grant);
    chosen_sync = |(sync_pending & chosen_grant);
  end

  assign build = chosen_valid & ~control_valid;
  assign channel_byte = {2'b00, chosen};

  // segment of the chosen channel
  always_comb begin
    clear_ack = 1'b0;
    clear_sync = 1'b0;
    clear_sync_ack = 1'b0;
    clear_sync_req = 1'b0;
    emit = 1'b1;
    header = {channel_byte, SEG_ACK, record.expected, 8'd4};
    payload = {23'h000000, chosen_busy, record.parked};
    has_payload = 1'b1;
    if (chosen_sync_ack) begin
      clear_sync_ack = 1'b1;
      emit = record.rx_synced;
      header = {channel_byte, SEG_SYNC_ACK, record.sync_seq, 8'd4};
      payload = {24'h000000, record.sync_id};
    end else if (chosen_sync_req) begin
      clear_sync_req = 1'b1;
      emit = ~record.rx_synced;
      header = {channel_byte, SEG_SYNC_REQ, 8'd0, 8'd0};
      payload = '0;
      has_payload = 1'b0;
    end else if (chosen_sync) begin
      clear_sync = 1'b1;
      emit = record.tx_state == TX_SYNCING;
      header = {channel_byte, SEG_SYNC, record.oldest, 8'd4};
      payload = {24'h000000, record.open_id};
    end else begin
      clear_ack = 1'b1;
    end
  end

  // pending bits, a new request wins over the clear
  always_comb begin
    request_select = '0;
    clear_select = '0;
    adopt_select = '0;
    if (result.valid) begin
      request_select[result.channel] = 1'b1;
      adopt_select[result.channel] = result.adopt;
    end
    if (build) begin
      clear_select = chosen_grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_pending <= '0;
      sync_pending <= '0;
      sync_ack_pending <= '0;
      sync_req_pending <= '0;
      busy_pending <= '0;
      pointer <= 6'(NUM_CHANNELS - 1);
      control_valid <= 1'b0;
    end else begin
      ack_pending <= (ack_pending & ~(clear_select & {NUM_CHANNELS{clear_ack}})) |
                     (request_select & {NUM_CHANNELS{result.request_ack}});
      sync_pending <= (sync_pending & ~(clear_select & {NUM_CHANNELS{clear_sync}})) |
                      (request_select & {NUM_CHANNELS{result.request_sync}});
      sync_ack_pending <= (sync_ack_pending & ~(clear_select & {NUM_CHANNELS{clear_sync_ack}})) |
                          (request_select & {NUM_CHANNELS{result.request_sync_ack}});
      sync_req_pending <= (sync_req_pending & ~(clear_select & {NUM_CHANNELS{clear_sync_req}}) & ~adopt_select) |
                          (request_select & {NUM_CHANNELS{result.request_sync_req}});
      busy_pending <= (busy_pending & ~(clear_select & {NUM_CHANNELS{clear_ack}})) |
                      (request_select & {NUM_CHANNELS{result.request_ack & result.ack_busy}});
      if (build) begin
        pointer <= chosen;
      end
      if (build && emit) begin
        control_valid <= 1'b1;
      end else if (control_take) begin
        control_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build) begin
      control_header <= header;
      control_payload <= payload;
      control_has_payload <= has_payload;
    end
  end

  // state check at framing start
  assign held_type = control_header[23:16];
  assign held_record = windows[control_header[29:24]];

  always_comb begin
    case (held_type)
      SEG_SYNC: control_stale = held_record.tx_state != TX_SYNCING;
      SEG_SYNC_REQ: control_stale = held_record.rx_synced;
      SEG_SYNC_ACK: control_stale = ~held_record.rx_synced;
      default: control_stale = 1'b0;
    endcase
  end

endmodule
