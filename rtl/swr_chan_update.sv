// Next state of one channel record for one table event. The send side (CLOSED, SYNCING, OPEN,
// FAILED) and the receive side (UNSYNCED, SYNCED) are two orthogonal regions of the channel's
// statechart, each a case on its state register with the events inside. Transitions only raise
// the abort and restart actions, which are applied once after both regions, the way entry actions
// are in a statechart. The table runs one copy per event source, built for that source's kinds.
module swr_chan_update
  import swr_pkg::*;
#(
  // event kinds that reach this copy, one bit per code
  parameter logic [15:0] KINDS = 16'hFFFF
) (
  input  logic            event_valid,
  input  event_t          event_in,
  input  window_t         window,
  input  logic [7:0][5:0] tx_ring,
  input  logic [7:0][4:0] rx_ring,
  input  logic [7:0]      undelivered,
  input  logic            deadline_passed,
  input  logic [15:0]     deadline_next,
  input  logic [3:0]      retry_limit,
  input  logic [TX_SLOTS-1:0] resendable,
  input  logic            resend_room,
  output logic            window_write,
  output window_t         window_new,
  output logic            tx_ring_write,
  output logic [2:0]      tx_ring_index,
  output logic [5:0]      tx_ring_slot,
  output logic            rx_ring_write,
  output logic [2:0]      rx_ring_index,
  output logic [4:0]      rx_ring_slot,
  output logic            undelivered_write,
  output logic [7:0]      undelivered_new,
  output logic            deadline_renewed,
  output result_t         result
);

  logic [7:0] span;
  logic [7:0] span_mask;
  logic [7:0] ack_advance;
  logic [7:0] advance_mask;
  logic       ack_in_window;
  logic       expired;
  logic [7:0] ring_resendable;
  logic [7:0] resend_mask;
  logic       fail_due;
  logic [7:0] parked;
  logic [7:0] acknowledged;
  logic [7:0] rx_offset;
  logic [7:0] rx_depth;
  logic [7:0] rx_behind;
  logic       rx_in_window;
  logic       rx_duplicate;
  logic       rx_offered;
  logic       rx_repeat;
  logic [3:0] run;
  logic [7:0] parked_shifted;
  logic       abort;
  logic       restart;
  logic [7:0] restart_id;

  assign parked = window.parked;
  assign acknowledged = window.ack_map;

  // window arithmetic modulo 256
  // A send window never spans more than 8 numbers, so its span comes from the low four bits and
  // an ACK is compared on four bits once its distance from oldest is known to be below 16.
  always_comb begin
    span = {4'd0, 4'(window.next[3:0] - window.oldest[3:0])};
    ack_advance = event_in.seq - window.oldest;
    ack_in_window = (ack_advance[7:4] == 4'd0) & (ack_advance[3:0] <= span[3:0]);
    for (int i = 0; i < 8; i++) begin
      span_mask[i] = 8'(i) < span;
      advance_mask[i] = 8'(i) < ack_advance;
    end

    expired = window.armed & deadline_passed;
    fail_due = window.retry >= retry_limit;
    for (int i = 0; i < 8; i++) begin
      ring_resendable[i] = resendable[tx_ring[i]];
    end
    for (int i = 0; i < 8; i++) begin
      resend_mask[i] = span_mask[i] & ~acknowledged[i] & ring_resendable[3'(window.oldest[2:0] + 3'(i))];
    end

    rx_offset = event_in.seq - window.expected;
    rx_depth = event_in.seq - undelivered;
    rx_behind = window.expected - event_in.seq;
    rx_in_window = (rx_offset < 8'd8) & (rx_depth < 8'd8);
    rx_duplicate = (rx_in_window & parked[rx_offset[2:0]]) | ((rx_behind != 8'd0) & (rx_behind <= 8'd128));
    rx_offered = rx_offset < 8'd8;
    rx_repeat = window.rx_synced & (event_in.value == window.sync_id) & (event_in.seq == window.sync_seq) &
                (event_in.seq == window.expected) & (window.parked == 8'd0);
  end

  // in-order run over parked numbers
  always_comb begin
    logic all_parked;
    all_parked = 1'b1;
    run = 4'd1;
    for (int i = 1; i < 8; i++) begin
      all_parked = all_parked & parked[i];
      run = run + 4'(all_parked);
    end
    parked_shifted = window.parked >> run;
  end

  always_comb begin
    window_new = window;
    tx_ring_write = 1'b0;
    tx_ring_index = window.next[2:0];
    tx_ring_slot = event_in.slot;
    rx_ring_write = 1'b0;
    rx_ring_index = event_in.seq[2:0];
    rx_ring_slot = event_in.slot[4:0];
    undelivered_write = 1'b0;
    undelivered_new = event_in.seq;
    deadline_renewed = 1'b0;
    abort = 1'b0;
    restart = 1'b0;
    restart_id = event_in.value;

    result = '0;
    result.valid = event_valid;
    result.kind = event_in.kind;
    result.channel = event_in.channel;
    result.issue_seq = window.next;
    result.tx_first = window.oldest;
    result.tx_slots = tx_ring;
    result.rx_slot = event_in.slot[4:0];
    result.rx_base = window.expected[2:0];
    result.rx_slots = rx_ring;

    // send region
    case (window.tx_state)
      TX_CLOSED, TX_FAILED: begin
        case (event_in.kind)
          EV_OPEN: if (KINDS[EV_OPEN]) begin
            restart = 1'b1;
          end
          EV_CLOSE: if (KINDS[EV_CLOSE]) begin
            window_new.tx_state = TX_CLOSED;
          end
          EV_ISSUE: if (KINDS[EV_ISSUE]) begin
            result.issue_discard = 1'b1;
          end
          default: begin
          end
        endcase
      end

      TX_SYNCING: begin
        case (event_in.kind)
          EV_ISSUE: if (KINDS[EV_ISSUE]) begin
            if (!event_in.flag && !window.msg_open) begin
              result.issue_discard = 1'b1;
            end else begin
              result.issue_wait = 1'b1;
            end
          end
          EV_SYNC_ACK: if (KINDS[EV_SYNC_ACK]) begin
            if (event_in.value == window.open_id && event_in.seq == window.oldest) begin
              window_new.tx_state = TX_OPEN;
              window_new.retry = '0;
              window_new.armed = 1'b0;
            end
          end
          EV_TIMER: if (KINDS[EV_TIMER]) begin
            if (expired) begin
              if (fail_due) begin
                window_new.tx_state = TX_FAILED;
                abort = 1'b1;
                result.failed = 1'b1;
              end else begin
                window_new.retry = window.retry + 4'd1;
                window_new.deadline = deadline_next;
                deadline_renewed = 1'b1;
                result.request_sync = 1'b1;
              end
            end
          end
          EV_CLOSE: if (KINDS[EV_CLOSE]) begin
            window_new.tx_state = TX_CLOSED;
            abort = 1'b1;
          end
          default: begin
          end
        endcase
      end

      TX_OPEN: begin
        case (event_in.kind)
          EV_ISSUE: if (KINDS[EV_ISSUE]) begin
            if (!event_in.flag && !window.msg_open) begin
              result.issue_discard = 1'b1;
            end else if (span[3]) begin
              result.issue_wait = 1'b1;
            end else begin
              result.issue_grant = 1'b1;
              tx_ring_write = 1'b1;
              window_new.next = window.next + 8'd1;
              if (event_in.flag) begin
                window_new.msg_open = 1'b1;
              end
              if (span == 8'd0) begin
                window_new.armed = 1'b1;
                window_new.deadline = deadline_next;
                deadline_renewed = 1'b1;
              end
            end
          end
          EV_ACK: if (KINDS[EV_ACK]) begin
            if (ack_in_window) begin
              window_new.oldest = event_in.seq;
              window_new.ack_map = {event_in.value[7:1], 1'b0};
              if (ack_advance != 8'd0) begin
                result.tx_release = 1'b1;
                result.tx_mask = advance_mask;
                window_new.retry = '0;
                window_new.armed = event_in.seq != window.next;
                window_new.deadline = deadline_next;
                deadline_renewed = 1'b1;
              end
              if (event_in.flag) begin
                window_new.retry = '0;
              end
            end
          end
          // The limit comes first, and nothing to resend re-arms without a retry. A copy held behind
          // a stalled rtr_tx counts as nothing to resend, so the limit must not wait for it.
          EV_TIMER: if (KINDS[EV_TIMER]) begin
            if (expired && resend_room) begin
              if (fail_due) begin
                window_new.tx_state = TX_FAILED;
                abort = 1'b1;
                result.failed = 1'b1;
              end else if (resend_mask == 8'd0) begin
                window_new.deadline = deadline_next;
                deadline_renewed = 1'b1;
              end else begin
                window_new.retry = window.retry + 4'd1;
                window_new.deadline = deadline_next;
                deadline_renewed = 1'b1;
                result.tx_mask = resend_mask;
                result.resend = 1'b1;
              end
            end
          end
          EV_SYNC_REQ: if (KINDS[EV_SYNC_REQ]) begin
            abort = 1'b1;
            restart = 1'b1;
            restart_id = window.open_id + 8'd1;
            result.window_lost = 1'b1;
          end
          EV_CLOSE: if (KINDS[EV_CLOSE]) begin
            window_new.tx_state = TX_CLOSED;
            abort = 1'b1;
          end
          default: begin
          end
        endcase
      end

      default: begin
      end
    endcase

    // receive region
    case (event_in.kind)
      EV_DATA: if (KINDS[EV_DATA]) begin
        if (!window.rx_synced) begin
          result.rx_drop = 1'b1;
          result.request_sync_req = 1'b1;
        end else if (rx_duplicate) begin
          result.request_ack = 1'b1;
        end else if (rx_in_window && event_in.flag) begin
          result.rx_accept = 1'b1;
          result.request_ack = 1'b1;
          rx_ring_write = 1'b1;
          if (rx_offset == 8'd0) begin
            window_new.expected = window.expected + 8'(run);
            window_new.parked = parked_shifted;
          end else begin
            window_new.parked = window.parked | (8'd1 << rx_offset[2:0]);
          end
        end else if (rx_offered) begin
          // No slot or the delivery rule: BUSY restarts the sender's retry count, so a stalled
          // host does not fail a healthy peer.
          result.rx_drop = 1'b1;
          result.request_ack = 1'b1;
          result.ack_busy = 1'b1;
        end else begin
          result.rx_drop = 1'b1;
        end
        result.rx_slot_return = event_in.flag & ~result.rx_accept;
      end

      EV_SYNC: if (KINDS[EV_SYNC]) begin
        if (rx_repeat) begin
          result.request_sync_ack = 1'b1;
        end else if (undelivered == window.expected) begin
          result.adopt = 1'b1;
          result.request_sync_ack = 1'b1;
          result.rx_release = |window.parked;
          result.rx_mask = window.parked;
          window_new.rx_synced = 1'b1;
          window_new.expected = event_in.seq;
          window_new.parked = '0;
          window_new.sync_id = event_in.value;
          window_new.sync_seq = event_in.seq;
          undelivered_write = 1'b1;
        end
      end

      EV_RX_RELEASE: if (KINDS[EV_RX_RELEASE]) begin
        result.rx_release = |window.parked;
        result.rx_mask = window.parked;
        window_new.rx_synced = 1'b0;
        window_new.parked = '0;
        window_new.sync_id = '0;
        window_new.sync_seq = '0;
      end

      default: begin
      end
    endcase

    // abort and restart actions
    if (abort) begin
      result.tx_release = |span_mask;
      result.tx_mask = span_mask;
      window_new.oldest = window.next;
      window_new.ack_map = '0;
      window_new.armed = 1'b0;
      window_new.msg_open = 1'b0;
    end

    if (restart) begin
      window_new.tx_state = TX_SYNCING;
      window_new.open_id = restart_id;
      window_new.oldest = window.next;
      window_new.ack_map = '0;
      window_new.retry = '0;
      window_new.armed = 1'b1;
      window_new.deadline = deadline_next;
      deadline_renewed = 1'b1;
      window_new.msg_open = 1'b0;
      result.request_sync = 1'b1;
    end

    result.timer_idle = KINDS[EV_TIMER] & (event_in.kind == EV_TIMER) & ~result.resend;

    window_write = event_valid;
    if (!event_valid) begin
      tx_ring_write = 1'b0;
      rx_ring_write = 1'b0;
      undelivered_write = 1'b0;
    end
  end

endmodule
