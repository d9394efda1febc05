// Engine-side registers, counters and interrupt status
module swr_regs
  import swr_pkg::*;
#(
  parameter int NUM_CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic [11:0] reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        irq_eng,

  output logic [11:0] timeout,
  output logic [15:0] prescale,
  output logic [3:0]  retry_limit,
  output logic        counter_clear,

  output logic        command_valid,
  input  logic        command_ready,
  output event_t      command_event,

  input  window_t     windows [NUM_CHANNELS],
  input  logic [7:0]  undelivered [NUM_CHANNELS],
  input  result_t     result,

  input  logic        sent_new,
  input  logic        sent_resend,
  input  logic        sent_control,
  input  logic        crc_error,
  input  logic        malformed,
  input  logic        host_discard,
  input  logic        rx_abort,
  input  logic        event_taken,
  input  logic        event_waiting,
  input  logic [15:0] sweep_max
);

  localparam logic [31:0] ID_VALUE = 32'h5357_5201;

  // counter indices, in address order from 0x080
  localparam int TX_SEGMENTS = 0;
  localparam int TX_RESENDS = 1;
  localparam int TX_CONTROL = 2;
  localparam int RX_SEGMENTS = 3;
  localparam int RX_CRC_ERRORS = 4;
  localparam int RX_MALFORMED = 5;
  localparam int RX_DROPPED = 6;
  localparam int HOST_DISCARDS = 7;
  localparam int RX_ABORTS = 8;
  localparam int EVENTS = 9;
  localparam int EVENT_WAIT_CYCLES = 10;
  localparam int COUNTERS = 11;

  logic                    write;
  logic [7:0]              channel_select;
  logic [4:0]              irq_status;
  logic [4:0]              irq_enable;
  logic [4:0]              irq_set;
  logic [63:0]             lost_map;
  logic [63:0]             lost_set;
  logic [63:0]             open_map;
  logic [63:0]             failed_map;
  logic [31:0]             counters [COUNTERS];
  logic [COUNTERS-1:0]     count_step;
  logic [COUNTERS-1:0]     count_event;
  logic [4:0]              irq_event;
  logic [63:0]             lost_event;
  window_t                 selected;
  logic [7:0]              selected_undelivered;
  logic                    selected_valid;

  assign write = reg_valid & reg_write;

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= 12'h064;
      prescale <= 16'h0051;
      retry_limit <= 4'h8;
      channel_select <= '0;
      irq_enable <= '0;
    end else if (write) begin
      case (reg_addr)
        12'h00C: timeout <= reg_wdata[11:0];
        12'h010: prescale <= reg_wdata[15:0];
        12'h014: retry_limit <= reg_wdata[3:0];
        12'h024: channel_select <= reg_wdata[7:0];
        12'h034: irq_enable <= reg_wdata[4:0];
        default: begin
        end
      endcase
    end
  end

  // channel commands
  always_comb begin
    command_event = '0;
    case (reg_wdata[9:8])
      2'd1: command_event.kind = EV_OPEN;
      2'd2: command_event.kind = EV_CLOSE;
      default: command_event.kind = EV_RX_RELEASE;
    endcase
    command_event.channel = reg_wdata[5:0];
    command_event.value = reg_wdata[23:16];
    command_valid = write & (reg_addr == 12'h020) & (reg_wdata[9:8] != 2'd0) & (reg_wdata[7:0] < 8'(NUM_CHANNELS));
  end

  // The table grants a command within six cycles, and a register access takes longer to cross, so
  // the command queue never fills.
  assert property (@(posedge clk) disable iff (!rst_n) !(command_valid && !command_ready));

  // event pulses
  // Every pulse is registered here first, so the units' late decisions stay off the counter carry
  // chains. Counters and status bits therefore move one cycle after the event.
  always_comb begin
    count_event = '0;
    count_event[TX_SEGMENTS] = sent_new;
    count_event[TX_RESENDS] = sent_resend;
    count_event[TX_CONTROL] = sent_control;
    count_event[RX_SEGMENTS] = result.valid & result.rx_accept;
    count_event[RX_CRC_ERRORS] = crc_error;
    count_event[RX_MALFORMED] = malformed;
    count_event[RX_DROPPED] = result.valid & result.rx_drop;
    count_event[HOST_DISCARDS] = host_discard;
    count_event[RX_ABORTS] = rx_abort;
    count_event[EVENTS] = event_taken;
    count_event[EVENT_WAIT_CYCLES] = event_waiting;

    irq_event = '0;
    irq_event[0] = result.valid & result.failed;
    irq_event[1] = result.valid & result.window_lost;
    irq_event[2] = crc_error | malformed;
    irq_event[3] = host_discard;
    irq_event[4] = rx_abort;
    lost_event = '0;
    if (result.valid && result.window_lost) begin
      lost_event[result.channel] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_step <= '0;
      irq_set <= '0;
      lost_set <= '0;
    end else begin
      count_step <= count_event;
      irq_set <= irq_event;
      lost_set <= lost_event;
    end
  end

  // interrupt status and lost map

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      lost_map <= '0;
      irq_eng <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~((write && reg_addr == 12'h030) ? reg_wdata[4:0] : 5'd0)) | irq_set;
      lost_map[31:0] <= (lost_map[31:0] & ~((write && reg_addr == 12'h050) ? reg_wdata : 32'd0)) | lost_set[31:0];
      lost_map[63:32] <= (lost_map[63:32] & ~((write && reg_addr == 12'h054) ? reg_wdata : 32'd0)) | lost_set[63:32];
      irq_eng <= |(irq_status & irq_enable);
    end
  end

  // channel maps
  always_comb begin
    open_map = '0;
    failed_map = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      window_t record;
      record = windows[c];
      open_map[c] = record.tx_state == TX_OPEN;
      failed_map[c] = record.tx_state == TX_FAILED;
    end
  end

  // counters
  assign counter_clear = write & (reg_addr == 12'h0B0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_clear) begin
          counters[i] <= '0;
        end else if (count_step[i]) begin
          counters[i] <= counters[i] + 32'd1;
        end
      end
    end
  end

  // selected channel
  always_comb begin
    selected = '0;
    selected_undelivered = '0;
    selected_valid = channel_select < 8'(NUM_CHANNELS);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (channel_select == 8'(c)) begin
        selected = windows[c];
        selected_undelivered = undelivered[c];
      end
    end
  end

  // read data
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      12'h000: reg_rdata = ID_VALUE;
      12'h004: reg_rdata = {8'd0, 8'(RX_SLOTS), 8'(TX_SLOTS), 8'(NUM_CHANNELS)};
      12'h00C: reg_rdata = {20'd0, timeout};
      12'h010: reg_rdata = {16'd0, prescale};
      12'h014: reg_rdata = {28'd0, retry_limit};
      12'h024: reg_rdata = {24'd0, channel_select};
      12'h028: reg_rdata = selected_valid ? {selected.open_id, selected.next, selected.oldest, selected.retry,
                                             selected.armed, selected.rx_synced, selected.tx_state} : 32'd0;
      12'h02C: reg_rdata = selected_valid ? {selected.sync_id, selected_undelivered, selected.parked,
                                             selected.expected} : 32'd0;
      12'h030: reg_rdata = {27'd0, irq_status};
      12'h034: reg_rdata = {27'd0, irq_enable};
      12'h040: reg_rdata = open_map[31:0];
      12'h044: reg_rdata = open_map[63:32];
      12'h048: reg_rdata = failed_map[31:0];
      12'h04C: reg_rdata = failed_map[63:32];
      12'h050: reg_rdata = lost_map[31:0];
      12'h054: reg_rdata = lost_map[63:32];
      12'h080: reg_rdata = counters[TX_SEGMENTS];
      12'h084: reg_rdata = counters[TX_RESENDS];
      12'h088: reg_rdata = counters[TX_CONTROL];
      12'h08C: reg_rdata = counters[RX_SEGMENTS];
      12'h090: reg_rdata = counters[RX_CRC_ERRORS];
      12'h094: reg_rdata = counters[RX_MALFORMED];
      12'h098: reg_rdata = counters[RX_DROPPED];
      12'h09C: reg_rdata = counters[HOST_DISCARDS];
      12'h0A0: reg_rdata = counters[RX_ABORTS];
      12'h0A4: reg_rdata = counters[EVENTS];
      12'h0A8: reg_rdata = counters[EVENT_WAIT_CYCLES];
      12'h0AC: reg_rdata = {16'd0, sweep_max};
      default: reg_rdata = '0;
    endcase
  end

endmodule
