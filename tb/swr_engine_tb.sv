`timescale 1ns / 1ps

// Self-checking top-level testbench of swr_engine
module swr_engine_tb;
  import swr_ref_pkg::*;

  localparam int CHANNELS_EXPECTED = 32;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_PRESCALE = 12'h010;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h014;
  localparam logic [11:0] REG_CHAN_CMD = 12'h020;
  localparam logic [11:0] REG_CHAN_SEL = 12'h024;
  localparam logic [11:0] REG_CHAN_STATUS = 12'h028;
  localparam logic [11:0] REG_CHAN_RX_STATUS = 12'h02C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] REG_OPEN_MAP0 = 12'h040;
  localparam logic [11:0] REG_OPEN_MAP1 = 12'h044;
  localparam logic [11:0] REG_FAILED_MAP0 = 12'h048;
  localparam logic [11:0] REG_FAILED_MAP1 = 12'h04C;
  localparam logic [11:0] REG_LOST_MAP0 = 12'h050;
  localparam logic [11:0] REG_LOST_MAP1 = 12'h054;
  localparam logic [11:0] REG_TX_SEGMENTS = 12'h080;
  localparam logic [11:0] REG_TX_RESENDS = 12'h084;
  localparam logic [11:0] REG_TX_CONTROL = 12'h088;
  localparam logic [11:0] REG_RX_SEGMENTS = 12'h08C;
  localparam logic [11:0] REG_RX_CRC_ERRORS = 12'h090;
  localparam logic [11:0] REG_RX_MALFORMED = 12'h094;
  localparam logic [11:0] REG_RX_DROPPED = 12'h098;
  localparam logic [11:0] REG_HOST_DISCARDS = 12'h09C;
  localparam logic [11:0] REG_RX_ABORTS = 12'h0A0;
  localparam logic [11:0] REG_EVENTS = 12'h0A4;
  localparam logic [11:0] REG_EVENT_WAIT_CYCLES = 12'h0A8;
  localparam logic [11:0] REG_SWEEP_MAX = 12'h0AC;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h0B0;

  // CTRL bits that hold a write: BACKOFF in the ECO revision, none in the base
`ifdef SWR_BACKOFF_ECO
  localparam logic [31:0] CTRL_WRITABLE = 32'h0000_0002;
