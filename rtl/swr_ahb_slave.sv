// AHB-Lite register slave on fab_clk and its crossing to the engine on eng_clk. A word access is
// held in fab_clk flops and handed over with a four-phase request and acknowledge, while hreadyout
// stays low until the acknowledge returns. Other sizes and alignments, and every access while the
// engine is seen in reset, end with the two-cycle ERROR response. Only the handshake, the state and
// the synchronizers are reset, so a reset on either side in mid access leaves the held words as issued.
// After a fabric reset the engine's state is not known until its synchronizer has filled, and an
// access taken in that time waits for it.
module swr_ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        eng_clk,
  input  logic        eng_rst_n,
  output logic        reg_valid,
  output logic [11:0] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        irq_eng
);

  // The state code drives the bus directly: bit 1 is "data phase not done", bit 0 is hresp.
  typedef enum logic [1:0] {
    READY        = 2'b00,
    ERROR_SECOND = 2'b01,
    BUSY         = 2'b10,
    ERROR_FIRST  = 2'b11
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request;
  logic        request_next;
  logic        ack;
  logic        fab_rst_n_sync;
  logic        engine_in_reset;
  logic        engine_running;
  logic        engine_known;
  logic        fabric_in_reset;
  logic        request_synced;
  logic        ack_synced;
  logic        accept;
  logic        word_access;
  logic        start_request;
  logic        complete;
  logic [11:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] read_word;

  // fab_clk reset and synchronizers
  swr_reset_sync u_fab_reset_sync (
    .clk      (fab_clk),
    .rst_n_in (fab_rst_n),
    .test_mode(test_mode),
    .rst_n_out(fab_rst_n_sync)
  );

  // Both clear to "not known" with the fabric reset, so no access starts on a stale engine state.
  swr_sync #(.WIDTH(1), .STAGES(2)) u_engine_reset_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n_sync),
    .d    (eng_rst_n),
    .q    (engine_running)
  );

  swr_sync #(.WIDTH(1), .STAGES(2)) u_engine_known_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n_sync),
    .d    (1'b1),
    .q    (engine_known)
  );

  assign engine_in_reset = engine_known & ~engine_running;

  swr_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n_sync),
    .d    (ack),
    .q    (ack_synced)
  );

  swr_sync #(.WIDTH(1), .STAGES(2)) u_irq_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n_sync),
    .d    (irq_eng),
    .q    (irq)
  );

  // bus decode
  // accept is gated by the reset so that the held flops, which have no reset, keep an access that the
  // engine may still take while the fabric is in reset.
  assign accept = fab_rst_n_sync & ahb_hsel & ahb_hready & ahb_htrans[1] & ~state[1];
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & ~engine_in_reset;
  assign start_request = (state == BUSY) & ~request & ~ack_synced & engine_running;
  assign complete = (state == BUSY) & request & ack_synced;

  // fab_clk state
  always_comb begin
    state_next = state;
    request_next = request;
    case (state)
      READY, ERROR_SECOND: begin
        if (!accept) begin
          state_next = READY;
        end else if (word_access) begin
          state_next = BUSY;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      BUSY: begin
        if (complete) begin
          state_next = READY;
          request_next = 1'b0;
        end else if (engine_in_reset) begin
          state_next = ERROR_FIRST;
          request_next = 1'b0;
        end else if (start_request) begin
          request_next = 1'b1;
        end
      end
      default: begin
        state_next = READY;
      end
    endcase
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      state <= READY;
      request <= 1'b0;
    end else begin
      state <= state_next;
      request <= request_next;
    end
  end

  // hreadyout is held low until the synchronized release, so that a transfer presented while the
  // slave is still in reset waits instead of being lost.
  assign ahb_hreadyout = ~state[1] & fab_rst_n_sync;
  assign ahb_hresp = state[0];

  // held access and read data
  always_ff @(posedge fab_clk) begin
    if (accept) begin
      held_addr <= ahb_haddr[11:2];
      held_write <= ahb_hwrite;
    end
    if (start_request & held_write) begin
      held_wdata <= ahb_hwdata;
    end
    if (complete & ~held_write) begin
      ahb_hrdata <= read_word;
    end
  end

  assign reg_addr = {held_addr, 2'b00};
  assign reg_write = held_write;
  assign reg_wdata = held_wdata;

  // eng_clk side
  swr_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk  (eng_clk),
    .rst_n(eng_rst_n),
    .d    (request),
    .q    (request_synced)
  );

  swr_sync #(.WIDTH(1), .STAGES(2)) u_fabric_reset_sync (
    .clk  (eng_clk),
    .rst_n(eng_rst_n),
    .d    (~fab_rst_n_sync),
    .q    (fabric_in_reset)
  );

  assign reg_valid = request_synced & ~fabric_in_reset & ~ack;

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_synced & ~fabric_in_reset;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (reg_valid) begin
      read_word <= reg_rdata;
    end
  end

endmodule