`else
  localparam logic [31:0] CTRL_WRITABLE = 32'h0000_0000;
`endif
  localparam logic [31:0] CTRL_BACKOFF = 32'h0000_0002;

  localparam int IRQ_CHAN_FAILED = 0;
  localparam int IRQ_WINDOW_LOST = 1;
  localparam int IRQ_RX_ERROR = 2;
  localparam int IRQ_HOST_DISCARD = 3;
  localparam int IRQ_RX_ABORT = 4;

  // ports
  logic eng_clk = 0;
  // Resets start high and fall at 1 ps, because the flops act on an edge and not on a level.
  logic eng_rst_n = 1;
  logic fab_clk = 0;
  logic fab_rst_n = 1;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 0;
  logic [5:0] s_axis_tdest = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic [31:0] m_axis_tdata;
  logic [3:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [5:0] m_axis_tdest;
  logic [0:0] m_axis_tuser;
  logic rtr_tx_valid;
  logic rtr_tx_ready = 0;
  logic [31:0] rtr_tx_data;
  logic rtr_tx_eop;
  logic rtr_rx_valid = 0;
  logic rtr_rx_ready;
  logic [31:0] rtr_rx_data = '0;
  logic rtr_rx_eop = 0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  swr_engine dut (.*);

  // run control
  string test_name;
  int seed;
  bit trace;
  real eng_period;
  int cycle;
  int fab_cycle;
  int watchdog_cycles;
  int num_channels;

  // bench random source, independent of the simulator's
  logic [31:0] random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, %s)", reason, cycle, test_name);
    $finish;
  endfunction

  initial begin
    #0.001;
    eng_rst_n <= 0;
    fab_rst_n <= 0;
  end

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", eng_period))
      eng_period = 12.195;
    forever begin
      #(eng_period / 2.0);
      eng_clk = ~eng_clk;
    end
  end

  initial begin
    forever begin
      #10.0;
      fab_clk = ~fab_clk;
    end
  end

  // model instances
  swr_peer peer;
  swr_rx_shadow shadow;

  // engine-side expectations
  int dut_state[MAX_CHANNELS];
  int dut_id[MAX_CHANNELS];
  int dut_next[MAX_CHANNELS];
  int dut_first[MAX_CHANNELS];
  int dut_retry_expected[MAX_CHANNELS];
  bit engine_running;

  int expect_host_discards;
  int expect_malformed;
  int expect_aborts;
  int irq_expected;
  int granted_total;
  int data_arrivals;
  int unsynced_drops_seen[MAX_CHANNELS];
  int sync_req_sent[MAX_CHANNELS];
  int sync_ack_sent[MAX_CHANNELS];
  int sync_req_cycle[MAX_CHANNELS];
  int sync_arrival_cycle[MAX_CHANNELS];

  // monitor counts
  int count_tx_new;
  int count_tx_resend;
  int count_tx_control;
  int count_delivered;
  int count_aborts;
  int dut_sent_next[MAX_CHANNELS];
  bit dut_sent_valid[MAX_CHANNELS];
  int oldest_send_time[MAX_CHANNELS][$];
  int tx_payload_words;
  int tx_payload_cycles;
  int rx_payload_words;
  int rx_payload_cycles;
  int tx_link_words = 0;
  bit measure;

  // link controls
  int link_drop_to_peer;
  int link_dup_to_peer;
  int link_delay_to_peer;
  int link_drop_to_dut;
  int link_corrupt_to_dut;
  int link_dup_to_dut;
  int link_delay_to_dut;
  int delay_low;
  int delay_high;
  bit block_dut_data[MAX_CHANNELS];
  bit block_dut_control[MAX_CHANNELS];
  bit block_peer_data[MAX_CHANNELS];
  bit block_peer_ack;
  bit drop_first_head[MAX_CHANNELS];
  int ack_delay_low;
  int ack_delay_high;
  int tx_ready_percent;
  int rx_ready_percent;
  int host_gap_percent;
  int rx_gap_percent;
  bit hold_m_ready_low;
  bit watch_rx_ready = 0;
  bit rx_ready_fell = 0;
  bit watch_waits = 0;
  int rx_wait_run;
  int rx_wait_longest;
  int rx_wait_cycle;
  int host_wait_run;
  int host_wait_longest;
  int host_wait_cycle;
  int busy_acks[MAX_CHANNELS];
  int acks_sent[MAX_CHANNELS];
  int last_ack_seq[MAX_CHANNELS];
  int resends_sent[MAX_CHANNELS];
  int new_sent[MAX_CHANNELS];
  int watch_channel = -1;
  int watch_first_kind;
  int watch_first_cycle;
  int opened_cycle[MAX_CHANNELS];
  logic [7:0] resend_mask[MAX_CHANNELS];
  bit peer_paused;
  bit watch_turns;
  int ack_wanted[MAX_CHANNELS];
  int served_while_waiting[MAX_CHANNELS][MAX_CHANNELS];

  // host input stream driver
  int host_channel[$];
  int host_length[$];
  bit host_discard[$];
  byte unsigned host_bytes[$][$];
  int host_word;
  bit host_started;
  int host_budget;
  int host_pause_word = -1;
  int host_start_cycle[MAX_CHANNELS];

  // router receive driver
  logic [31:0] rx_words[$][$];
  swr_segment rx_segment[$];
  bit rx_good[$];
  bit rx_raw[$];
  int rx_word;
  int rx_header_time;

  // delayed link entries
  swr_segment late_to_peer[$];
  int late_to_peer_time[$];
  logic [31:0] late_to_dut_words[$][$];
  swr_segment late_to_dut[$];
  bit late_to_dut_good[$];
  int late_to_dut_time[$];

  // router transmit monitor
  logic [31:0] tx_words[$];
  int tx_header_time;
  int tx_first_payload;
  bit tx_in_segment;

  // host output monitor
  bit mx_in_segment;
  int mx_channel;
  swr_segment mx_expected;
  int mx_word;
  int mx_first_cycle;
  bit mx_partial[MAX_CHANNELS];
  int mx_epoch[MAX_CHANNELS];

  // output stability
  bit last_m_valid;
  bit last_m_ready;
  logic [44:0] last_m_beat;
  bit last_tx_valid;
  bit last_tx_ready;
  logic [32:0] last_tx_word;
  int reset_release_cycle = -100;

  function automatic void clear_link();
    link_drop_to_peer = 0;
    link_dup_to_peer = 0;
    link_delay_to_peer = 0;
    link_drop_to_dut = 0;
    link_corrupt_to_dut = 0;
    link_dup_to_dut = 0;
    link_delay_to_dut = 0;
    delay_low = 40;
    delay_high = 300;
    block_peer_ack = 0;
    ack_delay_low = 0;
    ack_delay_high = 0;
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      block_dut_data[c] = 0;
      block_dut_control[c] = 0;
      block_peer_data[c] = 0;
      drop_first_head[c] = 0;
    end
  endfunction

  // Bench state that follows an engine reset; the far end is not touched.
  // The host holds its next message until the run lets it go again. Started at the release, it
  // would be discarded on a CLOSED channel while the reset values are still being read.
  function automatic void engine_reset_state();
    host_budget = 0;
    peer.expect_dut_reset();
    peer.dut_restarts = 0;
    peer.dut_restart_discards = 0;
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      // segments taken but not yet delivered are lost with the reorder store
      peer.granted[c].delete();
      peer.dut_lost[c] = 0;
      dut_state[c] = SEND_CLOSED;
      dut_next[c] = 0;
      dut_first[c] = 0;
      dut_sent_valid[c] = 0;
      dut_sent_next[c] = 0;
      dut_retry_expected[c] = 0;
      mx_partial[c] = 0;
      unsynced_drops_seen[c] = 0;
      sync_req_sent[c] = 0;
      oldest_send_time[c].delete();
    end
    shadow.reset(cycle);
    count_tx_new = 0;
    count_tx_resend = 0;
    count_tx_control = 0;
    count_delivered = 0;
    count_aborts = 0;
    expect_host_discards = 0;
    expect_malformed = 0;
    expect_aborts = 0;
    irq_expected = 0;
    granted_total = 0;
    data_arrivals = 0;
    mx_in_segment = 0;
    tx_in_segment = 0;
    last_tx_valid = 0;
    last_m_valid = 0;
    tx_words.delete();
    late_to_peer.delete();
    late_to_peer_time.delete();
    if (host_started) begin
      host_started = 0;
      host_word = 0;
      void'(host_channel.pop_front());
      void'(host_length.pop_front());
      void'(host_discard.pop_front());
      host_bytes.pop_front();
    end
    s_axis_tvalid <= 0;
    s_axis_tlast <= 0;
    rtr_rx_valid <= 0;
    rtr_rx_eop <= 0;
    if (rx_word > 0) begin
      rx_word = 0;
      rx_words.pop_front();
      void'(rx_segment.pop_front());
      void'(rx_good.pop_front());
      void'(rx_raw.pop_front());
    end
  endfunction

  // Stale segments of the far end are flushed with its reset.
  function automatic void peer_reset_state();
    peer.reset();
    late_to_dut_words.delete();
    late_to_dut.delete();
    late_to_dut_good.delete();
    late_to_dut_time.delete();
    while (rx_segment.size() > (rx_word > 0 ? 1 : 0)) begin
      rx_words.pop_back();
      void'(rx_segment.pop_back());
      void'(rx_good.pop_back());
      void'(rx_raw.pop_back());
    end
  endfunction

  // host messages
  function automatic void host_message(int channel, int length);
    byte unsigned message[$];
    bit discard;
    for (int i = 0; i < length; i++)
      message.push_back(byte'(random_next()));
    discard = channel >= num_channels;
    host_channel.push_back(channel);
    host_length.push_back(length);
    host_discard.push_back(discard);
    host_bytes.push_back(message);
  endfunction

  function automatic void peer_message(int channel, int length);
    byte unsigned message[$];
    for (int i = 0; i < length; i++)
      message.push_back(byte'(random_next()));
    peer.queue_message(channel, message);
  endfunction

  // A message takes its fate at its first beat, from the channel state the bench set up.
  function automatic void host_message_start();
    int c = host_channel[0];
    bit discard = host_discard[0];
    swr_segment pieces[$];
    int total = host_length[0];
    int offset = 0;
    host_start_cycle[c] = cycle;
    if (!discard && (dut_state[c] == SEND_CLOSED || dut_state[c] == SEND_FAILED))
      discard = 1;
    host_discard[0] = discard;
    if (discard) begin
      expect_host_discards++;
      irq_expected |= 1 << IRQ_HOST_DISCARD;
      return;
    end
    while (offset < total) begin
      int size = (total - offset > SEGMENT_BYTES) ? SEGMENT_BYTES : total - offset;
      swr_segment segment = new(c, 0, 0);
      if (offset == 0 && size == total)
        segment.kind = TYPE_ONLY;
      else if (offset == 0)
        segment.kind = TYPE_FIRST;
      else if (offset + size == total)
        segment.kind = TYPE_LAST;
      else
        segment.kind = TYPE_MIDDLE;
      segment.length = size;
      for (int i = 0; i < size; i++)
        segment.bytes.push_back(host_bytes[0][offset + i]);
      peer.expect_dut[c].push_back(segment);
      dut_next[c] = wrap(dut_next[c] + 1);
      granted_total++;
      offset += size;
    end
  endfunction

  function automatic void drive_host();
    int words;
    int length;
    if (s_axis_tvalid && s_axis_tready) begin
      if (host_word == 0)
        host_message_start();
      host_word++;
      if (s_axis_tlast) begin
        host_started = 0;
        host_word = 0;
        void'(host_channel.pop_front());
        void'(host_length.pop_front());
        void'(host_discard.pop_front());
        host_bytes.pop_front();
        if (host_budget > 0)
          host_budget--;
      end
    end
    if (s_axis_tvalid && !s_axis_tready)
      return;
    if (host_channel.size() == 0 || (!host_started && host_budget == 0) || chance(host_gap_percent) ||
        (host_started && host_word == host_pause_word)) begin
      s_axis_tvalid <= 0;
      s_axis_tdata <= '0;
      s_axis_tkeep <= '0;
      s_axis_tlast <= 0;
      return;
    end
    length = host_length[0];
    words = (length + 3) / 4;
    if (!host_started) begin
      host_started = 1;
      host_word = 0;
    end
    begin
      logic [31:0] data = '0;
      logic [3:0] keep = '0;
      for (int lane = 0; lane < 4; lane++)
        if (host_word * 4 + lane < length) begin
          data[8 * lane +: 8] = host_bytes[0][host_word * 4 + lane];
          keep[lane] = 1;
        end
      s_axis_tvalid <= 1;
      s_axis_tdata <= data;
      s_axis_tkeep <= keep;
      s_axis_tlast <= host_word == words - 1;
      s_axis_tdest <= 6'(host_channel[0]);
    end
  endfunction

  // router receive side
  function automatic void queue_to_dut(swr_segment segment, bit good, logic [31:0] words[$], bit raw);
    rx_words.push_back(words);
    rx_segment.push_back(segment);
    rx_good.push_back(good);
    rx_raw.push_back(raw);
  endfunction

  function automatic void link_to_dut(swr_segment segment);
    logic [31:0] words[$];
    bit good = 1;
    bit delayed;
    int copies = 1;
    if (segment == null)
      return;
    if (segment.kind == TYPE_SYNC)
      peer.note_sync_sent(segment);
    if (segment.kind == TYPE_ACK && block_peer_ack)
      return;
    if (is_data(segment.kind) && block_peer_data[segment.channel])
      return;
    if (is_data(segment.kind) && !segment.resend && drop_first_head[segment.channel] &&
        segment.seq % WINDOW == 0)
      return;
    if (chance(link_drop_to_dut))
      return;
    segment.encode(words);
    if (chance(link_corrupt_to_dut)) begin
      int bits = segment.length * 8;
      int pick = random_range(0, bits + 15);
      if (pick < bits)
        words[1 + pick / 32][pick % 32] = ~words[1 + pick / 32][pick % 32];
      else
        words[words.size() - 1][pick - bits] = ~words[words.size() - 1][pick - bits];
      good = 0;
    end
    if (chance(link_dup_to_dut))
      copies = 2;
    delayed = chance(link_delay_to_dut);
    for (int k = 0; k < copies; k++) begin
      int release_time = -1;
      if (segment.kind == TYPE_ACK && ack_delay_high > 0)
        release_time = cycle + random_range(ack_delay_low, ack_delay_high);
      else if (delayed)
        release_time = cycle + random_range(delay_low, delay_high);
      foreach (late_to_dut[i])
        if (late_to_dut[i].channel == segment.channel && release_time < late_to_dut_time[i])
          release_time = late_to_dut_time[i];
      if (release_time >= 0) begin
        late_to_dut_words.push_back(words);
        late_to_dut.push_back(segment);
        late_to_dut_good.push_back(good);
        late_to_dut_time.push_back(release_time);
      end else begin
        queue_to_dut(segment, good, words, 0);
      end
    end
  endfunction

  // raw words for malformed cases
  function automatic void inject_raw(logic [31:0] words[$]);
    queue_to_dut(null, 0, words, 1);
    expect_malformed++;
    irq_expected |= 1 << IRQ_RX_ERROR;
  endfunction

  function automatic void rx_finished(int end_time);
    swr_segment segment = rx_segment[0];
    bit good = rx_good[0];
    if (rx_raw[0])
      return;
    if (!good)
      irq_expected |= 1 << IRQ_RX_ERROR;
    shadow.arrive(segment, good, rx_header_time, end_time);
    if (!good)
      return;
    if (watch_turns && is_data(segment.kind) && ack_wanted[segment.channel] < 0) begin
      ack_wanted[segment.channel] = end_time;
      for (int a = 0; a < MAX_CHANNELS; a++)
        served_while_waiting[segment.channel][a] = 0;
    end
    if (is_data(segment.kind)) begin
      swr_segment entry = peer.tx_window[segment.channel][segment.seq % WINDOW];
      data_arrivals++;
      if (entry != null && entry.seq == segment.seq)
        entry.reached_dut = 1;
    end
    if (segment.kind == TYPE_SYNC)
      sync_arrival_cycle[segment.channel] = end_time;
    if (segment.kind == TYPE_SYNC_REQ)
      peer.dut_restart_allowed[segment.channel] = 1;
    if (segment.kind == TYPE_SYNC_ACK && dut_state[segment.channel] == SEND_SYNCING &&
        segment.low_byte() == dut_id[segment.channel] && segment.seq == dut_first[segment.channel]) begin
      dut_state[segment.channel] = SEND_OPEN;
      opened_cycle[segment.channel] = end_time;
    end
  endfunction

  function automatic void drive_router_rx();
    if (rtr_rx_valid && rtr_rx_ready) begin
      if (rx_word == 0)
        rx_header_time = cycle;
      rx_word++;
      if (rtr_rx_eop) begin
        rx_finished(cycle);
        rx_word = 0;
        rx_words.pop_front();
        void'(rx_segment.pop_front());
        void'(rx_good.pop_front());
        void'(rx_raw.pop_front());
      end
    end
    if (rtr_rx_valid && !rtr_rx_ready)
      return;
    if (rx_words.size() == 0 || chance(rx_word == 0 ? rx_gap_percent : rx_gap_percent / 4)) begin
      rtr_rx_valid <= 0;
      rtr_rx_data <= '0;
      rtr_rx_eop <= 0;
      return;
    end
    rtr_rx_valid <= 1;
    rtr_rx_data <= rx_words[0][rx_word];
    rtr_rx_eop <= rx_word == rx_words[0].size() - 1;
  endfunction

  // router transmit side: every segment is judged before the link touches it
  function automatic void dut_segment(int header_time);
    swr_segment segment;
    string reason;
    int status = decode(tx_words, num_channels, segment, reason);
    int c;
    if (status != DECODE_OK)
      fail($sformatf("engine sent a bad segment: %s (header %08h, %0d words)", reason, tx_words[0],
                     tx_words.size()));
    if (tx_words[tx_words.size() - 1][31:16] != 16'h0000)
      fail($sformatf("CRC word %08h has upper half set", tx_words[tx_words.size() - 1]));
    for (int w = 1; w < tx_words.size() - 1; w++)
      for (int lane = 0; lane < 4; lane++)
        if ((w - 1) * 4 + lane >= segment.length && tx_words[w][8 * lane +: 8] != 8'h00)
          fail($sformatf("%s has pad lane %0d of word %0d set", segment.describe(), lane, w));
    if ((segment.kind == TYPE_SYNC || segment.kind == TYPE_SYNC_ACK) && tx_words[1][31:8] != 24'h0)
      fail($sformatf("%s control word %08h has bits 31:8 set", segment.describe(), tx_words[1]));
    if (segment.kind == TYPE_ACK && tx_words[1][31:9] != 23'h0)
      fail($sformatf("%s control word %08h has bits 31:9 set", segment.describe(), tx_words[1]));
    if (segment.kind == TYPE_SYNC_REQ && segment.seq != 0)
      fail($sformatf("SYNC_REQ ch%0d with seq %0d", segment.channel, segment.seq));
    c = segment.channel;
    if (c == watch_channel && watch_first_kind < 0) begin
      watch_first_kind = segment.kind;
      watch_first_cycle = header_time;
    end
    if (is_data(segment.kind)) begin
      if (!dut_sent_valid[c])
        fail($sformatf("engine sent %s on a channel that was never opened", segment.describe()));
      if (segment.seq == dut_sent_next[c]) begin
        count_tx_new++;
        new_sent[c]++;
        dut_sent_next[c] = wrap(dut_sent_next[c] + 1);
      end else if (wrap(segment.seq - dut_sent_next[c]) < WINDOW) begin
        fail($sformatf("engine sent %s ahead of %0d", segment.describe(), dut_sent_next[c]));
      end else begin
        count_tx_resend++;
        resends_sent[c]++;
        resend_mask[c][segment.seq % WINDOW] = 1;
      end
      if (segment.seq == dut_first[c] || segment.seq == peer.rx_expected[c])
        oldest_send_time[c].push_back(cycle);
      if (measure) begin
        tx_payload_words += segment.payload_words();
        tx_payload_cycles += cycle - tx_first_payload;
      end
    end else begin
      count_tx_control++;
      if (watch_turns)
        check_turns(c, segment.kind, header_time);
      if (segment.kind == TYPE_SYNC) begin
        if (!dut_sent_valid[c] || segment.low_byte() != dut_id[c]) begin
          dut_sent_valid[c] = 1;
          dut_sent_next[c] = segment.seq;
        end
        if (segment.low_byte() == wrap(dut_id[c] + 1) && peer.dut_restart_allowed[c]) begin
          dut_id[c] = segment.low_byte();
          dut_first[c] = segment.seq;
          dut_sent_next[c] = segment.seq;
          dut_next[c] = segment.seq;
          dut_state[c] = SEND_SYNCING;
          irq_expected |= 1 << IRQ_WINDOW_LOST;
        end
        oldest_send_time[c].push_back(cycle);
      end
      if (segment.kind == TYPE_ACK && tx_words[1][8])
        busy_acks[c]++;
      if (segment.kind == TYPE_ACK) begin
        acks_sent[c]++;
        last_ack_seq[c] = segment.seq;
      end
      if (segment.kind == TYPE_ACK)
        shadow.dut_ack(c, segment.seq, int'(tx_words[1][8:0]), header_time);
      if (segment.kind == TYPE_SYNC_ACK)
        shadow.dut_sync_ack(c, segment.low_byte(), segment.seq, header_time);
      if (segment.kind == TYPE_SYNC_REQ) begin
        sync_req_sent[c]++;
        sync_req_cycle[c] = header_time;
      end
      if (segment.kind == TYPE_SYNC_ACK)
        sync_ack_sent[c]++;
    end
    link_to_peer(segment);
  endfunction

  // The channels take turns for control segments. Up to four of them can already be built and
  // queued ahead of a new ACK request, and one more turn is allowed, so a sixth segment of another
  // channel while an ACK waits is a starved channel. The 64-cycle margin covers the event path.
  function automatic void check_turns(int c, int kind, int header_time);
    if (kind == TYPE_ACK)
      ack_wanted[c] = -1;
    for (int b = 0; b < num_channels; b++)
      if (b != c && ack_wanted[b] >= 0 && header_time > ack_wanted[b] + 64) begin
        served_while_waiting[b][c]++;
        if (served_while_waiting[b][c] > 5)
          fail($sformatf("ch%0d sent %0d control segments while the ACK of ch%0d waited since cycle %0d", c,
                         served_while_waiting[b][c], b, ack_wanted[b]));
      end
  endfunction

  function automatic void link_to_peer(swr_segment segment);
    int copies = 1;
    if (is_data(segment.kind) && block_dut_data[segment.channel])
      return;
    if (!is_data(segment.kind) && block_dut_control[segment.channel])
      return;
    if (peer_paused)
      return;
    if (chance(link_drop_to_peer))
      return;
    if (chance(link_dup_to_peer))
      copies = 2;
    for (int k = 0; k < copies; k++) begin
      int release_time = chance(link_delay_to_peer) ? cycle + random_range(delay_low, delay_high) : -1;
      foreach (late_to_peer[i])
        if (late_to_peer[i].channel == segment.channel && release_time < late_to_peer_time[i])
          release_time = late_to_peer_time[i];
      if (release_time >= 0) begin
        late_to_peer.push_back(segment);
        late_to_peer_time.push_back(release_time);
      end else begin
        peer.receive(segment);
      end
    end
  endfunction

  function automatic void monitor_router_tx();
    if (last_tx_valid && !last_tx_ready) begin
      if (!rtr_tx_valid || {rtr_tx_eop, rtr_tx_data} != last_tx_word)
        fail("rtr_tx word changed while it waited for ready");
    end
    if (tx_in_segment && !rtr_tx_valid)
      fail("rtr_tx_valid dropped inside a segment");
    if (rtr_tx_valid && rtr_tx_ready) begin
      if (tx_words.size() == 0)
        tx_header_time = cycle;
      if (tx_words.size() == 1)
        tx_first_payload = cycle;
      tx_words.push_back(rtr_tx_data);
      tx_link_words++;
      tx_in_segment = !rtr_tx_eop;
      if (tx_words.size() > MAX_WORDS)
        fail($sformatf("engine segment longer than %0d words (header %08h)", MAX_WORDS, tx_words[0]));
      if (rtr_tx_eop) begin
        if (tx_words.size() > 2 && measure)
          tx_first_payload = tx_first_payload;
        dut_segment(tx_header_time);
        tx_words.delete();
      end
    end
    last_tx_valid = rtr_tx_valid;
    last_tx_ready = rtr_tx_ready;
    last_tx_word = {rtr_tx_eop, rtr_tx_data};
  endfunction

  // host output stream
  function automatic bit first_word_matches(swr_segment candidate);
    logic [3:0] keep = candidate.payload_keep(0);
    for (int lane = 0; lane < 4; lane++)
      if (keep[lane] && m_axis_tdata[8 * lane +: 8] != candidate.payload_word(0)[8 * lane +: 8])
        return 0;
    return m_axis_tkeep == keep;
  endfunction

  function automatic void delivery_start();
    int c = int'(m_axis_tdest);
    int choice = -1;
    if (peer.granted[c].size() == 0)
      fail($sformatf("m_axis data on ch%0d, where the far end sent nothing (data %08h)", c, m_axis_tdata));
    if (first_word_matches(peer.granted[c][0]))
      choice = 0;
    else
      for (int j = 1; j < peer.granted[c].size(); j++)
        if (peer.granted[c][j].epoch != peer.granted[c][j - 1].epoch && first_word_matches(peer.granted[c][j])) begin
          choice = j;
          break;
        end
    if (choice < 0)
      fail($sformatf("m_axis ch%0d delivered %08h keep %b, expected %s word %08h keep %b", c, m_axis_tdata,
                     m_axis_tkeep, peer.granted[c][0].describe(), peer.granted[c][0].payload_word(0),
                     peer.granted[c][0].payload_keep(0)));
    if (choice > 0) begin
      if (mx_partial[c])
        fail($sformatf("m_axis ch%0d started a new window without an abort beat", c));
      for (int j = 0; j < choice; j++)
        void'(peer.granted[c].pop_front());
    end
    mx_in_segment = 1;
    mx_channel = c;
    mx_expected = peer.granted[c][0];
    mx_word = 0;
    mx_first_cycle = cycle;
  endfunction

  function automatic void monitor_host_output();
    if (last_m_valid && !last_m_ready) begin
      if (!m_axis_tvalid ||
          {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest, m_axis_tuser} != last_m_beat)
        fail("m_axis beat changed while it waited for ready");
    end
    last_m_valid = m_axis_tvalid;
    last_m_ready = m_axis_tready;
    last_m_beat = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest, m_axis_tuser};
    if (!(m_axis_tvalid && m_axis_tready))
      return;
    if (int'(m_axis_tdest) >= num_channels)
      fail($sformatf("m_axis_tdest %0d out of range", m_axis_tdest));
    if (!mx_in_segment && m_axis_tuser[0]) begin
      int c = int'(m_axis_tdest);
      if (!m_axis_tlast || m_axis_tkeep != 4'b0000 || m_axis_tdata != 32'h0)
        fail($sformatf("abort beat ch%0d with tlast %b tkeep %b tdata %08h", c, m_axis_tlast, m_axis_tkeep,
                       m_axis_tdata));
      if (!mx_partial[c])
        fail($sformatf("abort beat on ch%0d, which had no message open", c));
      mx_partial[c] = 0;
      count_aborts++;
      irq_expected |= 1 << IRQ_RX_ABORT;
      while (peer.granted[c].size() > 0 && peer.granted[c][0].epoch == mx_epoch[c])
        void'(peer.granted[c].pop_front());
      return;
    end
    if (!mx_in_segment)
      delivery_start();
    if (int'(m_axis_tdest) != mx_channel)
      fail($sformatf("m_axis_tdest moved from %0d to %0d inside a segment", mx_channel, m_axis_tdest));
    if (m_axis_tuser[0])
      fail($sformatf("m_axis_tuser set on a data beat of %s", mx_expected.describe()));
    begin
      logic [3:0] keep = mx_expected.payload_keep(mx_word);
      logic [31:0] data = mx_expected.payload_word(mx_word);
      bit last_word = mx_word == mx_expected.payload_words() - 1;
      if (m_axis_tkeep != keep)
        fail($sformatf("m_axis %s word %0d tkeep %b, expected %b", mx_expected.describe(), mx_word, m_axis_tkeep,
                       keep));
      for (int lane = 0; lane < 4; lane++)
        if (keep[lane] && m_axis_tdata[8 * lane +: 8] != data[8 * lane +: 8])
          fail($sformatf("m_axis %s word %0d data %08h, expected %08h", mx_expected.describe(), mx_word,
                         m_axis_tdata, data));
      if (m_axis_tlast != (last_word && ends_message(mx_expected.kind)))
        fail($sformatf("m_axis %s word %0d tlast %b", mx_expected.describe(), mx_word, m_axis_tlast));
      mx_word++;
      if (last_word) begin
        int c = mx_channel;
        mx_in_segment = 0;
        void'(peer.granted[c].pop_front());
        mx_partial[c] = !ends_message(mx_expected.kind);
        mx_epoch[c] = mx_expected.epoch;
        count_delivered++;
        shadow.delivered(c, mx_expected.seq, cycle);
        if (measure) begin
          rx_payload_words += mx_expected.payload_words();
          rx_payload_cycles += cycle - mx_first_cycle + 1;
        end
      end
    end
  endfunction

  function automatic void check_reset_outputs();
    if (eng_rst_n && cycle > reset_release_cycle + 1)
      return;
    if (s_axis_tready !== 1'b0 || rtr_rx_ready !== 1'b0 || m_axis_tvalid !== 1'b0 || rtr_tx_valid !== 1'b0)
      fail($sformatf("stream ready or valid not low in engine reset (s_ready %b rx_ready %b m_valid %b tx_valid %b)",
                     s_axis_tready, rtr_rx_ready, m_axis_tvalid, rtr_tx_valid));
  endfunction

  function automatic bit earlier_late_to_dut(int index);
    for (int j = 0; j < index; j++)
      if (late_to_dut[j] != null && late_to_dut[j].channel == late_to_dut[index].channel)
        return 1;
    return 0;
  endfunction

  function automatic void step_link();
    for (int i = 0; i < late_to_peer.size(); i++)
      if (late_to_peer_time[i] <= cycle) begin
        bit behind = 0;
        for (int j = 0; j < i; j++)
          if (late_to_peer[j].channel == late_to_peer[i].channel)
            behind = 1;
        if (behind)
          continue;
        peer.receive(late_to_peer[i]);
        late_to_peer.delete(i);
        late_to_peer_time.delete(i);
        break;
      end
    for (int i = 0; i < late_to_dut.size(); i++)
      if (late_to_dut_time[i] <= cycle && !(late_to_dut[i] != null && earlier_late_to_dut(i))) begin
        queue_to_dut(late_to_dut[i], late_to_dut_good[i], late_to_dut_words[i], 0);
        late_to_dut_words.delete(i);
        late_to_dut.delete(i);
        late_to_dut_good.delete(i);
        late_to_dut_time.delete(i);
        break;
      end
    peer.tick(cycle);
    if (!peer_paused && rx_words.size() < 2)
      link_to_dut(peer.next_segment());
  endfunction

  // engine clock process
  always @(posedge eng_clk) begin
    cycle++;
    if (cycle > watchdog_cycles)
      fail("watchdog");
    if (watch_rx_ready && eng_rst_n && !rtr_rx_ready)
      rx_ready_fell = 1;
    if (watch_waits && eng_rst_n) begin
      rx_wait_run = (rtr_rx_valid && !rtr_rx_ready) ? rx_wait_run + 1 : 0;
      host_wait_run = (s_axis_tvalid && !s_axis_tready) ? host_wait_run + 1 : 0;
      if (rx_wait_run > rx_wait_longest) begin
        rx_wait_longest = rx_wait_run;
        rx_wait_cycle = cycle;
      end
      if (host_wait_run > host_wait_longest) begin
        host_wait_longest = host_wait_run;
        host_wait_cycle = cycle;
      end
    end
    if (!engine_running) begin
      check_reset_outputs();
    end else begin
      check_reset_outputs();
      monitor_host_output();
      monitor_router_tx();
      drive_host();
      drive_router_rx();
      step_link();
      shadow.step(cycle);
      if (peer.errors.size() > 0)
        fail(peer.errors[0]);
      if (shadow.errors.size() > 0)
        fail(shadow.errors[0]);
    end
    m_axis_tready <= !hold_m_ready_low && chance(rx_ready_percent);
    rtr_tx_ready <= chance(tx_ready_percent);
  end

  always @(posedge fab_clk)
    fab_cycle++;

  always @(negedge eng_clk)
    if (trace)
      $display("T %0d %b%b%b%b %b %h %h %b %h %b %h %h %b %h %b %h %b %b %h %b %b %h %b %b %h %h %b %h %h %h %b %h %b %b %b",
               cycle, eng_rst_n, fab_rst_n, scan_en, test_mode,
               s_axis_tvalid, s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tdest, s_axis_tready,
               m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest, m_axis_tuser, m_axis_tready,
               rtr_tx_valid, rtr_tx_data, rtr_tx_eop, rtr_tx_ready,
               rtr_rx_valid, rtr_rx_data, rtr_rx_eop, rtr_rx_ready,
               ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
               ahb_hrdata, ahb_hreadyout, ahb_hresp, irq);

  // AHB-Lite master
  // Every access goes through this one process. Verilator inlines a timed task at each call, and
  // hundreds of inlined copies of the bus sequence made the C++ build take half an hour.
  int bus_requested = 0;
  int bus_completed = 0;
  bit bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_wdata;
  logic [2:0] bus_size;
  logic [31:0] bus_rdata;
  bit bus_error;
  bit bus_aborted;

  bit bus_strict;
  bit bus_compare;
  // A bus bridge outside the fabric reset keeps its transfer presented through the reset.
  bit bus_hold_in_reset = 0;
  logic [31:0] bus_expected;
  string bus_name;

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input bit strict, input bit compare,
                            input logic [31:0] expected, input string name, output logic [31:0] rdata,
                            output bit error, output bit aborted);
    int ticket;
    bus_write = write;
    bus_address = address;
    bus_wdata = wdata;
    bus_size = size;
    bus_strict = strict;
    bus_compare = compare;
    bus_expected = expected;
    bus_name = name;
    bus_requested++;
    ticket = bus_requested;
    wait (bus_completed == ticket);
    rdata = bus_rdata;
    error = bus_error;
    aborted = bus_aborted;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    bus_access(write, address, wdata, size, 0, 0, '0, "", rdata, error, aborted);
  endtask

  initial forever begin
    int waited;
    bit first_error;
    wait (bus_completed != bus_requested);
    waited = 0;
    first_error = 0;
    bus_aborted = 0;
    bus_error = 0;
    bus_rdata = '0;
    @(posedge fab_clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= bus_address;
    ahb_hwrite <= bus_write;
    ahb_hsize <= bus_size;
    ahb_hburst <= 3'(random_range(0, 7));
    ahb_hprot <= 4'(random_range(0, 15));
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n && !bus_hold_in_reset) begin
        bus_aborted = 1;
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
        break;
      end
      if (ahb_hready)
        break;
      waited++;
      if (waited > 400)
        fail($sformatf("AHB address phase at %03h never accepted", bus_address));
    end
    if (!bus_aborted) begin
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= bus_wdata;
      waited = 0;
      forever begin
        @(posedge fab_clk);
        if (!fab_rst_n) begin
          bus_aborted = 1;
          break;
        end
        if (first_error && !(ahb_hresp && ahb_hreadyout))
          fail($sformatf("AHB ERROR at %03h not completed in its second cycle", bus_address));
        if (ahb_hreadyout) begin
          if (ahb_hresp && !first_error)
            fail($sformatf("AHB ERROR at %03h without its first cycle", bus_address));
          bus_error = ahb_hresp;
          bus_rdata = ahb_hrdata;
          break;
        end
        if (ahb_hresp)
          first_error = 1;
        waited++;
        if (waited > 400)
          fail($sformatf("AHB wait states at %03h never ended", bus_address));
      end
    end
    if (bus_strict && (bus_error || bus_aborted))
      fail($sformatf("AHB %s %03h got %s", bus_write ? "write" : "read", bus_address,
                     bus_aborted ? "aborted" : "ERROR"));
    if (bus_compare && bus_rdata !== bus_expected)
      fail($sformatf("%s reads %08h, expected %08h", bus_name, bus_rdata, bus_expected));
    bus_completed++;
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    bus_access(1, address, value, 3'd2, 1, 0, '0, "", unused, error, aborted);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    bus_access(0, address, '0, 3'd2, 1, 0, '0, "", value, error, aborted);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit error;
    bit aborted;
    bus_access(0, address, '0, 3'd2, 1, 1, expected, name, value, error, aborted);
  endtask

  task automatic reg_expect_range(input logic [11:0] address, input int low, input int high, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d..%0d", name, value, low, high));
  endtask

  task automatic ahb_idle_cycle(input logic [1:0] kind);
    @(posedge fab_clk);
    ahb_hsel <= 1;
    ahb_htrans <= kind;
    ahb_haddr <= 12'h00C;
    ahb_hwrite <= 1;
    @(posedge fab_clk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    if (!ahb_hready)
      fail("AHB not ready before an IDLE or BUSY transfer");
    @(posedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("AHB %s transfer got readyout %b resp %b", kind == 2'b00 ? "IDLE" : "BUSY", ahb_hreadyout,
                     ahb_hresp));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge eng_clk);
  endtask

  task automatic wait_fab(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // resets
  // Reset edges go on odd picoseconds. Both clocks toggle on even ones, so no reset edge
  // shares a time step with a clock edge and the sampled checks see no race.
  localparam int RESET_NS = 220;

  task automatic reset_edge_time();
    @(posedge eng_clk);
    #1.003;
  endtask

  task automatic apply_resets(int length_ns);
    reset_edge_time();
    engine_running = 0;
    eng_rst_n <= 0;
    fab_rst_n <= 0;
    #(length_ns);
    fab_rst_n <= 1;
    eng_rst_n <= 1;
    @(posedge eng_clk);
    reset_release_cycle = cycle;
    engine_running = 1;
    wait_fab(4);
  endtask

  task automatic engine_reset(int length_ns);
    reset_edge_time();
    eng_rst_n <= 0;
    engine_reset_state();
    #(length_ns);
    eng_rst_n <= 1;
    @(posedge eng_clk);
    reset_release_cycle = cycle;
  endtask

  // The engine reset is seen by the AHB slave a few fabric cycles late.
  task automatic settle_after_engine_reset();
    logic [31:0] value;
    bit error;
    bit aborted;
    for (int i = 0; i < 20; i++) begin
      ahb_transfer(0, REG_ID, '0, 3'd2, value, error, aborted);
      if (!error) begin
        if (value != 32'h5357_5201)
          fail($sformatf("ID reads %08h after engine reset", value));
        return;
      end
    end
    fail("AHB kept answering ERROR after the engine reset ended");
  endtask

  // registers
  task automatic check_reset_registers(bit far_end_active);
    logic [31:0] value;
    reg_expect(REG_ID, 32'h5357_5201, "ID");
    reg_read(REG_CONFIG, value);
    num_channels = int'(value[7:0]);
    if (value[15:8] != 8'd64 || value[23:16] != 8'd32 || value[31:24] != 8'd0)
      fail($sformatf("CONFIG reads %08h", value));
    if (num_channels < 24 || num_channels > 40)
      fail($sformatf("CONFIG gives %0d channels", num_channels));
    shadow.num_channels = num_channels;
    peer.num_channels = num_channels;
    reg_expect(REG_CTRL, 0, "CTRL");
    reg_expect(REG_TIMEOUT, 32'h064, "TIMEOUT");
    reg_expect(REG_PRESCALE, 32'h0051, "PRESCALE");
    reg_expect(REG_RETRY_LIMIT, 32'h8, "RETRY_LIMIT");
    reg_expect(REG_CHAN_SEL, 0, "CHAN_SEL");
    if (far_end_active) begin
      // The far end's SYNC may be adopted before or between the two reads, never undone.
      logic [31:0] rx_value;
      reg_read(REG_CHAN_RX_STATUS, rx_value);
      reg_read(REG_CHAN_STATUS, value);
      if (value & ~32'h4)
        fail($sformatf("CHAN_STATUS reads %08h after engine reset", value));
      if (rx_value != 0 && !value[2])
        fail($sformatf("CHAN_RX_STATUS reads %08h after engine reset, with CHAN_STATUS %08h", rx_value, value));
    end else begin
      reg_expect(REG_CHAN_STATUS, 0, "CHAN_STATUS");
      reg_expect(REG_CHAN_RX_STATUS, 0, "CHAN_RX_STATUS");
    end
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS");
    reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE");
    reg_expect(REG_OPEN_MAP0, 0, "OPEN_MAP0");
    reg_expect(REG_FAILED_MAP0, 0, "FAILED_MAP0");
    reg_expect(REG_LOST_MAP0, 0, "LOST_MAP0");
    // With the far end still sending, the engine drops its data and answers SYNC_REQ while we read.
    for (logic [11:0] a = REG_TX_SEGMENTS; a <= REG_RX_ABORTS; a += 4)
      if (far_end_active && a == REG_TX_CONTROL) begin
        reg_read(a, value);
        if (value > count_tx_control)
          fail($sformatf("TX_CONTROL reads %0d after engine reset, %0d sent", value, count_tx_control));
      end else if (far_end_active && (a == REG_RX_DROPPED || a == REG_RX_CRC_ERRORS)) begin
        reg_read(a, value);
        if (value > shadow.dropped_max + shadow.crc_errors + shadow.arrival.size() + (rx_word > 0))
          fail($sformatf("counter %03h reads %0d after engine reset (shadow drops %0d, CRC errors %0d, waiting %0d, rx word %0d)", a, value, shadow.dropped_max, shadow.crc_errors, shadow.arrival.size(), rx_word));
      end else begin
        reg_expect(a, 0, $sformatf("counter %03h", a));
      end
    if (irq !== 1'b0)
      fail("irq high after reset");
  endtask

  task automatic configure(int prescale, int timeout, int retry_limit);
    reg_write(REG_PRESCALE, prescale);
    reg_write(REG_TIMEOUT, timeout);
    reg_write(REG_RETRY_LIMIT, retry_limit);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    reg_expect(REG_PRESCALE, prescale, "PRESCALE");
    reg_expect(REG_TIMEOUT, timeout, "TIMEOUT");
    reg_expect(REG_RETRY_LIMIT, retry_limit, "RETRY_LIMIT");
    reg_expect(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
  endtask

  task automatic open_dut(int c, int id);
    dut_id[c] = id & 255;
    dut_first[c] = dut_next[c];
    dut_state[c] = SEND_SYNCING;
    dut_retry_expected[c] = 0;
    peer.expect_dut_open(c, id, dut_next[c]);
    reg_write(REG_CHAN_CMD, {8'h00, 8'(id), 6'h00, 2'b01, 8'(c)});
  endtask

  task automatic close_dut(int c);
    reg_write(REG_CHAN_CMD, {8'h00, 8'h00, 6'h00, 2'b10, 8'(c)});
    dut_state[c] = SEND_CLOSED;
  endtask

  function automatic logic [63:0] open_expected();
    logic [63:0] result = '0;
    for (int c = 0; c < num_channels; c++)
      result[c] = dut_state[c] == SEND_OPEN;
    return result;
  endfunction

  task automatic wait_open(int limit_cycles);
    int start = cycle;
    logic [31:0] value;
    forever begin
      bit done = 1;
      for (int c = 0; c < num_channels; c++)
        if (dut_state[c] == SEND_SYNCING || peer.tx_state[c] == SEND_SYNCING)
          done = 0;
      if (done)
        break;
      if (cycle - start > limit_cycles)
        fail("channels did not open");
      wait_cycles(16);
    end
    wait_cycles(40);
    reg_read(REG_OPEN_MAP0, value);
    if (value != open_expected()[31:0])
      fail($sformatf("OPEN_MAP0 reads %08h, expected %08h", value, open_expected()[31:0]));
  endtask

  function automatic bit traffic_done();
    if (host_channel.size() != 0 || rx_words.size() != 0 || late_to_dut.size() != 0 || late_to_peer.size() != 0)
      return 0;
    if (tx_in_segment || mx_in_segment || peer.busy() || !shadow.settled())
      return 0;
    for (int c = 0; c < num_channels; c++) begin
      if (peer.expect_dut[c].size() != 0 && dut_state[c] == SEND_OPEN)
        return 0;
      foreach (peer.granted[c][k])
        if (peer.granted[c][k].epoch == peer.tx_epoch[c] && peer.tx_state[c] == SEND_OPEN)
          return 0;
    end
    return 1;
  endfunction

  task automatic wait_traffic(int limit_cycles);
    int start = cycle;
    int quiet = 0;
    while (quiet < 300) begin
      @(posedge eng_clk);
      if (traffic_done())
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit_cycles) begin
        for (int c = 0; c < num_channels; c++)
          if (peer.expect_dut[c].size() != 0 || !peer.tx_idle(c) || peer.tx_state[c] == SEND_SYNCING ||
              peer.ack_pending[c] || peer.sync_ack_pending[c] || peer.sync_req_pending[c] || peer.tx_sync_pending[c])
            $display("ch%0d: %0d expected from engine, peer state %0d window %0d..%0d host %0d, rx e %0d, pending %b%b%b%b",
                     c, peer.expect_dut[c].size(), peer.tx_state[c], peer.tx_oldest[c], peer.tx_next[c],
                     peer.tx_host[c].size(), peer.rx_expected[c], peer.ack_pending[c], peer.sync_ack_pending[c],
                     peer.sync_req_pending[c], peer.tx_sync_pending[c]);
        $display("queues: host %0d rx %0d late %0d/%0d, in segment %b/%b, peer busy %b, shadow settled %b",
                 host_channel.size(), rx_words.size(), late_to_dut.size(), late_to_peer.size(), tx_in_segment,
                 mx_in_segment, peer.busy(), shadow.settled());
        for (int c = 0; c < num_channels; c++)
          foreach (peer.granted[c][k])
            if (peer.granted[c][k].epoch == peer.tx_epoch[c] && peer.tx_state[c] == SEND_OPEN)
              $display("ch%0d: %s not delivered on m_axis", c, peer.granted[c][k].describe());
        fail("traffic did not complete");
      end
    end
    for (int c = 0; c < num_channels; c++)
      while (peer.granted[c].size() > 0 && peer.granted[c][0].epoch != peer.tx_epoch[c])
        void'(peer.granted[c].pop_front());
  endtask

  task automatic check_irq_pin();
    logic [31:0] status;
    logic [31:0] enable;
    reg_read(REG_IRQ_STATUS, status);
    reg_read(REG_IRQ_ENABLE, enable);
    wait_fab(8);
    if (irq !== |(status[4:0] & enable[4:0]))
      fail($sformatf("irq %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, status, enable));
  endtask

  // end-of-run comparison of every counter and status against the model
  task automatic final_checks();
    logic [31:0] value;
    logic [63:0] failed = '0;
    logic [63:0] lost = '0;
    int timeout_value;
    wait_cycles(200);
    for (int c = 0; c < num_channels; c++) begin
      failed[c] = dut_state[c] == SEND_FAILED;
      lost[c] = peer.dut_lost[c];
    end
    reg_expect(REG_OPEN_MAP0, open_expected()[31:0], "OPEN_MAP0");
    reg_expect(REG_OPEN_MAP1, open_expected()[63:32], "OPEN_MAP1");
    reg_expect(REG_FAILED_MAP0, failed[31:0], "FAILED_MAP0");
    reg_expect(REG_FAILED_MAP1, failed[63:32], "FAILED_MAP1");
    reg_expect(REG_LOST_MAP0, lost[31:0], "LOST_MAP0");
    reg_expect(REG_LOST_MAP1, lost[63:32], "LOST_MAP1");
    reg_expect(REG_TX_SEGMENTS, count_tx_new, "TX_SEGMENTS");
    reg_expect(REG_TX_RESENDS, count_tx_resend, "TX_RESENDS");
    reg_expect(REG_TX_CONTROL, count_tx_control, "TX_CONTROL");
    reg_expect_range(REG_RX_SEGMENTS, count_delivered + shadow.released_min, count_delivered + shadow.released_max,
                     "RX_SEGMENTS");
    reg_expect(REG_RX_CRC_ERRORS, shadow.crc_errors, "RX_CRC_ERRORS");
    reg_expect(REG_RX_MALFORMED, expect_malformed, "RX_MALFORMED");
    reg_expect_range(REG_RX_DROPPED, shadow.dropped_min, shadow.dropped_max, "RX_DROPPED");
    reg_expect(REG_HOST_DISCARDS, expect_host_discards + peer.dut_restart_discards, "HOST_DISCARDS");
    reg_expect(REG_RX_ABORTS, count_aborts, "RX_ABORTS");
    if (count_aborts != expect_aborts)
      fail($sformatf("%0d abort beats, expected %0d", count_aborts, expect_aborts));
    reg_expect_range(REG_EVENTS, granted_total + data_arrivals, 32'h7FFF_FFFF, "EVENTS");
    reg_expect_range(REG_EVENT_WAIT_CYCLES, 1, cycle, "EVENT_WAIT_CYCLES");
    reg_expect_range(REG_SWEEP_MAX, num_channels, 2 * num_channels, "SWEEP_MAX");
    if (peer.dut_restart_discards > 0)
      irq_expected |= 1 << IRQ_HOST_DISCARD;
    reg_expect(REG_IRQ_STATUS, irq_expected, "IRQ_STATUS");
    check_irq_pin();
    for (int c = 0; c < num_channels; c++) begin
      logic [31:0] status = '0;
      logic [31:0] rx_status = '0;
      int next = dut_next[c];
      status[1:0] = 2'(dut_state[c]);
      status[2] = shadow.synced[c];
      status[3] = dut_state[c] == SEND_FAILED ? 1'b0 : 1'b0;
      status[7:4] = 4'(dut_retry_expected[c]);
      status[15:8] = 8'(dut_state[c] == SEND_FAILED ? dut_first[c] : next);
      status[23:16] = 8'(next);
      status[31:24] = 8'(dut_id[c]);
      if (shadow.synced[c]) begin
        rx_status[7:0] = 8'(peer.tx_next[c]);
        rx_status[23:16] = 8'(peer.tx_next[c]);
        rx_status[31:24] = 8'(shadow.record_id[c]);
      end
      reg_write(REG_CHAN_SEL, c);
      reg_expect(REG_CHAN_SEL, c, "CHAN_SEL");
      reg_expect(REG_CHAN_STATUS, status, $sformatf("CHAN_STATUS ch%0d", c));
      reg_expect(REG_CHAN_RX_STATUS, rx_status, $sformatf("CHAN_RX_STATUS ch%0d", c));
    end
    for (int c = 0; c < num_channels; c++)
      if (sync_req_sent[c] > unsynced_drops_seen[c] + shadow.dropped_max)
        fail($sformatf("ch%0d sent %0d SYNC_REQ", c, sync_req_sent[c]));
    reg_write(REG_LOST_MAP0, 32'hFFFF_FFFF);
    reg_expect(REG_LOST_MAP0, 0, "LOST_MAP0 after clear");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after clear");
    check_irq_pin();
  endtask

  task automatic finish_pass();
    $display("summary: %0d cycles, %0d new and %0d resent data segments, %0d control, %0d delivered, %0d from the engine",
             cycle, count_tx_new, count_tx_resend, count_tx_control, count_delivered, peer.delivered_from_dut);
    $display("summary: dropped %0d..%0d, CRC errors %0d, uncertain decisions %0d, discards %0d, aborts %0d",
             shadow.dropped_min, shadow.dropped_max, shadow.crc_errors, shadow.uncertain_decisions,
             expect_host_discards + peer.dut_restart_discards, count_aborts);
    $display("BENCH PASS");
    $finish;
  endtask

  // common start of every run
  task automatic start_run(int prescale, int timeout, int retry_limit, int peer_timeout);
    peer = new(CHANNELS_EXPECTED, peer_timeout);
    shadow = new(CHANNELS_EXPECTED);
    shadow.debug = $test$plusargs("debug");
    num_channels = CHANNELS_EXPECTED;
    clear_link();
    tx_ready_percent = 85;
    rx_ready_percent = 85;
    host_gap_percent = 20;
    rx_gap_percent = 20;
    engine_reset_state();
    host_budget = -1;
    apply_resets(RESET_NS);
    check_reset_registers(0);
    configure(prescale, timeout, retry_limit);
  endtask

  task automatic open_all(int count, int dut_base, int peer_base);
    for (int c = 0; c < count; c++) begin
      open_dut(c, dut_base + c);
      peer.open(c, peer_base + c);
    end
    wait_open(20000 + 200 * count);
  endtask

  // register file checks outside traffic
  task automatic register_checks();
    logic [31:0] value;
    bit error;
    bit aborted;
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, CTRL_WRITABLE, "CTRL after write");
    if (CTRL_WRITABLE != 0) begin
      reg_write(REG_CTRL, 0);
      reg_expect(REG_CTRL, 0, "CTRL after clear");
    end
    reg_write(REG_CHAN_SEL, 32'hFFFF_FF5A);
    reg_expect(REG_CHAN_SEL, 32'h5A, "CHAN_SEL mask");
    reg_write(REG_CHAN_SEL, 0);
    reg_expect(REG_CHAN_CMD, 0, "CHAN_CMD read");
    reg_expect(12'h018, 0, "unmapped 018");
    reg_expect(12'h0FC, 0, "unmapped 0FC");
    reg_expect(12'hFF0, 0, "unmapped FF0");
    reg_write(12'h0FC, 32'h1234_5678);
    reg_expect(12'h0FC, 0, "unmapped 0FC after write");
    reg_read(REG_TIMEOUT, value);
    ahb_transfer(1, REG_TIMEOUT, 32'h0000_0123, 3'd1, value, error, aborted);
    if (!error)
      fail("halfword write got OKAY");
    ahb_transfer(1, REG_TIMEOUT + 2, 32'h0000_0123, 3'd2, value, error, aborted);
    if (!error)
      fail("misaligned write got OKAY");
    ahb_transfer(0, REG_ID + 1, 0, 3'd0, value, error, aborted);
    if (!error)
      fail("byte read got OKAY");
    ahb_transfer(0, REG_ID, 0, 3'd3, value, error, aborted);
    if (!error)
      fail("doubleword read got OKAY");
    ahb_idle_cycle(2'b00);
    ahb_idle_cycle(2'b01);
    reg_read(REG_TIMEOUT, value);
    if (value == 32'h123)
      fail("a refused write changed TIMEOUT");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE mask");
    reg_write(REG_RETRY_LIMIT, 32'hFFFF_FFF3);
    reg_expect(REG_RETRY_LIMIT, 32'h3, "RETRY_LIMIT mask");
    reg_write(REG_PRESCALE, 32'hFFFF_1234);
    reg_expect(REG_PRESCALE, 32'h1234, "PRESCALE mask");
    reg_write(REG_TIMEOUT, 32'hFFFF_F456);
    reg_expect(REG_TIMEOUT, 32'h456, "TIMEOUT mask");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_write(REG_CHAN_CMD, {8'h00, 8'h33, 6'h00, 2'b01, 8'(num_channels)});
    reg_write(REG_CHAN_CMD, {8'h00, 8'h33, 6'h00, 2'b11, 8'd5});
    reg_write(REG_CHAN_CMD, {8'h00, 8'h33, 6'h00, 2'b00, 8'd6});
    reg_expect(REG_OPEN_MAP0, 0, "OPEN_MAP0 after ignored commands");
    reg_write(REG_CHAN_SEL, 5);
    reg_expect(REG_CHAN_STATUS, 0, "CHAN_STATUS after ignored command");
    reg_write(REG_CHAN_SEL, 0);
  endtask

  task automatic malformed_cases();
    logic [31:0] words[$];
    swr_segment segment;
    segment = new(3, TYPE_ONLY, 0);
    segment.length = 6;
    for (int i = 0; i < 6; i++)
      segment.bytes.push_back(byte'(i));
    words.delete();
    segment.encode(words);
    words[0][23:16] = 8'h05;
    inject_raw(words);
    segment.encode(words);
    words[0][31:24] = 8'(num_channels);
    inject_raw(words);
    segment.encode(words);
    words[0][31:24] = 8'hFF;
    inject_raw(words);
    segment.encode(words);
    void'(words.pop_back());
    void'(words.pop_back());
    words.push_back(32'h0);
    inject_raw(words);
    segment.encode(words);
    words.push_back(32'h0);
    inject_raw(words);
    words.delete();
    words.push_back({8'd3, 8'(TYPE_FIRST), 8'd0, 8'd0});
    words.push_back(32'h0);
    inject_raw(words);
    words.delete();
    words.push_back({8'd3, 8'(TYPE_FIRST), 8'd0, 8'd129});
    for (int i = 0; i < 34; i++)
      words.push_back(32'h0);
    inject_raw(words);
    words.delete();
    words.push_back({8'd3, 8'(TYPE_ACK), 8'd0, 8'd8});
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(32'h0);
    inject_raw(words);
    words.delete();
    words.push_back({8'd3, 8'(TYPE_SYNC_REQ), 8'd0, 8'd4});
    words.push_back(32'h0);
    words.push_back(32'h0);
    inject_raw(words);
    words.delete();
    words.push_back({8'd3, 8'(TYPE_FIRST), 8'd0, 8'd128});
    for (int i = 0; i < 40; i++)
      words.push_back(32'hA5A5_0000 + i);
    inject_raw(words);
  endtask

  function automatic int message_length();
    case (random_range(0, 9))
      0: return random_range(1, 4);
      1: return 128;
      2: return 129;
      3: return random_range(125, 131);
      4: return random_range(250, 260);
      5: return 600;
      default: return random_range(1, 600);
    endcase
  endfunction

  // runs
  task automatic run_basic();
    int lengths[$] = '{1, 2, 3, 4, 5, 127, 128, 129, 256, 600};
    logic [31:0] words[$];
    swr_segment stray;
    register_checks();
    configure(3, 150, 8);
    stray = new(num_channels - 1, TYPE_ONLY, 9);
    stray.length = 5;
    for (int i = 0; i < 5; i++)
      stray.bytes.push_back(byte'(i));
    stray.encode(words);
    queue_to_dut(stray, 1, words, 0);
    wait_cycles(400);
    for (int c = 0; c < num_channels; c++) begin
      open_dut(c, 8'h10 + c);
      if (c != num_channels - 1)
        peer.open(c, 8'h80 + c);
    end
    wait_open(30000);
    peer.open(num_channels - 1, 8'h80 + num_channels - 1);
    wait_open(30000);
    foreach (lengths[i]) begin
      host_message(i % 4, lengths[i]);
      peer_message((i + 1) % 4, lengths[i]);
    end
    for (int i = 0; i < 40; i++) begin
      host_message(random_range(0, num_channels - 1), message_length());
      peer_message(random_range(0, num_channels - 1), message_length());
    end
    host_message(40, 7);
    host_message(63, 130);
    wait_traffic(200000);
    malformed_cases();
    wait_traffic(20000);
    close_dut(9);
    host_message(9, 20);
    host_message(10, 20);
    wait_traffic(20000);
  endtask

  // A window is sent while its data is lost on the link, so only its resends reach the far end,
  // and each of them takes its transmit slot from the channel's ring.
  task automatic lost_window_case(int c);
    int sent_before = new_sent[c];
    block_dut_data[c] = 1;
    host_message(c, 8 * 128);
    for (int i = 0; i < 400 && new_sent[c] - sent_before < 8; i++)
      wait_cycles(10);
    if (new_sent[c] - sent_before != 8)
      fail($sformatf("ch%0d sent %0d of 8 new segments", c, new_sent[c] - sent_before));
    block_dut_data[c] = 0;
    wait_traffic(60000);
  endtask

  task automatic run_loss();
    open_all(num_channels, 8'h18, 8'hA0);
    link_drop_to_peer = 6;
    link_dup_to_peer = 5;
    link_delay_to_peer = 5;
    link_drop_to_dut = 6;
    link_corrupt_to_dut = 6;
    link_dup_to_dut = 5;
    link_delay_to_dut = 5;
    for (int i = 0; i < 36; i++) begin
      host_message(random_range(0, 5), message_length());
      peer_message(random_range(0, 5), message_length());
    end
    wait_traffic(300000);
    clear_link();
    wait_traffic(20000);
    lost_window_case(8);
    lost_window_case(23);
    lost_window_case(num_channels - 1);
  endtask

  task automatic run_wrap();
    open_all(num_channels, 8'h30, 8'hB0);
    link_drop_to_peer = 2;
    link_drop_to_dut = 2;
    for (int i = 0; i < 140; i++) begin
      host_message(i % 2, random_range(1, 260));
      peer_message(2 + i % 2, random_range(1, 260));
    end
    wait_traffic(400000);
    clear_link();
    wait_traffic(20000);
    if (peer.tx_next[2] < 0 || dut_next[0] == 0)
      fail("wrap run moved no traffic");
  endtask

  // F6: while the host holds segment 0 incomplete, every expiry finds nothing to resend, so it
  // re-arms without a retry and never fails the channel.
  task automatic rearm_without_retry_case(int c);
    logic [31:0] value;
    reg_write(REG_TIMEOUT, 4);
    reg_write(REG_RETRY_LIMIT, 1);
    host_pause_word = 5;
    host_message(c, 100);
    for (int i = 0; i < 200 && !(host_started && host_word == 5); i++)
      wait_cycles(1);
    if (!(host_started && host_word == 5))
      fail("host stream never reached word 5 of segment 0");
    wait_cycles(6 * 4 * 4 + 4 * num_channels);
    reg_write(REG_CHAN_SEL, c);
    reg_read(REG_CHAN_STATUS, value);
    if (value[1:0] != 2'(SEND_OPEN) || value[7:4] != 0)
      fail($sformatf("ch%0d CHAN_STATUS %08h with segment 0 incomplete, expected OPEN with retry 0", c, value));
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_CHAN_FAILED])
      fail("CHAN_FAILED set while segment 0 was incomplete");
    reg_write(REG_TIMEOUT, 50);
    reg_write(REG_RETRY_LIMIT, 3);
    wait_cycles(6 * 4 * 4 + 4 * num_channels);
    host_pause_word = -1;
    wait_traffic(40000);
  endtask

  // F8: six full windows expire in one sweep round while rtr_tx is stalled. The deadlines are
  // set inside one long tick (PRESCALE 0x3FFF), so they are equal. The resend queue cannot take
  // every window at once, but every number is resent exactly once for that expiry and each
  // channel counts one retry. While the queue is full, no timer event may be raised for the
  // windows left waiting, so EVENTS stands still.
  task automatic resend_room_case();
    localparam int WINDOWS = 6;
    logic [31:0] value;
    logic [31:0] events_before;
    int sent_before = count_tx_new;
    int resent;
    block_peer_ack = 1;
    reg_write(REG_TIMEOUT, 400);
    reg_write(REG_PRESCALE, 32'h3FFF);
    wait_cycles(8);
    for (int c = 0; c < WINDOWS; c++) begin
      resends_sent[c] = 0;
      resend_mask[c] = 0;
      host_message(c, 8 * 128);
    end
    for (int i = 0; i < 400 && count_tx_new - sent_before < 8 * WINDOWS; i++)
      wait_cycles(10);
    if (count_tx_new - sent_before != 8 * WINDOWS)
      fail($sformatf("%0d of %0d segments sent before the stall", count_tx_new - sent_before, 8 * WINDOWS));
    tx_ready_percent = 0;
    reg_write(REG_TIMEOUT, 4000);
    reg_write(REG_PRESCALE, 3);

    reg_write(REG_CHAN_SEL, 0);
    value = '0;
    for (int i = 0; i < 150 && value[7:4] == 0; i++) begin
      wait_cycles(200);
      reg_read(REG_CHAN_STATUS, value);
    end
    if (value[7:4] != 1)
      fail($sformatf("ch0 CHAN_STATUS %08h, its deadline never expired", value));
    wait_cycles(4 * num_channels);
    reg_read(REG_EVENTS, events_before);
    wait_cycles(16 * num_channels);
    reg_read(REG_EVENTS, value);
    if (value != events_before)
      fail($sformatf("EVENTS moved from %0d to %0d with the resend queue full behind a stalled rtr_tx",
                     events_before, value));
    tx_ready_percent = 85;
    resent = 0;
    for (int i = 0; i < 400 && resent < 8 * WINDOWS; i++) begin
      wait_cycles(10);
      resent = 0;
      for (int c = 0; c < WINDOWS; c++)
        resent += resends_sent[c];
    end
    wait_cycles(100);
    for (int c = 0; c < WINDOWS; c++) begin
      if (resends_sent[c] != 8 || resend_mask[c] != 8'hFF)
        fail($sformatf("ch%0d resent %0d segments (numbers mod 8 %b) for one expiry, expected each of 8 once", c,
                       resends_sent[c], resend_mask[c]));
      reg_write(REG_CHAN_SEL, c);
      reg_read(REG_CHAN_STATUS, value);
      if (value[7:4] != 1)
        fail($sformatf("ch%0d CHAN_STATUS %08h after one expiry, expected retry 1", c, value));
    end
    block_peer_ack = 0;
    for (int c = 0; c < WINDOWS; c++)
      peer.ack_pending[c] = 1;
    reg_write(REG_TIMEOUT, 50);
    wait_traffic(40000);
  endtask

  // Exactly RETRY_LIMIT resend rounds go out, each one timeout after the previous.
  task automatic run_retry();
    int period;
    int resends_before;
    logic [31:0] value;
    open_all(12, 8'h40, 8'hC0);
    rearm_without_retry_case(0);
    resend_room_case();
    resends_before = count_tx_resend;
    period = 50 * 4;
    block_dut_data[2] = 1;
    oldest_send_time[2].delete();
    host_message(2, 384);
    wait_cycles(50);
    host_message(5, 100);
    peer_message(2, 300);
    for (int i = 0; i < 200 && dut_state[2] != SEND_FAILED; i++) begin
      wait_cycles(40);
      reg_read(REG_FAILED_MAP0, value);
      if (value[2])
        dut_state[2] = SEND_FAILED;
      else if (value != 0)
        fail($sformatf("FAILED_MAP0 reads %08h", value));
    end
    if (dut_state[2] != SEND_FAILED)
      fail("ch2 never failed");
    dut_retry_expected[2] = 3;
    irq_expected |= 1 << IRQ_CHAN_FAILED;
    if (oldest_send_time[2].size() != 4)
      fail($sformatf("ch2 oldest segment sent %0d times, expected 4", oldest_send_time[2].size()));
    for (int k = 1; k < 4; k++) begin
      int gap = oldest_send_time[2][k] - oldest_send_time[2][k - 1];
      if (gap < period - 4 - 40 || gap > period + 4 + 2 * num_channels + 400)
        fail($sformatf("resend round %0d came %0d cycles after the previous one, timeout %0d", k, gap, period));
    end
    if (count_tx_resend - resends_before != 9)
      fail($sformatf("%0d resends before the failure, expected 9", count_tx_resend - resends_before));
    check_irq_pin();
    if (irq !== 1'b1)
      fail("irq low after CHAN_FAILED");
    peer.expect_dut[2].delete();
    host_message(2, 50);
    host_message(2, 300);
    host_message(3, 40);
    wait_traffic(40000);
    wait_cycles(3 * period);
    if (count_tx_resend - resends_before != 9)
      fail("engine resent on a FAILED channel");
    block_dut_data[2] = 0;
    slot_census(4);
    dut_retry_expected[2] = 0;
    open_dut(2, 8'h4F);
    wait_open(20000);
    host_message(2, 200);
    wait_traffic(40000);
  endtask

  // Intervals between the sends recorded for channel c against the model, send k setting its
  // deadline with retry count k. An expiry that finds the first copy still inside the block
  // resends nothing, keeps retry 0 and re-arms with the timeout of retry 1. So when that copy's
  // last word left at or after first_deadline, the earliest cycle at which the first deadline can
  // pass, interval 0 may also be T plus that timeout. A SYNC is sent again at every expiry and
  // passes first_deadline -1.
  function automatic void check_intervals(int c, int timeouts[$], bit backoffs[$], int first_deadline);
    int tick_cycles = num_channels;
    for (int k = 0; k + 1 < oldest_send_time[c].size(); k++) begin
      int gap = oldest_send_time[c][k + 1] - oldest_send_time[c][k];
      int expected = retransmit_timeout(timeouts[k], k, backoffs[k]);
      int error = gap - expected * tick_cycles;
      bit held = k == 0 && first_deadline >= 0 && oldest_send_time[c][0] >= first_deadline;
      int held_expected = expected + retransmit_timeout(timeouts[0], 1, backoffs[0]);
      int held_error = gap - held_expected * tick_cycles;
      string expected_text = held ? $sformatf("%0d or %0d", expected, held_expected) : $sformatf("%0d", expected);
      $display("backoff: ch%0d interval %0d, T %0d, BACKOFF %0d: %0d cycles, %0.2f ticks, expected %s ticks", c, k,
               timeouts[k], backoffs[k], gap, real'(gap) / tick_cycles, expected_text);
      if (k != 0 && error != 0)
        fail($sformatf("ch%0d interval %0d is %0d cycles, expected %0d ticks of %0d cycles", c, k, gap,
                       expected, tick_cycles));
      if (k == 0 && (error < -tick_cycles || error > tick_cycles) &&
          !(held && held_error >= -tick_cycles && held_error <= tick_cycles))
        fail($sformatf("ch%0d interval 0 is %0d cycles, expected %s ticks of %0d cycles (first copy left at cycle %0d, first deadline passes from cycle %0d)",
                       c, gap, expected_text, tick_cycles, oldest_send_time[c][0], first_deadline));
    end
  endfunction

  // One segment of channel c is lost on the link, and the intervals between its sends are held to
  // the model's timeouts. timeouts[k] and backoffs[k] are the TIMEOUT and BACKOFF values written
  // before send k sets its deadline, so a change is written while the previous deadline is armed
  // and must act only on the next one. With sends = retry_limit + 1 the run waits for the channel
  // to fail, and otherwise closes it after the last send. Either way it is opened again.
  // A tick lasts one sweep round (PRESCALE is the channel count minus 1), so the sweep visits the
  // channel at the same point of every tick and each interval after the first is a whole number of
  // ticks. The first starts at a new send and ends at a resend, which leave at different delays.
  // The issue comes no earlier than the message's first beat, and its deadline adds T to the tick
  // count of the cycle before, so that deadline can pass T - 1 ticks after the beat.
  task automatic backoff_case(int c, int id, int sends, int retry_limit, int timeouts[$], bit backoffs[$]);
    int tick_cycles = num_channels;
    int resends_before = count_tx_resend;
    bit until_failed = sends == retry_limit + 1;
    int written = 0;
    int first_deadline;
    logic [31:0] value;
    configure(tick_cycles - 1, timeouts[0], retry_limit);
    reg_write(REG_CTRL, backoffs[0] ? CTRL_BACKOFF : 0);
    tx_ready_percent = 100;
    block_dut_data[c] = 1;
    oldest_send_time[c].delete();
    host_start_cycle[c] = -1;
    host_message(c, 4);
    for (int i = 0; i < 40000; i++) begin
      wait_cycles(40);
      if (written + 1 < sends - 1 && oldest_send_time[c].size() > written) begin
        written++;
        if (timeouts[written] != timeouts[written - 1])
          reg_write(REG_TIMEOUT, timeouts[written]);
        if (backoffs[written] != backoffs[written - 1])
          reg_write(REG_CTRL, backoffs[written] ? CTRL_BACKOFF : 0);
      end
      if (until_failed) begin
        reg_read(REG_FAILED_MAP0, value);
        if (value[c])
          break;
      end else if (oldest_send_time[c].size() >= sends) begin
        break;
      end
    end
    if (until_failed) begin
      if (!value[c])
        fail($sformatf("ch%0d never failed", c));
      irq_expected |= 1 << IRQ_CHAN_FAILED;
    end else begin
      close_dut(c);
    end
    if (oldest_send_time[c].size() != sends)
      fail($sformatf("ch%0d segment sent %0d times, expected %0d", c, oldest_send_time[c].size(), sends));
    if (count_tx_resend - resends_before != sends - 1)
      fail($sformatf("ch%0d %0d resends, expected %0d", c, count_tx_resend - resends_before, sends - 1));

    if (host_start_cycle[c] < 0)
      fail($sformatf("ch%0d message never started on the host stream", c));
    first_deadline = host_start_cycle[c] + (retransmit_timeout(timeouts[0], 0, 0) - 1) * tick_cycles;
    check_intervals(c, timeouts, backoffs, first_deadline);

    block_dut_data[c] = 0;
    peer.expect_dut[c].delete();
    reg_write(REG_CTRL, 0);
    tx_ready_percent = 85;
    open_dut(c, id);
    wait_open(20000);
  endtask

  // An expiry with nothing to resend, here because the segment is still being written, re-arms
  // with the timeout that a resend would take. The host stream pauses inside the segment from its
  // issue until 60 ticks later, so the deadline of 40 ticks passes once while the slot is
  // incomplete and the first resend comes 40 + 80 ticks after the issue, with retry 1. The issue
  // falls anywhere inside its tick, and the sweep's visit and the framing of the resend add up to
  // two ticks, so the check allows two ticks either way. A re-arm with T would resend at 80.
  task automatic backoff_rearm_case(int c, int id);
    int tick_cycles = num_channels;
    int paused;
    int expected = 40 + retransmit_timeout(40, 1, 1);
    int ticks;
    logic [31:0] value;
    configure(tick_cycles - 1, 40, 8);
    reg_write(REG_CTRL, CTRL_BACKOFF);
    tx_ready_percent = 100;
    host_gap_percent = 0;
    block_dut_data[c] = 1;
    oldest_send_time[c].delete();
    host_pause_word = 5;
    host_message(c, 100);
    for (int i = 0; i < 2000 && !(host_started && host_word == 5); i++)
      wait_cycles(1);
    if (!(host_started && host_word == 5))
      fail("host stream never reached word 5 of the segment");
    paused = cycle - 5;
    wait_cycles(60 * tick_cycles);
    if (oldest_send_time[c].size() != 0)
      fail($sformatf("ch%0d sent its segment while it was incomplete", c));
    host_pause_word = -1;
    for (int i = 0; i < 400 && oldest_send_time[c].size() < 2; i++)
      wait_cycles(40);
    if (oldest_send_time[c].size() < 2)
      fail($sformatf("ch%0d segment never resent", c));
    ticks = (oldest_send_time[c][1] - paused + tick_cycles / 2) / tick_cycles;
    $display("backoff: ch%0d sent %0d cycles and resent %0d cycles, %0d ticks, after the issue, expected %0d ticks", c,
             oldest_send_time[c][0] - paused, oldest_send_time[c][1] - paused, ticks, expected);
    if (ticks < expected - 2 || ticks > expected + 2)
      fail($sformatf("ch%0d first resend %0d ticks after the issue, expected %0d", c, ticks, expected));
    reg_write(REG_CHAN_SEL, c);
    reg_read(REG_CHAN_STATUS, value);
    if (value[7:4] != 4'd1)
      fail($sformatf("ch%0d CHAN_STATUS %08h after one resend, expected retry 1", c, value));
    close_dut(c);
    block_dut_data[c] = 0;
    peer.expect_dut[c].delete();
    reg_write(REG_CTRL, 0);
    tx_ready_percent = 85;
    host_gap_percent = 20;
    open_dut(c, id);
    wait_open(20000);
  endtask

  // A channel whose SYNC never reaches the far end repeats it at T, 2T and 4T and then fails
  task automatic backoff_sync_case(int c, int id);
    logic [31:0] value;
    configure(num_channels - 1, 40, 3);
    reg_write(REG_CTRL, CTRL_BACKOFF);
    tx_ready_percent = 100;
    block_dut_control[c] = 1;
    oldest_send_time[c].delete();
    open_dut(c, id);
    for (int i = 0; i < 4000; i++) begin
      wait_cycles(40);
      reg_read(REG_FAILED_MAP0, value);
      if (value[c])
        break;
    end
    if (!value[c])
      fail($sformatf("ch%0d never failed in SYNCING", c));
    irq_expected |= 1 << IRQ_CHAN_FAILED;
    if (oldest_send_time[c].size() != 4)
      fail($sformatf("ch%0d sent SYNC %0d times, expected 4", c, oldest_send_time[c].size()));
    check_intervals(c, '{40, 40, 40}, '{1, 1, 1}, -1);
    block_dut_control[c] = 0;
    reg_write(REG_CTRL, 0);
    tx_ready_percent = 85;
    open_dut(c, id + 1);
    wait_open(20000);
  endtask

  // BACKOFF holds a write and is cleared by an engine reset
  task automatic backoff_register_case();
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    reg_expect(REG_CTRL, 0, "CTRL after writing BACKOFF clear");
    reg_write(REG_CTRL, CTRL_BACKOFF);
    reg_expect(REG_CTRL, CTRL_WRITABLE & CTRL_BACKOFF, "CTRL after writing BACKOFF");
    engine_reset(RESET_NS);
    settle_after_engine_reset();
    check_reset_registers(0);
    host_budget = -1;
  endtask

  // Doubling from T to 4T, BACKOFF cleared and TIMEOUT lowered while 4T is armed, BACKOFF clear
  // throughout, a re-arm with nothing to resend, and SYNC repeats
  task automatic run_backoff();
    backoff_register_case();
    open_all(4, 8'h61, 8'hE1);
    backoff_case(0, 8'h71, 5, 4, '{40, 40, 40, 40}, '{1, 1, 1, 1});
    backoff_case(1, 8'h72, 6, 5, '{40, 40, 40, 30, 30}, '{1, 1, 1, 0, 0});
    backoff_case(2, 8'h73, 4, 3, '{40, 40, 40}, '{0, 0, 0});
    backoff_rearm_case(3, 8'h75);
    backoff_sync_case(4, 8'h76);
    wait_traffic(40000);
  endtask

  // Channel c at one TIMEOUT with BACKOFF set. backoff_case holds the intervals to the model, and
  // the model is then held to the intervals typed in from the specification's rule.
  task automatic backoff_timeout_case(int c, int id, int retry_limit, int timeout, int intervals[$]);
    int timeouts[$];
    bit backoffs[$];
    foreach (intervals[k]) begin
      timeouts.push_back(timeout);
      backoffs.push_back(1);
    end
    backoff_case(c, id, intervals.size() + 1, retry_limit, timeouts, backoffs);

    foreach (intervals[k])
      if (retransmit_timeout(timeout, k, 1) != intervals[k])
        fail($sformatf("T %0d interval %0d is %0d ticks in the model, expected %0d", timeout, k,
                       retransmit_timeout(timeout, k, 1), intervals[k]));
  endtask

  // The cap of 4095 ticks on 2T (T 2500) and on 4T (T 1100), with TIMEOUT raised while a deadline
  // is armed, and TIMEOUT 0 taken as 1
  task automatic run_backoff_cap();
    open_all(1, 8'h62, 8'hE2);
    backoff_case(0, 8'h74, 4, 8, '{40, 2500, 1100}, '{1, 1, 1});

    // RETRY_LIMIT 3 ends these two by failure, because a close would have to land within the 4 ticks
    // that follow the last send.
    backoff_timeout_case(0, 8'h77, 3, 0, '{1, 2, 4});
    backoff_timeout_case(0, 8'h78, 3, 1, '{1, 2, 4});
    wait_traffic(40000);
  endtask

  // The cap at the edges of the 12-bit TIMEOUT: 4T at 1023 and 1024, 2T at 2047 and 2048, and
  // T 4095. These take about a million cycles, so they are kept out of backoff_cap.
  task automatic run_backoff_edges();
    open_all(1, 8'h63, 8'hE3);
    backoff_timeout_case(0, 8'h79, 8, 1023, '{1023, 2046, 4092});
    backoff_timeout_case(0, 8'h7A, 8, 1024, '{1024, 2048, 4095});
    backoff_timeout_case(0, 8'h7B, 8, 2047, '{2047, 4094, 4095});
    backoff_timeout_case(0, 8'h7C, 8, 2048, '{2048, 4095, 4095});
    backoff_timeout_case(0, 8'h7D, 8, 4095, '{4095, 4095, 4095});
    wait_traffic(40000);
  endtask

  // F1: a segment queued behind a stalled rtr_tx keeps its transmit slot after its channel is
  // closed, so a fill of eight other channels gets at most 63 slots until that send ends.
  task automatic queued_close_case(int closed, int base);
    logic [31:0] value;
    int granted;
    reg_write(REG_TIMEOUT, 4000);
    wait_cycles(200);
    tx_ready_percent = 0;
    host_message(closed, 60);
    for (int i = 0; i < 200 && host_channel.size() != 0; i++)
      wait_cycles(5);
    wait_cycles(20);
    close_dut(closed);
    for (int c = base; c < base + 8; c++)
      host_message(c, 8 * 128);
    wait_cycles(3000);
    granted = 0;
    for (int c = base; c < base + 8; c++) begin
      reg_write(REG_CHAN_SEL, c);
      reg_read(REG_CHAN_STATUS, value);
      granted += int'(8'(value[23:16] - value[15:8]));
    end
    // The engine stops granting once its queue behind the stalled link is full, well below 63.
    // The census that follows would see a slot freed twice as a 65th grant.
    if (granted > 63)
      fail($sformatf("%0d segments granted with ch%0d's closed segment still queued, expected at most 63", granted,
                     closed));
    tx_ready_percent = 85;
    wait_traffic(60000);
    reg_write(REG_TIMEOUT, 140);
  endtask

  // With ACKs held back, 64 segments fill every transmit slot and no more go out.
  task automatic slot_census(int base);
    int sent_before;
    block_peer_ack = 1;
    reg_write(REG_TIMEOUT, 4000);
    wait_cycles(200);
    sent_before = count_tx_new;
    for (int c = base; c < base + 8; c++)
      host_message(c, 8 * 128);
    host_message(base + 8, 60);
    for (int i = 0; i < 400 && count_tx_new - sent_before < 64; i++)
      wait_cycles(20);
    wait_cycles(600);
    if (count_tx_new - sent_before != 64)
      fail($sformatf("%0d new segments with every ACK held back, expected 64 (one per transmit slot)",
                     count_tx_new - sent_before));
    block_peer_ack = 0;
    for (int c = base; c < base + 9; c++)
      peer.ack_pending[c] = peer.rx_synced[c];
    wait_traffic(60000);
    reg_write(REG_TIMEOUT, 50);
  endtask

  // F3: forty duplicates, forty CRC errors and forty cut segments each take a reorder slot at
  // the header and must give it back. The R1 count that follows finds any slot they leaked.
  task automatic returned_slots_case(int c);
    logic [31:0] value;
    logic [31:0] words[$];
    swr_segment segment;
    int acks_before;
    for (int i = 0; i < 4; i++)
      peer_message(c, 64);
    wait_traffic(40000);
    reg_write(REG_CHAN_SEL, c);
    reg_read(REG_CHAN_RX_STATUS, value);
    if (value[7:0] != 4 || value[23:16] != 4)
      fail($sformatf("ch%0d CHAN_RX_STATUS %08h after 4 segments, expected next 4 and oldest 4", c, value));
    acks_before = acks_sent[c];
    segment = new(c, TYPE_ONLY, 0);
    segment.length = 64;
    for (int i = 0; i < 64; i++)
      segment.bytes.push_back(byte'(i));
    segment.encode(words);
    for (int i = 0; i < 40; i++)
      queue_to_dut(segment, 1, words, 0);
    wait_traffic(40000);
    if (acks_sent[c] == acks_before || last_ack_seq[c] != 4)
      fail($sformatf("ch%0d duplicates of 0 answered by %0d ACKs, the last for %0d, expected ACK 4",
                     c, acks_sent[c] - acks_before, last_ack_seq[c]));
    segment.seq = 4;
    segment.encode(words);
    words[words.size() - 1] ^= 32'h0000_0100;
    for (int i = 0; i < 40; i++)
      queue_to_dut(segment, 0, words, 0);
    segment.encode(words);
    words[0][7:0] = 8'd128;
    for (int i = 0; i < 40; i++)
      inject_raw(words);
    wait_traffic(40000);
    for (int i = 0; i < 8; i++)
      peer_message(c, 100);
    wait_traffic(40000);
    reg_read(REG_CHAN_RX_STATUS, value);
    if (value[7:0] != 12 || value[23:16] != 12)
      fail($sformatf("ch%0d CHAN_RX_STATUS %08h after the F3 case, expected next 12 and oldest 12", c, value));
  endtask

  // F3 again with 18 segments parked, so the CRC error and the cut segment take a reorder slot
  // from deep in the pool. The R1 count that follows finds it if it was not given back.
  task automatic parked_return_case(int base);
    int counts[3] = '{8, 8, 5};
    int arrivals_before = data_arrivals;
    logic [31:0] words[$];
    swr_segment segment;
    for (int k = 0; k < 3; k++) begin
      drop_first_head[base + k] = 1;
      for (int i = 0; i < counts[k]; i++)
        peer_message(base + k, 128);
    end
    for (int i = 0; i < 200 && data_arrivals - arrivals_before < 18; i++)
      wait_cycles(20);
    if (data_arrivals - arrivals_before != 18)
      fail($sformatf("%0d of 18 parked segments reached the engine", data_arrivals - arrivals_before));
    wait_cycles(150);

    segment = new(base + 3, TYPE_ONLY, 0);
    segment.length = 64;
    for (int i = 0; i < 64; i++)
      segment.bytes.push_back(byte'(i));
    segment.encode(words);
    words[words.size() - 1] = words[words.size() - 1] ^ 32'h0000_0100;
    queue_to_dut(segment, 0, words, 0);
    segment.encode(words);
    words[0][7:0] = 8'd128;
    inject_raw(words);
    for (int i = 0; i < 100 && rx_words.size() != 0; i++)
      wait_cycles(10);
    wait_cycles(100);

    for (int k = 0; k < 3; k++) begin
      drop_first_head[base + k] = 0;
      peer.resend_channel.push_back(base + k);
      peer.resend_seq.push_back(0);
    end
    wait_traffic(100000);
  endtask

  // R1: five channels park 1 to 7 behind a missing 0. The reorder pool holds 31 of them, the
  // last slot stays reserved for a next-expected segment, and each of the other 4 drops is
  // answered by an ACK with BUSY set.
  task automatic run_slots();
    logic [31:0] value;
    int parked_total;
    int arrivals_before;
    open_all(num_channels, 8'h50, 8'hD0);
    rx_ready_percent = 100;
    returned_slots_case(10);
    parked_return_case(12);

    for (int c = 0; c < 5; c++) begin
      busy_acks[c] = 0;
      drop_first_head[c] = 1;
      for (int i = 0; i < 8; i++)
        peer_message(c, 128);
    end
    arrivals_before = data_arrivals;
    watch_rx_ready = 1;
    for (int i = 0; i < 200 && data_arrivals - arrivals_before < 35; i++)
      wait_cycles(20);
    if (data_arrivals - arrivals_before != 35)
      fail($sformatf("%0d of 35 parked segments reached the engine", data_arrivals - arrivals_before));
    wait_cycles(150);
    watch_rx_ready = 0;
    if (rx_ready_fell)
      fail("rtr_rx_ready fell while segments were parked");
    reg_expect(REG_RX_DROPPED, 4, "RX_DROPPED with every reorder slot taken");
    parked_total = 0;
    for (int c = 0; c < 5; c++) begin
      int parked = 0;
      reg_write(REG_CHAN_SEL, c);
      reg_read(REG_CHAN_RX_STATUS, value);
      if (value[7:0] != 0 || value[23:16] != 0)
        fail($sformatf("ch%0d CHAN_RX_STATUS %08h, expected next 0 and oldest 0", c, value));
      parked = $countones(value[15:8]);
      parked_total += parked;
      if ((busy_acks[c] > 0) != (parked < 7))
        fail($sformatf("ch%0d parked %0d of 7 and sent %0d ACKs with BUSY", c, parked, busy_acks[c]));
    end
    if (parked_total != 31)
      fail($sformatf("%0d segments parked, expected 31 with one reorder slot kept for a head", parked_total));
    for (int c = 0; c < 5; c++) begin
      drop_first_head[c] = 0;
      peer.resend_channel.push_back(c);
      peer.resend_seq.push_back(0);
    end
    wait_traffic(200000);

    for (int c = 0; c < 6; c++) begin
      drop_first_head[c] = 1;
      for (int i = 0; i < 16; i++)
        peer_message(c, random_range(100, 128));
      host_message(c, 300);
    end
    wait_traffic(300000);
  endtask

  // timer load
  task automatic channel_command(int c, int op, int id);
    reg_write(REG_CHAN_CMD, {8'h00, 8'(id), 6'h00, 2'(op), 8'(c)});
  endtask

  task automatic expect_commands(int first, int last, bit closed, int id, string after);
    logic [31:0] value;
    string expected = "SYNCING or FAILED";
    if (closed)
      expected = "CLOSED";
    for (int c = first; c <= last; c++) begin
      bit state_good;
      reg_write(REG_CHAN_SEL, c);
      reg_read(REG_CHAN_STATUS, value);
      if (closed)
        state_good = value[1:0] == 2'(SEND_CLOSED);
      else
        state_good = value[1:0] == 2'(SEND_SYNCING) || value[1:0] == 2'(SEND_FAILED);
      if (!state_good || value[31:24] != 8'(id))
        fail($sformatf("ch%0d CHAN_STATUS %08h after %s answered OKAY, expected %s with open id %0d", c, value,
                       after, expected, id));
    end
  endtask

  // Back-to-back minimal segments of one kind on rtr_rx (ACK or SYNC_REQ, which a channel that is
  // not OPEN ignores) and one-byte host messages on the closed channels 0 to 2, each of which is
  // discarded after its issue event.
  task automatic grant_traffic(int kind);
    int start = cycle;
    rx_wait_run = 0;
    rx_wait_longest = 0;
    host_wait_run = 0;
    host_wait_longest = 0;
    watch_waits = 1;
    for (int i = 0; i < 40; i++) begin
      logic [31:0] words[$];
      swr_segment segment = swr_segment::control(3 + i % (num_channels - 3), kind, 0, 0);
      segment.encode(words);
      queue_to_dut(null, 0, words, 1);
    end
    for (int i = 0; i < 12; i++)
      host_message(i % 3, 1);
    while (rx_words.size() != 0 || host_channel.size() != 0 || rtr_rx_valid || s_axis_tvalid) begin
      if (cycle - start > 5000)
        fail("receive and issue traffic did not complete");
      wait_cycles(1);
    end
    watch_waits = 0;
  endtask

  // An event at its queue's head is granted within 6 cycles. A receive event waits in the parser
  // while the queue is full, and it enters the queue in the cycle after the head's grant, with one
  // more cycle for the port's registered ready, so rtr_rx_ready is low for at most 8 cycles of a
  // waiting word. An issue event is alone in its queue, so a host beat waits at most 5 cycles
  // longer than with no load.
  function automatic void check_grant_waits(int kind, int rx_unloaded, int host_unloaded);
    localparam int RX_WAIT_LIMIT = 8;
    $display("timer load, %s on rtr_rx: longest wait of a word on rtr_rx %0d cycles (cycle %0d), of a host beat %0d cycles (cycle %0d), %0d and %0d without load",
             type_name(kind), rx_wait_longest, rx_wait_cycle, host_wait_longest, host_wait_cycle, rx_unloaded,
             host_unloaded);
    if (rx_wait_longest > RX_WAIT_LIMIT)
      fail($sformatf("rtr_rx_ready held low for %0d cycles under timer load and %s segments up to cycle %0d, at most %0d allowed",
                     rx_wait_longest, type_name(kind), rx_wait_cycle, RX_WAIT_LIMIT));
    if (host_wait_longest > host_unloaded + 5)
      fail($sformatf("s_axis_tready held low for %0d cycles under timer load and %s segments up to cycle %0d, %0d without load",
                     host_wait_longest, type_name(kind), host_wait_cycle, host_unloaded));
  endfunction

  // With PRESCALE 0 and T = 1, a SYNCING channel is expired at every visit of the sweep, so its
  // timer event is raised in every cycle until the channels fail at RETRY_LIMIT 15. The SYNCs are
  // kept from the far end, which never opens. Every CHAN_CMD write answered OKAY must be
  // performed, and receive and issue events must still be granted.
  // Under that load the other queues get every second cycle. Back-to-back SYNC_REQs, two words
  // each, raise a receive event in every second cycle too, so the receive queue never runs empty
  // and an issue event is granted only by taking its turn after a receive grant.
  task automatic timer_load_case();
    logic [31:0] value;
    int host_unloaded[2];
    int rx_unloaded[2];
    for (int c = 0; c < num_channels; c++)
      block_dut_control[c] = 1;
    tx_ready_percent = 100;
    rx_gap_percent = 0;
    host_gap_percent = 0;

    grant_traffic(TYPE_ACK);
    host_unloaded[0] = host_wait_longest;
    rx_unloaded[0] = rx_wait_longest;
    grant_traffic(TYPE_SYNC_REQ);
    host_unloaded[1] = host_wait_longest;
    rx_unloaded[1] = rx_wait_longest;
    configure(0, 1, 15);

    // Open, close and open again over every channel. A close is checked before the next open,
    // because a channel that failed in between would take that open.
    for (int c = 0; c < num_channels; c++)
      channel_command(c, 1, 1);
    for (int c = 0; c < num_channels; c++)
      channel_command(c, 2, 0);
    expect_commands(0, num_channels - 1, 1, 1, "open 1 and close");
    for (int c = 0; c < num_channels; c++)
      channel_command(c, 1, 2);
    expect_commands(0, num_channels - 1, 0, 2, "open 2");
    for (int c = 0; c < num_channels; c++)
      channel_command(c, 2, 0);
    expect_commands(0, num_channels - 1, 1, 2, "open 2 and close");

    // every channel opened, three closes, then traffic
    for (int c = 0; c < num_channels; c++)
      channel_command(c, 1, 3);
    for (int c = 0; c < 3; c++)
      channel_command(c, 2, 0);
    grant_traffic(TYPE_ACK);
    check_grant_waits(TYPE_ACK, rx_unloaded[0], host_unloaded[0]);
    grant_traffic(TYPE_SYNC_REQ);
    check_grant_waits(TYPE_SYNC_REQ, rx_unloaded[1], host_unloaded[1]);
    reg_write(REG_CHAN_SEL, num_channels - 1);
    reg_read(REG_CHAN_STATUS, value);
    expect_commands(0, 2, 1, 3, "open 3 and close");
    expect_commands(3, num_channels - 1, 0, 3, "open 3");
    if (value[1:0] != 2'(SEND_SYNCING))
      fail($sformatf("ch%0d CHAN_STATUS %08h, the timer load ended before the traffic", num_channels - 1, value));

    // Every channel is closed, and the far end sees nothing until the queued SYNCs have drained.
    for (int c = 3; c < num_channels; c++)
      channel_command(c, 2, 0);
    expect_commands(0, num_channels - 1, 1, 3, "close");
    begin
      int start = cycle;
      for (int quiet = 0; quiet < 200; quiet = rtr_tx_valid ? 0 : quiet + 1) begin
        if (cycle - start > 20000)
          fail("rtr_tx never drained after the timer load");
        wait_cycles(1);
      end
    end
    for (int c = 0; c < num_channels; c++)
      block_dut_control[c] = 0;
    reg_write(REG_IRQ_STATUS, 1 << IRQ_CHAN_FAILED);
    rx_gap_percent = 20;
    host_gap_percent = 20;
    tx_ready_percent = 85;
  endtask

  // Slot 10 waits for its resend behind a stalled rtr_tx while its channel expires again. With every
  // slot free, a window of 8 takes slots 0 to 7, the lone segment of a second channel takes 8, and
  // two segments of a third channel take 9 and 10, so slot 10 is second in its bundle. With ACKs
  // held back and a fourth channel's 128-byte segment holding the framer behind the stall, the
  // first expiry queues a resend bundle for each of the three. Every later expiry finds those
  // numbers queued for resend, so it resends nothing and leaves retry at 1.
  // Ticks of 2048 cycles with T = 2 keep every deadline behind the stall, and PRESCALE 3 then
  // brings an expiry every few sweep rounds. TIMEOUT 4000 before the release keeps the next
  // deadline behind the far end's ACK, so each number goes out once more.
  // The channels lie four apart. The three queued bundles leave room for one more, and the sweep
  // passes over an expired channel until the timer event before it has found nothing to resend,
  // three cycles later.
  task automatic queued_resend_case(int base);
    int channels[4] = '{base, base + 4, base + 8, base + 12};
    int pair = channels[2];
    int framed = channels[3];
    int expected_resends[4] = '{8, 1, 2, 0};
    int expected_retry[4] = '{1, 1, 1, 0};
    int sent_before = count_tx_new;
    int resent;
    logic [31:0] value;
    block_peer_ack = 1;
    tx_ready_percent = 100;
    host_gap_percent = 0;
    configure(16'h07FF, 2, 15);
    foreach (channels[k])
      resends_sent[channels[k]] = 0;
    host_message(channels[0], 8 * 128);
    host_message(channels[1], 16);
    host_message(pair, 2 * 128);
    for (int i = 0; i < 200 && count_tx_new - sent_before < 11; i++)
      wait_cycles(5);
    if (count_tx_new - sent_before != 11)
      fail($sformatf("%0d of 11 segments sent before the stall", count_tx_new - sent_before));

    // stall with a segment in the framer
    tx_ready_percent = 0;
    host_message(framed, 128);
    for (int i = 0; i < 200 && !(rtr_tx_valid && rtr_tx_data[31:24] == 8'(framed)); i++)
      wait_cycles(1);
    if (!(rtr_tx_valid && rtr_tx_data[31:24] == 8'(framed)))
      fail($sformatf("no ch%0d segment waited on the stalled rtr_tx", framed));
    if (resends_sent[channels[0]] + resends_sent[channels[1]] + resends_sent[pair] != 0)
      fail("a deadline passed before rtr_tx stalled");
    reg_write(REG_PRESCALE, 3);

    // expiries during the stall
    reg_write(REG_CHAN_SEL, pair);
    value = '0;
    for (int i = 0; i < 40 && value[7:4] == 0; i++) begin
      wait_cycles(100);
      reg_read(REG_CHAN_STATUS, value);
    end
    if (value[7:4] == 0)
      fail($sformatf("ch%0d CHAN_STATUS %08h, its deadline never expired", pair, value));
    wait_cycles(16 * num_channels);
    foreach (channels[k]) begin
      reg_write(REG_CHAN_SEL, channels[k]);
      reg_read(REG_CHAN_STATUS, value);
      if (value[1:0] != 2'(SEND_OPEN) || value[7:4] != expected_retry[k])
        fail($sformatf("ch%0d CHAN_STATUS %08h during the stall, expected OPEN with retry %0d", channels[k], value,
                       expected_retry[k]));
    end

    // release
    reg_write(REG_TIMEOUT, 4000);
    wait_cycles(8 * num_channels);
    tx_ready_percent = 100;
    resent = 0;
    for (int i = 0; i < 200 && resent < 11; i++) begin
      wait_cycles(10);
      resent = 0;
      foreach (channels[k])
        resent += resends_sent[channels[k]];
    end
    wait_cycles(200);
    foreach (channels[k])
      if (resends_sent[channels[k]] != expected_resends[k])
        fail($sformatf("ch%0d resent %0d segments after the stall, expected %0d", channels[k],
                       resends_sent[channels[k]], expected_resends[k]));
    block_peer_ack = 0;
    foreach (channels[k])
      peer.ack_pending[channels[k]] = 1;
    wait_traffic(60000);
    host_gap_percent = 20;
    tx_ready_percent = 85;
    configure(0, 140, 15);
  endtask

  task automatic run_late_ack();
    timer_load_case();
    configure(0, 140, 15);
    open_all(num_channels, 8'h60, 8'hE0);
    host_gap_percent = 50;
    ack_delay_low = 60;
    ack_delay_high = 260;
    for (int i = 0; i < 60; i++) begin
      host_message(random_range(0, 3), random_range(100, 600));
      if (i % 3 == 0)
        peer_message(random_range(0, 3), random_range(1, 300));
    end
    wait_traffic(300000);
    ack_delay_high = 0;
    host_gap_percent = 20;
    queued_close_case(3, 4);
    slot_census(8);
    queued_resend_case(8);
  endtask

  // stalled rtr_tx
  task automatic expect_stalled_retry(int c, int stall_start);
    logic [31:0] value;
    reg_write(REG_CHAN_SEL, c);
    reg_read(REG_CHAN_STATUS, value);
    if (value[1:0] != 2'(SEND_OPEN) || value[7:4] != 1)
      fail($sformatf("ch%0d CHAN_STATUS %08h %0d cycles into the rtr_tx stall, expected OPEN with retry 1", c, value,
                     cycle - stall_start));
  endtask

  task automatic expect_acknowledged(int c);
    logic [31:0] value;
    reg_write(REG_CHAN_SEL, c);
    reg_read(REG_CHAN_STATUS, value);
    if (value[1:0] != 2'(SEND_OPEN) || value[7:4] != 0 || value[15:8] != value[23:16])
      fail($sformatf("ch%0d CHAN_STATUS %08h after the stall, expected OPEN, retry 0 and the window acknowledged", c,
                     value));
  endtask

  task automatic send_unacknowledged(int c, int length);
    int new_before = new_sent[c];
    block_dut_data[c] = 1;
    host_message(c, length);
    for (int i = 0; i < 2000 && new_sent[c] == new_before; i++)
      wait_cycles(1);
    if (new_sent[c] != new_before + 1)
      fail($sformatf("ch%0d segment of %0d bytes never sent", c, length));
  endtask

  // PRESCALE 7, T = 20 (160 cycles) and RETRY_LIMIT 3, with one segment lost and rtr_tx then held
  // for 20 timeouts. The first expiry requests one resend, whose copy then waits inside the block,
  // so every later expiry has nothing to resend and retry stays 1. TIMEOUT is raised to 4000 near
  // the end of the stall, so the next deadline lies far behind it and every copy that goes out
  // after the stall was requested during it.
  task automatic stalled_resend_case(int c, int length);
    int stall_start;
    int resends_before;
    configure(7, 20, 3);
    tx_ready_percent = 100;
    send_unacknowledged(c, length);
    tx_ready_percent = 0;
    stall_start = cycle;
    resends_before = resends_sent[c];
    while (cycle - stall_start < 2800) begin
      wait_cycles(500);
      expect_stalled_retry(c, stall_start);
    end
    reg_write(REG_TIMEOUT, 4000);
    wait_cycles(400);
    expect_stalled_retry(c, stall_start);

    block_dut_data[c] = 0;
    tx_ready_percent = 100;
    for (int i = 0; i < 2000 && resends_sent[c] == resends_before; i++)
      wait_cycles(1);
    wait_cycles(1000);
    $display("stall: ch%0d segment of %0d bytes, %0d copies after a stall of %0d cycles", c, length,
             resends_sent[c] - resends_before, cycle - stall_start);
    if (resends_sent[c] - resends_before != 1)
      fail($sformatf("ch%0d sent %0d copies of its %0d-byte segment after the stall, expected 1", c,
                     resends_sent[c] - resends_before, length));
    wait_traffic(20000);
    expect_acknowledged(c);
  endtask

  // Two channels with a lost 16-byte segment each and a stall of 100 timeouts. Both must keep
  // retry 1, and the far end's ACK, which comes 240 cycles after the stall, must be taken.
  task automatic long_stall_case(int first);
    int stall_start;
    configure(7, 20, 3);
    tx_ready_percent = 100;
    send_unacknowledged(first, 16);
    send_unacknowledged(first + 1, 16);
    tx_ready_percent = 0;
    stall_start = cycle;
    while (cycle - stall_start < 16000) begin
      wait_cycles(500);
      expect_stalled_retry(first, stall_start);
      expect_stalled_retry(first + 1, stall_start);
    end

    ack_delay_low = 240;
    ack_delay_high = 240;
    block_dut_data[first] = 0;
    block_dut_data[first + 1] = 0;
    tx_ready_percent = 100;
    wait_traffic(20000);
    expect_acknowledged(first);
    expect_acknowledged(first + 1);
    ack_delay_high = 0;
  endtask

  // The retry limit is tested at an expiry even while the copy of the last resend is held behind
  // a stalled rtr_tx. One 100-byte segment is lost, rtr_tx stalls before its first resend, and the
  // first expiry requests that resend with retry 1. With lowered_limit >= 0, RETRY_LIMIT is
  // written to it once retry reads 1. The next expiry must fail the channel during the stall, so
  // FAILED must read within one timeout, a tick, a sweep round and two reads after retry 1.
  task automatic stalled_limit_case(int c, int id, int retry_limit, int lowered_limit);
    int stall_start;
    int retry_cycle = -1;
    int limit_cycles = 21 * 8 + 2 * num_channels + 64;
    logic [31:0] value;
    configure(7, 20, retry_limit);
    reg_write(REG_IRQ_STATUS, 1 << IRQ_CHAN_FAILED);
    irq_expected &= ~(1 << IRQ_CHAN_FAILED);
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_CHAN_FAILED])
      fail("IRQ_STATUS.CHAN_FAILED still set after its clear");
    tx_ready_percent = 100;
    send_unacknowledged(c, 100);
    tx_ready_percent = 0;
    stall_start = cycle;

    reg_write(REG_CHAN_SEL, c);
    value = '0;
    while (cycle - stall_start < 4000 && (retry_cycle < 0 || cycle - retry_cycle <= limit_cycles)) begin
      reg_read(REG_CHAN_STATUS, value);
      if (value[1:0] == 2'(SEND_FAILED))
        break;
      if (value[1:0] != 2'(SEND_OPEN) || value[7:4] > 1)
        fail($sformatf("ch%0d CHAN_STATUS %08h %0d cycles into the rtr_tx stall, expected OPEN with retry 0 or 1", c,
                       value, cycle - stall_start));
      if (value[7:4] == 1 && retry_cycle < 0) begin
        retry_cycle = cycle;
        if (lowered_limit >= 0)
          reg_write(REG_RETRY_LIMIT, lowered_limit);
      end
      wait_cycles(20);
    end
    if (retry_cycle < 0)
      fail($sformatf("ch%0d CHAN_STATUS %08h %0d cycles into the rtr_tx stall, retry 1 was never read", c, value,
                     cycle - stall_start));
    if (value[1:0] != 2'(SEND_FAILED) || value[7:4] != 1)
      fail($sformatf("ch%0d CHAN_STATUS %08h %0d cycles after retry 1 with RETRY_LIMIT %0d, expected FAILED with retry 1 during the rtr_tx stall",
                     c, value, cycle - retry_cycle, lowered_limit >= 0 ? lowered_limit : retry_limit));
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_CHAN_FAILED])
      fail($sformatf("IRQ_STATUS %02h with ch%0d FAILED, expected CHAN_FAILED", value, c));
    $display("stall: ch%0d failed %0d cycles into the rtr_tx stall, %0d cycles after retry 1 was read, RETRY_LIMIT %0d%s",
             c, cycle - stall_start, cycle - retry_cycle, retry_limit,
             lowered_limit >= 0 ? $sformatf(" lowered to %0d", lowered_limit) : "");

    // reopen after the held copy has gone
    dut_state[c] = SEND_FAILED;
    dut_retry_expected[c] = 1;
    irq_expected |= 1 << IRQ_CHAN_FAILED;
    peer.expect_dut[c].delete();
    tx_ready_percent = 100;
    wait_traffic(20000);
    block_dut_data[c] = 0;
    open_dut(c, id);
    wait_open(20000);
  endtask

  task automatic run_stall();
    open_all(num_channels, 8'h70, 8'hF0);
    hold_m_ready_low = 1;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 6; i++)
        peer_message(c, 256);
    for (int i = 0; i < 6; i++)
      host_message(i, 200);
    wait_cycles(6000);
    if (count_delivered != 0)
      fail("delivery with m_axis_tready low");
    hold_m_ready_low = 0;
    wait_traffic(200000);
    hold_m_ready_low = 1;
    for (int c = 3; c < 8; c++)
      for (int i = 0; i < 4; i++)
        peer_message(c, 256);
    wait_cycles(5000);
    hold_m_ready_low = 0;
    wait_traffic(200000);
    if (shadow.dropped_max == 0)
      fail("stall run dropped nothing beyond the delivery window");

    // control turns behind a slow rtr_tx, ch1 answered while ch0 streams
    for (int c = 0; c < MAX_CHANNELS; c++)
      ack_wanted[c] = -1;
    watch_turns = 1;
    tx_ready_percent = 3;
    for (int i = 0; i < 16; i++)
      peer_message(0, 512);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(1500);
      peer_message(1, 4);
    end
    wait_traffic(200000);
    watch_turns = 0;
    tx_ready_percent = 85;

    stalled_resend_case(10, 1);
    stalled_resend_case(11, 100);
    long_stall_case(12);
    stalled_limit_case(14, 8'hAE, 1, -1);
    stalled_limit_case(15, 8'hAF, 3, 0);
    configure(3, 60, 15);
    tx_ready_percent = 85;
  endtask

  task automatic run_sync();
    logic [31:0] value;
    int answers_before;
    int granted_cycle;
    open_all(8, 8'h11, 8'h91);

    // repeated SYNC before data, each copy answered
    answers_before = sync_ack_sent[6];
    link_dup_to_dut = 100;
    peer.tx_state[6] = SEND_CLOSED;
    peer.open(6, 8'h66);
    wait_open(20000);
    link_dup_to_dut = 0;
    wait_cycles(100);
    if (sync_ack_sent[6] - answers_before < 2)
      fail($sformatf("ch6 SYNC and its copy got %0d SYNC_ACK, expected 2", sync_ack_sent[6] - answers_before));
    peer.tx_sync_pending[6] = 1;
    for (int i = 0; i < 4; i++)
      peer_message(6, 200);
    wait_traffic(60000);
    for (int i = 0; i < 2; i++)
      peer_message(6, 100);
    wait_traffic(60000);

    // M2b: after data, a SYNC equal to the record is adopted because e has moved
    answers_before = sync_ack_sent[6];
    peer.tx_state[6] = SEND_CLOSED;
    peer.tx_next[6] = 0;
    peer.open(6, 8'h66);
    wait_open(20000);
    wait_cycles(100);
    if (sync_ack_sent[6] == answers_before)
      fail("ch6 SYNC equal to the record after data got no SYNC_ACK");
    reg_write(REG_CHAN_SEL, 6);
    reg_expect(REG_CHAN_RX_STATUS, 32'h6600_0000, "ch6 CHAN_RX_STATUS after the SYNC at 0 was adopted again");
    for (int i = 0; i < 2; i++)
      peer_message(6, 100);
    wait_traffic(60000);

    // far end reset alone: our sender gets SYNC_REQ and restarts (C3)
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 3; i++)
        host_message(c, 300);
    wait_cycles(1500);
    peer_reset_state();
    for (int c = 0; c < 8; c++)
      peer.open(c, 8'h21 + c);
    wait_cycles(200);
    wait_traffic(100000);
    for (int c = 0; c < 4; c++)
      host_message(c, 200);
    wait_traffic(100000);

    // SYNC while delivery is not drained (C5), far end reset mid-message (C6)
    hold_m_ready_low = 1;
    block_peer_data[1] = 0;
    peer_message(1, 500);
    wait_cycles(800);
    block_peer_data[1] = 1;
    wait_cycles(400);
    peer_reset_state();
    block_peer_data[1] = 0;
    for (int c = 0; c < 8; c++)
      peer.open(c, 8'h31 + c);
    wait_cycles(3000);
    if (peer.tx_state[1] != SEND_SYNCING)
      fail("ch1 SYNC was answered while delivery was not drained");
    expect_aborts = 1;
    hold_m_ready_low = 0;
    wait_traffic(100000);
    for (int c = 0; c < 8; c++)
      peer_message(c, 300);
    wait_traffic(100000);

    // engine reset alone against a far end that keeps its state (R7)
    for (int c = 0; c < 8; c++) begin
      host_message(c, 300);
      peer_message(c, 300);
    end
    wait_cycles(1200);
    host_budget = 0;
    engine_reset(250);
    settle_after_engine_reset();
    configure(3, 80, 15);
    for (int c = 0; c < 8; c++)
      open_dut(c, 8'h51 + c);
    host_budget = -1;
    wait_open(60000);
    for (int c = 0; c < 8; c++) begin
      host_message(c, 250);
      peer_message(c, 250);
    end
    wait_traffic(200000);
    reg_read(REG_LOST_MAP0, value);

    // M2: a SYNC resent at a timeout and still queued when the SYNC_ACK arrives is dropped,
    // so the channel's first segment after the stall is data
    block_dut_control[9] = 1;
    open_dut(9, 8'h29);
    for (int i = 0; i < 200 && !dut_sent_valid[9]; i++)
      wait_cycles(5);
    if (!dut_sent_valid[9])
      fail("ch9 never sent its SYNC");
    tx_ready_percent = 0;
    peer_message(6, 40);
    for (int i = 0; i < 1000 && !(rtr_tx_valid && rtr_tx_data[31:24] == 8'd6); i++)
      wait_cycles(1);
    if (!(rtr_tx_valid && rtr_tx_data[31:24] == 8'd6))
      fail("no ch6 segment waited on the stalled rtr_tx");
    wait_cycles(80 * 4 + 4 * num_channels);
    reg_write(REG_CHAN_SEL, 9);
    reg_read(REG_CHAN_STATUS, value);
    if (value[1:0] != 2'(SEND_SYNCING) || value[7:4] != 1)
      fail($sformatf("ch9 CHAN_STATUS %08h, expected SYNCING with retry 1", value));
    peer.receive(swr_segment::control(9, TYPE_SYNC, dut_first[9], dut_id[9]));
    for (int i = 0; i < 1000 && dut_state[9] != SEND_OPEN; i++)
      wait_cycles(1);
    if (dut_state[9] != SEND_OPEN)
      fail("ch9 SYNC_ACK never reached the engine");
    host_message(9, 60);
    for (int i = 0; i < 200 && host_channel.size() != 0; i++)
      wait_cycles(5);
    wait_cycles(20);
    granted_cycle = cycle;
    watch_channel = 9;
    watch_first_kind = -1;
    block_dut_control[9] = 0;
    tx_ready_percent = 85;
    wait_traffic(60000);
    if (!is_data(watch_first_kind))
      fail($sformatf("ch9 sent %s at cycle %0d, expected data 0: its SYNC_ACK ended at cycle %0d and ONLY 0 was granted by cycle %0d, so the queued SYNC must be dropped at framing",
                     watch_first_kind < 0 ? "nothing" : type_name(watch_first_kind), watch_first_cycle,
                     opened_cycle[9], granted_cycle));
    watch_channel = -1;

    // rx release of ch7, then F7: a SYNC_REQ still pending when a SYNC is adopted is never sent
    reg_write(REG_CHAN_CMD, {8'h00, 8'h00, 6'h00, 2'b11, 8'd7});
    wait_cycles(100);
    reg_write(REG_CHAN_SEL, 7);
    reg_read(REG_CHAN_STATUS, value);
    if (value[2])
      fail($sformatf("ch7 still synced after rx release, CHAN_STATUS %08h", value));
    reg_read(REG_CHAN_RX_STATUS, value);
    if (value[15:8] != 0 || value[31:24] != 0 || value[7:0] != value[23:16])
      fail($sformatf("ch7 CHAN_RX_STATUS %08h after rx release: parked, record or undelivered left", value));
    shadow.rx_release(7, cycle);
    tx_ready_percent = 0;
    begin
      int arrivals_before = data_arrivals;
      int requests_before = sync_req_sent[7];
      int answers_before = sync_ack_sent[7];
      int adopted_sync_cycle;
      // An ACK of ch6 holds the stalled rtr_tx first, so the SYNC_REQ stays pending inside.
      peer_message(6, 40);
      for (int i = 0; i < 1000 && !(rtr_tx_valid && rtr_tx_data[31:24] == 8'd6); i++)
        wait_cycles(1);
      if (!(rtr_tx_valid && rtr_tx_data[31:24] == 8'd6))
        fail("no ch6 segment waited on the stalled rtr_tx");
      peer_message(7, 40);
      for (int i = 0; i < 100 && data_arrivals == arrivals_before; i++)
        wait_cycles(10);
      if (data_arrivals == arrivals_before)
        fail("ch7 data never reached the engine after rx release");
      wait_cycles(100);
      peer.tx_state[7] = SEND_CLOSED;
      peer.open(7, 8'h77);
      wait_cycles(400);
      adopted_sync_cycle = sync_arrival_cycle[7];
      tx_ready_percent = 85;
      wait_open(20000);
      wait_traffic(60000);
      if (sync_req_sent[7] != requests_before)
        fail($sformatf("ch7 SYNC_REQ sent at cycle %0d, expected none: the SYNC that ended at cycle %0d was adopted (it got a SYNC_ACK) while the SYNC_REQ was still pending behind a stalled rtr_tx",
                       sync_req_cycle[7], adopted_sync_cycle));
      if (sync_ack_sent[7] == answers_before)
        fail("ch7 SYNC after rx release got no SYNC_ACK");
    end
    peer_message(7, 300);
    wait_traffic(60000);
  endtask

  task automatic run_reset_eng();
    open_all(num_channels, 8'h12, 8'h92);
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 8; c++) begin
        host_message(c, message_length());
        peer_message(c, message_length());
      end
      host_message(3, 40);

      // second round: the reset cuts a segment that waits on a stalled rtr_tx
      if (round == 1)
        tx_ready_percent = 0;
      wait_cycles(random_range(600, 1500));
      if (round == 1 && !rtr_tx_valid)
        fail("nothing waited on the stalled rtr_tx before the engine reset");
      host_budget = 1;
      fork
        engine_reset(RESET_NS + 37 * round);
        begin
          logic [31:0] value;
          bit error;
          bit aborted;
          wait_fab(5);
          ahb_transfer(0, REG_ID, 0, 3'd2, value, error, aborted);
          if (!error)
            fail("AHB read got OKAY while the engine was in reset");
        end
      join
      @(posedge fab_clk);
      tx_ready_percent = 85;
      settle_after_engine_reset();
      check_reset_registers(1);
      configure(3, 80, 15);
      host_budget = -1;
      wait_traffic(60000);
      for (int c = 0; c < num_channels; c++)
        open_dut(c, 8'h40 + 16 * round + c);
      wait_open(60000);
      for (int c = 0; c < 8; c++) begin
        host_message(c, message_length());
        peer_message(c, message_length());
      end
      wait_traffic(200000);
    end
  endtask

  // A fabric reset alone of the minimum length during traffic, then a write and a read of TIMEOUT
  // presented in each of the first fab_clk cycles after the release, from the last one in reset on.
  task automatic fabric_release_case();
    logic [31:0] value;
    bit error;
    bit aborted;
    for (int c = 0; c < 4; c++) begin
      host_message(c, 300);
      peer_message(c, 300);
    end
    wait_cycles(300);
    for (int k = 0; k < 6; k++) begin
      logic [31:0] written = 32'h300 | k;
      @(posedge fab_clk);
      #1.003;
      fab_rst_n <= 0;
      #(RESET_NS);
      fab_rst_n <= 1;
      wait_fab(k);
      ahb_transfer(1, REG_TIMEOUT, written, 3'd2, value, error, aborted);
      if (error || aborted)
        fail($sformatf("write of TIMEOUT presented %0d fab_clk cycles after a fabric reset got %s", k + 1,
                       response_name(error, aborted)));
      reg_expect(REG_TIMEOUT, written, $sformatf("TIMEOUT written %0d fab_clk cycles after a fabric reset", k + 1));
      @(posedge fab_clk);
      #1.003;
      fab_rst_n <= 0;
      #(RESET_NS);
      fab_rst_n <= 1;
      wait_fab(k);
      ahb_transfer(0, REG_TIMEOUT, 0, 3'd2, value, error, aborted);
      if (error || aborted || value != written)
        fail($sformatf("read of TIMEOUT presented %0d fab_clk cycles after a fabric reset got %s with %03h, expected %03h",
                       k + 1, response_name(error, aborted), value, written));
    end
    wait_traffic(100000);
    configure(3, 80, 15);
  endtask

  task automatic run_reset_fab();
    logic [31:0] value;
    open_all(num_channels, 8'h13, 8'h93);
    tx_ready_percent = 100;
    rx_ready_percent = 100;
    for (int c = 0; c < 16; c++) begin
      host_message(c, message_length());
      peer_message(c, message_length());
    end
    wait_cycles(800);
    reset_edge_time();
    fab_rst_n <= 0;
    #(20000);
    if (irq !== 1'b0)
      fail("irq high in fabric reset");
    if (count_delivered == 0 && count_tx_new == 0)
      fail("no traffic during the fabric reset");
    @(posedge fab_clk);
    fab_rst_n <= 1;
    reg_expect(REG_ID, 32'h5357_5201, "ID in the first access after fabric reset");
    wait_traffic(200000);
    if (count_tx_resend != 0)
      fail("resends after a fabric reset on a clean link");
    reg_expect(REG_PRESCALE, 3, "PRESCALE after fabric reset");
    fabric_release_case();
  endtask

  function automatic string response_name(bit error, bit aborted);
    if (aborted)
      return "aborted";
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  // Both resets for 240 ns with a TIMEOUT write presented, the fabric released first and the
  // engine 20 to 116 ns later in 64 steps. Each write must end with ERROR and be dropped, or end
  // OKAY and be performed.
  task automatic release_order_case();
    logic [31:0] value;
    logic [31:0] written;
    bit error;
    bit aborted;
    int errors = 0;
    for (int k = 0; k < 64; k++) begin
      // The lag is kept to even picoseconds, so the engine's release falls on an odd one like every reset edge.
      int lag_ps = (20000 + 96000 * k / 63) / 2 * 2;
      written = 32'h200 | k;
      @(posedge fab_clk);
      #1.003;
      engine_running = 0;
      eng_rst_n <= 0;
      fab_rst_n <= 0;
      engine_reset_state();
      bus_hold_in_reset = 1;
      fork
        ahb_transfer(1, REG_TIMEOUT, written, 3'd2, value, error, aborted);
        begin
          #240;
          fab_rst_n <= 1;
          #(lag_ps / 1000.0);
          eng_rst_n <= 1;
          @(posedge eng_clk);
          reset_release_cycle = cycle;
          engine_running = 1;
        end
      join
      bus_hold_in_reset = 0;
      if (aborted)
        fail($sformatf("write of TIMEOUT held through the resets was lost, engine released %0.3f ns after the fabric",
                       lag_ps / 1000.0));
      wait_fab(4);
      settle_after_engine_reset();
      reg_read(REG_TIMEOUT, value);
      if (error ? value != 32'h064 : value != written)
        fail($sformatf("TIMEOUT reads %03h after its write of %03h was answered %s, engine released %0.3f ns after the fabric",
                       value, written, response_name(error, 0), lag_ps / 1000.0));
      errors += int'(error);
    end
    $display("reset order: %0d of 64 writes answered ERROR and dropped, the others performed", errors);
    configure(3, 80, 15);
    host_budget = -1;
  endtask

  // R9: each reset at its minimum length, in every cycle of a transfer
  task automatic run_reset_xfer();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit aborted;
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 12; k++) begin
        bit write = (k % 2) == 0 || kind == 1;
        old_value = 32'(random_range(1, 4095));
        new_value = 32'(random_range(1, 4095));
        reg_write(REG_TIMEOUT, old_value);
        if (kind != 1 && chance(50)) begin
          open_dut(k % 4, 8'h70 + k);
          peer.open(k % 4, 8'hF0 + k);
          host_message(k % 4, random_range(1, 300));
          peer_message(k % 4, random_range(1, 300));
        end
        fork
          ahb_transfer(write, REG_TIMEOUT, new_value, 3'd2, value, error, aborted);
          begin
            wait_fab(k + 1);
            #(random_range(0, 19) * 1.0 + 0.003);
            if (kind == 0 || kind == 2)
              fab_rst_n <= 0;
            if (kind == 1 || kind == 2) begin
              eng_rst_n <= 0;
              engine_reset_state();
              if (kind == 2)
                engine_running = 0;
            end
            #(RESET_NS);
            fab_rst_n <= 1;
            eng_rst_n <= 1;
            engine_running = 1;
            if (kind != 0)
              reset_release_cycle = cycle + 1;
          end
        join
        if (kind == 0 && !aborted && !error && !write && value != old_value)
          fail($sformatf("read of TIMEOUT returned %08h, expected %08h", value, old_value));
        if (kind == 1 && !error && !aborted && !write && value != old_value)
          fail($sformatf("read of TIMEOUT returned %08h during an engine reset", value));
        wait_fab(4);
        settle_after_engine_reset();
        reg_read(REG_TIMEOUT, value);
        if (kind == 0 && value != old_value && !(write && value == new_value))
          fail($sformatf("TIMEOUT reads %03h after a fabric reset in cycle %0d, old %03h new %03h", value, k,
                         old_value, new_value));
        if (kind != 0 && value != 32'h064)
          fail($sformatf("TIMEOUT reads %03h after an engine reset in cycle %0d", value, k));
        if (kind != 0) begin
          check_reset_registers(1);
          configure(3, 80, 15);
          host_budget = -1;
          wait_traffic(60000);
        end
      end
      wait_traffic(60000);
    end
    for (int c = 0; c < 4; c++)
      if (dut_state[c] == SEND_CLOSED && peer.tx_state[c] != SEND_CLOSED)
        open_dut(c, 8'h7F - c);
    wait_open(60000);
    for (int c = 0; c < 4; c++) begin
      host_message(c, 200);
      peer_message(c, 200);
    end
    wait_traffic(100000);

    // The release order case goes last, because its bus accesses draw from the random source
    // that picks the cases above. Its resets clear every open id, which the bench keeps.
    release_order_case();
    for (int c = 0; c < MAX_CHANNELS; c++)
      dut_id[c] = 0;
    for (int c = 0; c < 4; c++)
      open_dut(c, 8'h7B - c);
    wait_open(60000);
    for (int c = 0; c < 4; c++) begin
      host_message(c, 100);
      peer_message(c, 100);
    end
    wait_traffic(100000);
  endtask

  task automatic run_workload();
    logic [31:0] value;
    int events;
    int waits;
    int window_start;
    int window_cycles;
    int window_tx_words;
    open_all(num_channels, 8'h14, 8'h94);
    tx_ready_percent = 100;
    rx_ready_percent = 100;
    host_gap_percent = 0;
    rx_gap_percent = 0;
    wait_cycles(100);
    reg_write(REG_COUNTER_CLEAR, 0);
    window_start = cycle;
    window_tx_words = tx_link_words;
    wait_cycles(20);
    count_tx_new = 0;
    count_tx_resend = 0;
    count_tx_control = 0;
    count_delivered = 0;
    shadow.clear_counts();
    granted_total = 0;
    data_arrivals = 0;
    measure = 1;
    for (int round = 0; round < 3; round++)
      for (int c = 0; c < num_channels; c++) begin
        host_message(c, random_range(100, 400));
        peer_message(c, random_range(100, 400));
      end
    wait_traffic(200000);
    measure = 0;
    reg_read(REG_CONFIG, value);
    $display("FIGURE channels %0d", value[7:0]);
    reg_read(REG_SWEEP_MAX, value);
    $display("FIGURE sweep_max_cycles %0d", value);
    reg_read(REG_EVENTS, value);
    events = int'(value);
    window_cycles = cycle - window_start;
    window_tx_words = tx_link_words - window_tx_words;
    reg_read(REG_EVENT_WAIT_CYCLES, value);
    waits = int'(value);
    $display("FIGURE table_events_pct %0d", waits == 0 ? 0 : (100 * longint'(events)) / waits);
    $display("FIGURE tx_payload_pct %0d", tx_payload_cycles == 0 ? 0 : (100 * tx_payload_words) / tx_payload_cycles);
    $display("FIGURE rx_payload_pct %0d", rx_payload_cycles == 0 ? 0 : (100 * rx_payload_words) / rx_payload_cycles);
    $display("FIGURE table_load_pct %0d", (100 * longint'(events)) / window_cycles);
    $display("FIGURE tx_link_pct %0d", (100 * longint'(window_tx_words)) / window_cycles);
  endtask

`ifdef SWR_BACKOFF_ECO
  // The bench may hold twelve runs, so on the ECO revision basic goes on into the backoff cases and
  // reset_fab into backoff_cap. The first body's end checks run first, then both resets and the
  // backoff runs' own settings, so the second body starts as its run alone would.
  task automatic start_backoff_body();
    final_checks();

    // The resets clear every record's id, which engine_reset_state keeps for the runs that reopen.
    for (int c = 0; c < MAX_CHANNELS; c++)
      dut_id[c] = 0;
    start_run(3, 100, 8, 400);
  endtask

`endif
  // Each run body sits in its own process, so the C++ compiler sees twelve moderate functions
  // rather than one that holds every run.
  bit run_started = 0;
  bit run_body_done = 0;

  initial begin
    int settings[4];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    cycle = 0;
    watchdog_cycles = 900000;
    case (test_name)
      "basic": settings = '{3, 150, 8, 700};
      "loss": settings = '{3, 60, 15, 300};
      "wrap": settings = '{3, 60, 15, 300};
      "retry": settings = '{3, 50, 3, 400};
      "slots": settings = '{3, 80, 15, 3000};
      "late_ack": settings = '{0, 140, 15, 400};
      "stall": settings = '{3, 60, 15, 250};
      "sync": settings = '{3, 80, 15, 400};
      "reset_eng": settings = '{3, 80, 15, 400};
      "reset_fab": settings = '{3, 80, 15, 400};
      "reset_xfer": settings = '{3, 80, 15, 400};
      "workload": settings = '{0, 600, 15, 1200};
      "backoff": settings = '{3, 100, 8, 400};
      "backoff_cap": settings = '{3, 100, 8, 400};
      "backoff_edges": begin
        settings = '{3, 100, 8, 400};
        watchdog_cycles = 1500000;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    start_run(settings[0], settings[1], settings[2], settings[3]);
    run_started = 1;
    wait (run_body_done);
    final_checks();
    if (test_name == "basic") begin
      reg_write(REG_COUNTER_CLEAR, 0);
      for (logic [11:0] a = REG_TX_SEGMENTS; a <= REG_SWEEP_MAX; a += 4)
        if (a != REG_SWEEP_MAX && a != REG_EVENT_WAIT_CYCLES && a != REG_EVENTS)
          reg_expect(a, 0, $sformatf("counter %03h after COUNTER_CLEAR", a));
    end
    finish_pass();
  end

  initial begin
    wait (run_started);
    if (test_name == "basic") begin
      run_basic();
`ifdef SWR_BACKOFF_ECO
      start_backoff_body();
      run_backoff();
`endif
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "loss") begin
      run_loss();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "wrap") begin
      run_wrap();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "retry") begin
      run_retry();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "slots") begin
      run_slots();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "late_ack") begin
      run_late_ack();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stall") begin
      run_stall();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sync") begin
      run_sync();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_eng") begin
      run_reset_eng();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_fab") begin
      run_reset_fab();
`ifdef SWR_BACKOFF_ECO
      start_backoff_body();
      run_backoff_cap();
`endif
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_xfer") begin
      run_reset_xfer();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backoff") begin
      run_backoff();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backoff_cap") begin
      run_backoff_cap();
      run_body_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backoff_edges") begin
      run_backoff_edges();
      run_body_done = 1;
    end
  end

endmodule
