// ============================================================
// mce_tb.sv  self-checking top-level testbench of mce_top
// ============================================================

`timescale 1ns/1ps

module mce_tb;
  import mce_ref_pkg::*;

  // ============================================================
  // minimum reset lengths and interface figures
  // ============================================================

  // minimum reset lengths of the specification
  localparam real CORE_RESET_CYCLES     = 12.0;
  localparam real LINK_RESET_CYCLES     = 10.0;

  // link cycles before the accept edge from which a fence includes a beat
  localparam int  FENCE_COVER_CYCLES    = 2;

  // core edges from the accept edge to the answer edge for a source that holds nothing
  localparam int  FENCE_EMPTY_CYCLES    = 3;

  // core cycles from an age eviction's read-out to the line's bytes on tx_: read-out, split, pass, bus, formatter, queue crossing
  localparam int  AGE_DRAIN_CYCLES      = 48;

  // synchronizer allowance before a port in reset must refuse transfers
  localparam int  LINK_GUARD_CYCLES     = 4;
  localparam int  CORE_GUARD_CYCLES     = 11;
  localparam int  FENCE_GUARD_CYCLES    = 6;
  localparam int  FLUSH_LIMIT_CYCLES    = 24;

  // core edge after the first high sample of core_rst_n on which fence_req_ready rises
  localparam int  FENCE_READY_EDGE      = 11;

  // core edge after the first high sample of core_rst_n on which each partition's core_rst_n pin rises
  localparam int  PORT_RELEASE_EDGE     = 11;

  // A marked line waits at most four cycles for a read-out or three for its fill, whatever the traffic of
  // other sources, so a fence beside such traffic may take that much longer than the same fence alone.
  localparam int  FENCE_TRAFFIC_CYCLES  = 4;

  // wait for an answer where the specification gives no bound
  localparam int  FENCE_BOUND_CYCLES    = 2000;

  // registers
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_AGE_PERIOD = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_GROUP_MASK = 12'h100;
  localparam logic [31:0] ID_VALUE       = 32'h4D43_4501;
  localparam logic [31:0] AGE_RESET      = 32'h0000_0400;
  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;

  // ============================================================
  // clocks, resets and pins
  // ============================================================

  realtime      core_period;
  realtime      link_period;
  realtime      core_reset_ns;
  realtime      link_reset_ns;

  logic         core_clk;
  logic         core_rst_n;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         lnk_clk     [8];
  logic         lnk_rst_n   [8];

  logic         rx_valid    [8];
  logic         rx_ready    [8];
  logic [127:0] rx_data     [8];
  logic [15:0]  rx_be       [8];
  logic [46:4]  rx_addr     [8];
  logic [5:0]   rx_group    [8];

  logic         tx_valid    [8];
  logic         tx_ready    [8];
  logic [127:0] tx_data     [8];
  logic [46:2]  tx_addr     [8];
  logic [4:0]   tx_length   [8];
  logic [3:0]   tx_first_be [8];
  logic [3:0]   tx_last_be  [8];
  logic [5:0]   tx_group    [8];
  logic         tx_sop      [8];
  logic         tx_eop      [8];

  logic         fence_req_valid;
  logic [2:0]   fence_req_source;
  logic         fence_req_ready;
  logic         fence_ack_valid;
  logic [2:0]   fence_ack_source;

  logic         cfg_awvalid;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bready;
  logic         cfg_arvalid;
  logic [11:0]  cfg_araddr;
  logic         cfg_rready;
  logic         cfg_awready;
  logic         cfg_wready;
  logic         cfg_bvalid;
  logic [1:0]   cfg_bresp;
  logic         cfg_arready;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_phase;

  // ============================================================
  // design under test
  // ============================================================

  mce_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lnk_clk_0         (lnk_clk[0]),
    .lnk_rst_n_0       (lnk_rst_n[0]),
    .rx0_valid         (rx_valid[0]),
    .rx0_ready         (rx_ready[0]),
    .rx0_data          (rx_data[0]),
    .rx0_be            (rx_be[0]),
    .rx0_addr          (rx_addr[0]),
    .rx0_group         (rx_group[0]),
    .tx0_valid         (tx_valid[0]),
    .tx0_ready         (tx_ready[0]),
    .tx0_data          (tx_data[0]),
    .tx0_addr          (tx_addr[0]),
    .tx0_length        (tx_length[0]),
    .tx0_first_be      (tx_first_be[0]),
    .tx0_last_be       (tx_last_be[0]),
    .tx0_group         (tx_group[0]),
    .tx0_sop           (tx_sop[0]),
    .tx0_eop           (tx_eop[0]),
    .lnk_clk_1         (lnk_clk[1]),
    .lnk_rst_n_1       (lnk_rst_n[1]),
    .rx1_valid         (rx_valid[1]),
    .rx1_ready         (rx_ready[1]),
    .rx1_data          (rx_data[1]),
    .rx1_be            (rx_be[1]),
    .rx1_addr          (rx_addr[1]),
    .rx1_group         (rx_group[1]),
    .tx1_valid         (tx_valid[1]),
    .tx1_ready         (tx_ready[1]),
    .tx1_data          (tx_data[1]),
    .tx1_addr          (tx_addr[1]),
    .tx1_length        (tx_length[1]),
    .tx1_first_be      (tx_first_be[1]),
    .tx1_last_be       (tx_last_be[1]),
    .tx1_group         (tx_group[1]),
    .tx1_sop           (tx_sop[1]),
    .tx1_eop           (tx_eop[1]),
    .lnk_clk_2         (lnk_clk[2]),
    .lnk_rst_n_2       (lnk_rst_n[2]),
    .rx2_valid         (rx_valid[2]),
    .rx2_ready         (rx_ready[2]),
    .rx2_data          (rx_data[2]),
    .rx2_be            (rx_be[2]),
    .rx2_addr          (rx_addr[2]),
    .rx2_group         (rx_group[2]),
    .tx2_valid         (tx_valid[2]),
    .tx2_ready         (tx_ready[2]),
    .tx2_data          (tx_data[2]),
    .tx2_addr          (tx_addr[2]),
    .tx2_length        (tx_length[2]),
    .tx2_first_be      (tx_first_be[2]),
    .tx2_last_be       (tx_last_be[2]),
    .tx2_group         (tx_group[2]),
    .tx2_sop           (tx_sop[2]),
    .tx2_eop           (tx_eop[2]),
    .lnk_clk_3         (lnk_clk[3]),
    .lnk_rst_n_3       (lnk_rst_n[3]),
    .rx3_valid         (rx_valid[3]),
    .rx3_ready         (rx_ready[3]),
    .rx3_data          (rx_data[3]),
    .rx3_be            (rx_be[3]),
    .rx3_addr          (rx_addr[3]),
    .rx3_group         (rx_group[3]),
    .tx3_valid         (tx_valid[3]),
    .tx3_ready         (tx_ready[3]),
    .tx3_data          (tx_data[3]),
    .tx3_addr          (tx_addr[3]),
    .tx3_length        (tx_length[3]),
    .tx3_first_be      (tx_first_be[3]),
    .tx3_last_be       (tx_last_be[3]),
    .tx3_group         (tx_group[3]),
    .tx3_sop           (tx_sop[3]),
    .tx3_eop           (tx_eop[3]),
    .lnk_clk_4         (lnk_clk[4]),
    .lnk_rst_n_4       (lnk_rst_n[4]),
    .rx4_valid         (rx_valid[4]),
    .rx4_ready         (rx_ready[4]),
    .rx4_data          (rx_data[4]),
    .rx4_be            (rx_be[4]),
    .rx4_addr          (rx_addr[4]),
    .rx4_group         (rx_group[4]),
    .tx4_valid         (tx_valid[4]),
    .tx4_ready         (tx_ready[4]),
    .tx4_data          (tx_data[4]),
    .tx4_addr          (tx_addr[4]),
    .tx4_length        (tx_length[4]),
    .tx4_first_be      (tx_first_be[4]),
    .tx4_last_be       (tx_last_be[4]),
    .tx4_group         (tx_group[4]),
    .tx4_sop           (tx_sop[4]),
    .tx4_eop           (tx_eop[4]),
    .lnk_clk_5         (lnk_clk[5]),
    .lnk_rst_n_5       (lnk_rst_n[5]),
    .rx5_valid         (rx_valid[5]),
    .rx5_ready         (rx_ready[5]),
    .rx5_data          (rx_data[5]),
    .rx5_be            (rx_be[5]),
    .rx5_addr          (rx_addr[5]),
    .rx5_group         (rx_group[5]),
    .tx5_valid         (tx_valid[5]),
    .tx5_ready         (tx_ready[5]),
    .tx5_data          (tx_data[5]),
    .tx5_addr          (tx_addr[5]),
    .tx5_length        (tx_length[5]),
    .tx5_first_be      (tx_first_be[5]),
    .tx5_last_be       (tx_last_be[5]),
    .tx5_group         (tx_group[5]),
    .tx5_sop           (tx_sop[5]),
    .tx5_eop           (tx_eop[5]),
    .lnk_clk_6         (lnk_clk[6]),
    .lnk_rst_n_6       (lnk_rst_n[6]),
    .rx6_valid         (rx_valid[6]),
    .rx6_ready         (rx_ready[6]),
    .rx6_data          (rx_data[6]),
    .rx6_be            (rx_be[6]),
    .rx6_addr          (rx_addr[6]),
    .rx6_group         (rx_group[6]),
    .tx6_valid         (tx_valid[6]),
    .tx6_ready         (tx_ready[6]),
    .tx6_data          (tx_data[6]),
    .tx6_addr          (tx_addr[6]),
    .tx6_length        (tx_length[6]),
    .tx6_first_be      (tx_first_be[6]),
    .tx6_last_be       (tx_last_be[6]),
    .tx6_group         (tx_group[6]),
    .tx6_sop           (tx_sop[6]),
    .tx6_eop           (tx_eop[6]),
    .lnk_clk_7         (lnk_clk[7]),
    .lnk_rst_n_7       (lnk_rst_n[7]),
    .rx7_valid         (rx_valid[7]),
    .rx7_ready         (rx_ready[7]),
    .rx7_data          (rx_data[7]),
    .rx7_be            (rx_be[7]),
    .rx7_addr          (rx_addr[7]),
    .rx7_group         (rx_group[7]),
    .tx7_valid         (tx_valid[7]),
    .tx7_ready         (tx_ready[7]),
    .tx7_data          (tx_data[7]),
    .tx7_addr          (tx_addr[7]),
    .tx7_length        (tx_length[7]),
    .tx7_first_be      (tx_first_be[7]),
    .tx7_last_be       (tx_last_be[7]),
    .tx7_group         (tx_group[7]),
    .tx7_sop           (tx_sop[7]),
    .tx7_eop           (tx_eop[7]),
    .fence_req_valid   (fence_req_valid),
    .fence_req_source  (fence_req_source),
    .fence_req_ready   (fence_req_ready),
    .fence_ack_valid   (fence_ack_valid),
    .fence_ack_source  (fence_ack_source),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bready        (cfg_bready),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_araddr        (cfg_araddr),
    .cfg_rready        (cfg_rready),
    .cfg_awready       (cfg_awready),
    .cfg_wready        (cfg_wready),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bresp         (cfg_bresp),
    .cfg_arready       (cfg_arready),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_phase         (cfg_phase)
  );

  // ============================================================
  // bench state
  // ============================================================

  mce_ref_model model;
  mce_random    rng;
  string        test_name;
  int           seed;
  realtime      watchdog_ns;
  bit           model_frozen;

  // link agents
  rx_beat_t     rx_queue          [8][$];
  rx_beat_t     rx_current        [8];
  logic         rx_ready_seen     [8];
  int           rx_idle_pct       [8];
  longint       rx_accepted       [8];
  longint       rx_valid_cycles   [8];
  realtime      rx_first_stall    [8];
  realtime      rx_last_accept    [8];
  int           tx_mode           [8];
  int           tx_ready_pct      [8];
  logic         tx_valid_seen     [8];
  tx_beat_t     tx_seen           [8];
  longint       tx_beats          [8];
  longint       tx_writes         [8];
  realtime      tx_last_time      [8];

  // After a core reset each link runs its reset handshake, seen as rx_ready low and then high.
  localparam int FLUSH_NONE       = 0;
  localparam int FLUSH_AWAIT_LOW  = 1;
  localparam int FLUSH_AWAIT_HIGH = 2;
  int           flush_state       [8];
  realtime      flush_since       [8];
  bit           cfg_running;
  realtime      core_release_time;
  int           cfg_release_check;
  bit           release_fence_check;

  // AXI4-Lite and barrier services, so that each sequence is built once
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
  } axi_request_t;
  axi_request_t axi_requests      [$];
  int           axi_issued;
  int           axi_served;
  logic [31:0]  axi_result_data;
  logic [1:0]   axi_result_resp;
  string        barrier_requests  [$];
  int           barrier_timeouts  [$];
  int           barrier_issued;
  int           barrier_served;

  // reset pins as the bench drives them
  bit           link_pin_low      [8];
  realtime      link_pin_since    [8];
  bit           core_pin_low;
  realtime      core_pin_since;

  // fence requester
  int           fence_queue       [$];
  logic         fence_ready_seen;
  realtime      fence_capture     [8][$];
  int           fence_acks        [8];
  int           fence_captures    [8];
  int           fence_latency     [8];
  realtime      fence_ack_time    [8];

  // STATUS reads, each stamped with the cfg_clk edge that raises cfg_rvalid and samples the fields
  bit           status_watch;
  logic         status_rvalid_seen;
  realtime      status_times      [$];
  logic [31:0]  status_values     [$];

  // tags of the lines that the ordering cases write
  longint       order_tag;

  localparam int MODE_READY  = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_LOW    = 2;

  // ============================================================
  // common functions
  // ============================================================

  function automatic void error(string text);
    model.error(text);
  endfunction

  function automatic void note(string text);
    $display("NOTE t=%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int unsigned random32();
    return rng.next();
  endfunction

  function automatic int random_below(int limit);
    return rng.below(limit);
  endfunction

  function automatic logic [511:0] random_line_data();
    return rng.line_data();
  endfunction

  function automatic logic [63:0] random_enables(int density_pct);
    return rng.enables(density_pct);
  endfunction

  function automatic logic [46:0] line_address(int bank, int index, longint tag);
    logic [33:0] tag_bits;
    logic [5:0]  index_bits;
    tag_bits   = tag[33:0];
    index_bits = index[5:0];
    return {tag_bits, index_bits, bank[0], 6'b0};
  endfunction

  function automatic bit in_link_reset(int p, realtime now);
    if (link_pin_low[p] && now - link_pin_since[p] >= LINK_GUARD_CYCLES * link_period)
      return 1;
    if (core_pin_low && now - core_pin_since >= CORE_GUARD_CYCLES * core_period)
      return 1;
    return 0;
  endfunction

  function automatic bit in_core_reset(realtime now, int cycles);
    return core_pin_low && now - core_pin_since >= cycles * core_period;
  endfunction

  // time since the last core_clk rising edge
  function automatic realtime core_phase(realtime now);
    return now - core_period * ($floor(now / core_period - 0.5) + 0.5);
  endfunction

  // ============================================================
  // clocks
  // ============================================================

  // Each clock reads its own period, so no clock waits on a bench variable that a random start could preset.
  function automatic real period_from_plusargs();
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // link clocks at the core period unless a run gives their own
  function automatic real link_period_from_plusargs();
    real period;
    period = period_from_plusargs();
    void'($value$plusargs("link_period_ns=%f", period));
    return period;
  endfunction

  initial begin
    real half;
    half     = period_from_plusargs() / 2.0;
    core_clk = 1'b0;
    forever #(half) core_clk = ~core_clk;
  end

  // scan_clk runs in every test and clocks the design only while test_mode is 1
  initial begin
    scan_clk = 1'b0;
    forever #(5.0) scan_clk = ~scan_clk;
  end

  // A test changes the link clocks' period through link_period_set, taken at a falling edge.
  real link_period_set = 0.0;

  for (genvar gi = 0; gi < 8; gi++) begin : g_link
    initial begin
      real period;
      period      = link_period_from_plusargs();
      lnk_clk[gi] = 1'b0;
      #(period * (0.13 + 0.109 * gi));
      forever begin
        #(period / 2.0) lnk_clk[gi] = ~lnk_clk[gi];
        if (lnk_clk[gi] == 1'b0 && link_period_set > 0.0)
          period = link_period_set;
      end
    end

    always @(negedge lnk_clk[gi])
      link_step(gi);
  end

  always @(negedge core_clk)
    core_step();

  always @(negedge core_clk) begin
    if (status_watch && cfg_rvalid === 1'b1 && status_rvalid_seen !== 1'b1 && cfg_araddr == REG_STATUS) begin
      status_times.push_back($realtime - core_period / 2.0);
      status_values.push_back(cfg_rdata);
    end
    status_rvalid_seen = cfg_rvalid;
  end

  // ============================================================
  // link agent: rx driver and tx sink
  // ============================================================

  // Outputs are sampled at the falling edge, so each transfer is resolved half a cycle after its rising edge.
  function automatic void link_step(int p);
    realtime now;
    bit      guard;
    now   = $realtime;
    guard = in_link_reset(p, now);

    // link reset handshake after a core reset
    if (flush_state[p] == FLUSH_AWAIT_LOW && rx_ready_seen[p] === 1'b0 && now - flush_since[p] >= 6.0 * link_period)
      flush_state[p] = FLUSH_AWAIT_HIGH;
    else if (flush_state[p] == FLUSH_AWAIT_HIGH && rx_ready_seen[p] === 1'b1)
      flush_state[p] = FLUSH_NONE;
    if (flush_state[p] == FLUSH_AWAIT_LOW && now - flush_since[p] > FLUSH_LIMIT_CYCLES * link_period) begin
      error($sformatf("rx%0d_ready never fell after the core reset, so its link reset handshake did not run", p));
      flush_state[p] = FLUSH_NONE;
    end

    if (rx_valid[p] === 1'b1) begin
      rx_valid_cycles[p]++;
      if (rx_ready_seen[p] !== 1'b1 && rx_first_stall[p] < 0.0)
        rx_first_stall[p] = now - link_period / 2.0;
      if (rx_ready_seen[p] === 1'b1) begin
        if (guard)
          error($sformatf("rx%0d accepted a beat while its link is in reset", p));
        // Every beat accepted after core_rst_n rises must be delivered, even one taken before the handshake ran.
        if (!model_frozen) begin
          model.accept(p, rx_current[p], now - link_period / 2.0);
          if (flush_state[p] != FLUSH_NONE)
            note($sformatf("rx%0d accepted a beat after core_rst_n rose and before its link reset handshake was seen", p));
        end
        rx_accepted[p]++;
        rx_last_accept[p] = now;
        rx_valid[p]       = 1'b0;
      end
    end
    if (guard && rx_ready[p] === 1'b1)
      error($sformatf("rx%0d_ready is high while its link is in reset", p));

    if (rx_valid[p] !== 1'b1) begin
      rx_valid[p] = 1'b0;
      if (rx_queue[p].size() > 0 && (rx_idle_pct[p] == 0 || random_below(100) >= rx_idle_pct[p])) begin
        rx_current[p] = rx_queue[p].pop_front();
        rx_valid[p]   = 1'b1;
        rx_data[p]    = rx_current[p].data;
        rx_be[p]      = rx_current[p].be;
        rx_addr[p]    = rx_current[p].addr;
        rx_group[p]   = rx_current[p].group;
      end
    end
    rx_ready_seen[p] = rx_ready[p];

    if (tx_ready[p] === 1'b1 && tx_valid_seen[p] === 1'b1) begin
      if (guard)
        error($sformatf("tx%0d delivered a beat while its link is in reset", p));
      if (!model_frozen && !link_pin_low[p] && !core_pin_low && flush_state[p] == FLUSH_NONE)
        model.tx_beat(p, tx_seen[p]);
      tx_beats[p]++;
      if (tx_seen[p].sop === 1'b1)
        tx_writes[p]++;
      tx_last_time[p] = now;
    end
    if (guard && tx_valid[p] === 1'b1)
      error($sformatf("tx%0d_valid is high while its link is in reset", p));

    case (tx_mode[p])
      MODE_READY:  tx_ready[p] = 1'b1;
      MODE_RANDOM: tx_ready[p] = (random_below(100) < tx_ready_pct[p]);
      default:     tx_ready[p] = 1'b0;
    endcase
    tx_valid_seen[p]     = tx_valid[p];
    tx_seen[p].data      = tx_data[p];
    tx_seen[p].addr      = tx_addr[p];
    tx_seen[p].length    = tx_length[p];
    tx_seen[p].first_be  = tx_first_be[p];
    tx_seen[p].last_be   = tx_last_be[p];
    tx_seen[p].group     = tx_group[p];
    tx_seen[p].sop       = tx_sop[p];
    tx_seen[p].eop       = tx_eop[p];

    if (model.deferred_due(p, tx_valid_seen[p] === 1'b1))
      model.run_deferred(p);
  endfunction

  // ============================================================
  // fence requester and answer monitor
  // ============================================================

  function automatic void core_step();
    realtime now;
    int      source;
    now = $realtime;

    // The slave's readies rise on the edge that ends the first cfg_phase pulse after a core reset.
    if (!core_pin_low && cfg_release_check == 2) begin
      if (cfg_awready !== 1'b1 || cfg_wready !== 1'b1 || cfg_arready !== 1'b1)
        error($sformatf("cfg readies aw %b w %b ar %b are not all high after the first cfg_phase pulse that ends a core reset",
                        cfg_awready, cfg_wready, cfg_arready));
      cfg_release_check = 0;
    end
    if (!core_pin_low && cfg_phase === 1'b1 && now - core_release_time > 6.0 * core_period) begin
      if (cfg_release_check == 1) begin
        if (cfg_awready === 1'b1 || cfg_wready === 1'b1 || cfg_arready === 1'b1 || cfg_bvalid === 1'b1 || cfg_rvalid === 1'b1)
          error($sformatf("cfg outputs aw %b w %b ar %b b %b r %b during the first cfg_phase pulse after a core reset, before its readies may rise",
                          cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
        cfg_release_check = 2;
      end
      cfg_running = 1;
    end

    // fence_req_ready rises on a fixed core edge after the first high sample of the pin
    if (!core_pin_low && release_fence_check) begin
      if (now - core_release_time < (FENCE_READY_EDGE + 0.75) * core_period) begin
        if (fence_req_ready === 1'b1)
          error($sformatf("fence_req_ready is high %0.1f core cycles after core_rst_n rose, before edge %0d after its first high sample",
                          (now - core_release_time) / core_period, FENCE_READY_EDGE));
      end else begin
        if (fence_req_ready !== 1'b1)
          error($sformatf("fence_req_ready is %b after edge %0d that follows the first high sample of core_rst_n", fence_req_ready, FENCE_READY_EDGE));
        release_fence_check = 0;
      end
    end

    if (fence_req_valid === 1'b1 && fence_ready_seen === 1'b1) begin
      source = int'(fence_req_source);
      if (fence_req_ready === 1'b1)
        error("fence_req_ready is high in the cycle after an accepted request");
      if (in_core_reset(now, FENCE_GUARD_CYCLES))
        error("fence_req_ready accepted a request during the core reset");
      if (!model_frozen) begin
        model.fence_request(source, now - core_period / 2.0);
        fence_capture[source].push_back(now);
        fence_captures[source]++;
      end
      fence_req_valid = 1'b0;
    end
    if (in_core_reset(now, FENCE_GUARD_CYCLES) && fence_req_ready === 1'b1)
      error("fence_req_ready is high during the core reset");

    if (fence_req_valid !== 1'b1) begin
      fence_req_valid = 1'b0;
      if (fence_queue.size() > 0) begin
        fence_req_source = 3'(fence_queue.pop_front());
        fence_req_valid  = 1'b1;
      end
    end
    fence_ready_seen = fence_req_ready;

    if (fence_ack_valid === 1'b1 && !core_pin_low) begin
      source = int'(fence_ack_source);
      if (!model_frozen) begin
        if (fence_capture[source].size() == 0) begin
          error($sformatf("fence answer for source %0d with no request captured", source));
        end else begin
          fence_latency[source] = int'($floor((now - fence_capture[source].pop_front()) / core_period + 0.5));
          model.fence_answer(source);
        end
      end
      fence_acks[source]++;
      fence_ack_time[source] = now;
    end
  endfunction

  // ============================================================
  // AXI4-Lite master on core_clk
  // ============================================================

  // The master moves right after a cfg_clk rising edge, in the core cycle where cfg_phase is low.
  task automatic cfg_tick();
    int guard;
    guard = 0;
    do begin
      @(negedge core_clk);
      guard++;
    end while ((!cfg_running || cfg_phase !== 1'b0) && guard < 200);
    if (guard >= 200)
      error("cfg_phase gave no cfg_clk edge within 200 core cycles");
  endtask

  task automatic serve_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, output logic [1:0] resp);
    bit         aw_done;
    bit         w_done;
    bit         b_done;
    logic       aw_ready_seen;
    logic       w_ready_seen;
    logic       b_valid_seen;
    logic [1:0] b_resp_seen;
    int         ticks;
    cfg_tick();
    cfg_awaddr    = addr;
    cfg_wdata     = data;
    cfg_wstrb     = strobe;
    cfg_bready    = 1'b1;
    cfg_awvalid   = (order != 2);
    cfg_wvalid    = (order != 1);
    aw_ready_seen = cfg_awready;
    w_ready_seen  = cfg_wready;
    b_valid_seen  = cfg_bvalid;
    b_resp_seen   = cfg_bresp;
    aw_done       = 0;
    w_done        = 0;
    b_done        = 0;
    resp          = 2'bxx;
    ticks         = 0;
    while (!b_done && ticks < 200) begin
      cfg_tick();
      ticks++;
      if (b_valid_seen === 1'b1) begin
        if (!(aw_done && w_done))
          error($sformatf("cfg_bvalid for 0x%03h before both AW and W were accepted", addr));
        resp   = b_resp_seen;
        b_done = 1;
      end
      if (cfg_awvalid && aw_ready_seen === 1'b1) begin
        cfg_awvalid = 1'b0;
        aw_done     = 1;
      end
      if (cfg_wvalid && w_ready_seen === 1'b1) begin
        cfg_wvalid = 1'b0;
        w_done     = 1;
      end
      if (order == 1 && aw_done && !w_done && !cfg_wvalid && ticks > 2)
        cfg_wvalid = 1'b1;
      if (order == 2 && w_done && !aw_done && !cfg_awvalid && ticks > 2)
        cfg_awvalid = 1'b1;
      if (b_done)
        cfg_bready = 1'b0;
      aw_ready_seen = cfg_awready;
      w_ready_seen  = cfg_wready;
      b_valid_seen  = cfg_bvalid;
      b_resp_seen   = cfg_bresp;
    end
    if (!b_done) begin
      error($sformatf("AXI write to 0x%03h got no response", addr));
      cfg_awvalid = 1'b0;
      cfg_wvalid  = 1'b0;
      cfg_bready  = 1'b0;
    end
  endtask

  task automatic serve_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit         ar_done;
    bit         r_done;
    logic       ar_ready_seen;
    logic       r_valid_seen;
    logic [31:0] r_data_seen;
    logic [1:0] r_resp_seen;
    int         ticks;
    cfg_tick();
    cfg_araddr    = addr;
    cfg_arvalid   = 1'b1;
    cfg_rready    = 1'b1;
    ar_ready_seen = cfg_arready;
    r_valid_seen  = cfg_rvalid;
    r_data_seen   = cfg_rdata;
    r_resp_seen   = cfg_rresp;
    ar_done       = 0;
    r_done        = 0;
    data          = 'x;
    resp          = 2'bxx;
    ticks         = 0;
    while (!r_done && ticks < 200) begin
      cfg_tick();
      ticks++;
      if (r_valid_seen === 1'b1) begin
        if (!ar_done)
          error($sformatf("cfg_rvalid for 0x%03h before AR was accepted", addr));
        data   = r_data_seen;
        resp   = r_resp_seen;
        r_done = 1;
      end
      if (cfg_arvalid && ar_ready_seen === 1'b1) begin
        cfg_arvalid = 1'b0;
        ar_done     = 1;
      end
      if (r_done)
        cfg_rready = 1'b0;
      ar_ready_seen = cfg_arready;
      r_valid_seen  = cfg_rvalid;
      r_data_seen   = cfg_rdata;
      r_resp_seen   = cfg_rresp;
    end
    if (!r_done) begin
      error($sformatf("AXI read of 0x%03h got no response", addr));
      cfg_arvalid = 1'b0;
      cfg_rready  = 1'b0;
    end
  endtask

  initial begin
    axi_issued = 0;
    axi_served = 0;
    forever begin
      axi_request_t request;
      logic [31:0]  data;
      logic [1:0]   resp;
      while (axi_requests.size() == 0)
        @(negedge core_clk);
      request = axi_requests.pop_front();
      data    = '0;
      if (request.write)
        serve_write(request.addr, request.data, request.strobe, request.order, resp);
      else
        serve_read(request.addr, data, resp);
      axi_result_data = data;
      axi_result_resp = resp;
      axi_served++;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] resp);
    axi_requests.push_back('{write: 1, addr: addr, data: data, strobe: strobe, order: order});
    axi_issued++;
    while (axi_served < axi_issued)
      @(negedge core_clk);
    resp = axi_result_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_requests.push_back('{write: 0, addr: addr, data: 0, strobe: 0, order: 0});
    axi_issued++;
    while (axi_served < axi_issued)
      @(negedge core_clk);
    data = axi_result_data;
    resp = axi_result_resp;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, 0, resp);
    if (resp !== RESP_OKAY)
      error($sformatf("write of 0x%08h to 0x%03h answered %02b, not OKAY", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY)
      error($sformatf("read of 0x%03h answered %02b, not OKAY", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string label);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", label, addr, data, expected));
  endtask

  // The model takes a new mask after the write's response, since the engine may apply it up to then.
  task automatic set_group(int group, logic [7:0] mask);
    model.mask_ever[group] |= mask;
    reg_write(REG_GROUP_MASK + 12'(4 * group), {24'h0, mask});
    model.set_mask(group, mask);
  endtask

  task automatic set_age(int period);
    reg_write(REG_AGE_PERIOD, 32'(period));
  endtask

  // ============================================================
  // traffic functions
  // ============================================================

  function automatic void push_beat(int p, int group, logic [46:0] addr, logic [15:0] be, logic [127:0] data);
    rx_beat_t beat;
    beat.data  = data;
    beat.be    = be;
    beat.addr  = addr[46:4];
    beat.group = 6'(group);
    rx_queue[p].push_back(beat);
  endfunction

  function automatic void push_line(int p, int group, logic [46:0] addr, logic [63:0] be, logic [511:0] data);
    for (int b = 0; b < 4; b++)
      if (be[16*b +: 16] != 16'h0)
        push_beat(p, group, {addr[46:6], 2'(b), 4'h0}, be[16*b +: 16], data[128*b +: 128]);
  endfunction

  task automatic link_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit rx_idle();
    for (int p = 0; p < 8; p++)
      if (rx_queue[p].size() > 0 || rx_valid[p] === 1'b1)
        return 0;
    return 1;
  endfunction

  task automatic wait_rx_idle(int timeout_cycles, string label);
    int cycles;
    cycles = 0;
    while (!rx_idle() && cycles < timeout_cycles) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!rx_idle())
      error($sformatf("%s: ingress still busy after %0d cycles", label, timeout_cycles));
  endtask

  function automatic void fence_issue(int source);
    fence_queue.push_back(source);
  endfunction

  task automatic wait_fence(int source, int count, int timeout_cycles, string label);
    int cycles;
    cycles = 0;
    while (fence_acks[source] < count && cycles < timeout_cycles) begin
      @(negedge core_clk);
      cycles++;
    end
    if (fence_acks[source] < count)
      error($sformatf("%s: fence of source %0d not answered within %0d cycles", label, source, timeout_cycles));
  endtask

  // fence every source and wait for every answer
  task automatic fence_all(int timeout_cycles, string label);
    int target [8];
    for (int s = 0; s < 8; s++) begin
      target[s] = fence_acks[s] + 1;
      fence_issue(s);
    end
    for (int s = 0; s < 8; s++)
      wait_fence(s, target[s], timeout_cycles, label);
  endtask

  // With the ingress idle and every source fenced, each destination holds the final image.
  initial begin
    barrier_issued = 0;
    barrier_served = 0;
    forever begin
      string label;
      int    timeout_cycles;
      int    checked;
      while (barrier_requests.size() == 0)
        @(negedge core_clk);
      label          = barrier_requests.pop_front();
      timeout_cycles = barrier_timeouts.pop_front();
      wait_rx_idle(timeout_cycles, label);
      link_cycles(2 * FENCE_COVER_CYCLES + 8);
      fence_all(timeout_cycles, label);
      link_cycles(8);
      checked = model.check_images(label);
      note($sformatf("%s: image check of %0d destination bytes", label, checked));
      barrier_served++;
    end
  end

  task automatic barrier(string label, int timeout_cycles = 4000);
    barrier_requests.push_back(label);
    barrier_timeouts.push_back(timeout_cycles);
    barrier_issued++;
    while (barrier_served < barrier_issued)
      @(negedge core_clk);
  endtask

  function automatic void expect_line(int port, int group, logic [46:0] addr, logic [63:0] be, logic [511:0] data, string label);
    model.expect_line(port, group, addr, be, data, label);
  endfunction

  function automatic void expect_none(int port, int group, logic [46:0] addr, string label);
    model.expect_none(port, group, addr, label);
  endfunction

  function automatic void reset_counters();
    for (int p = 0; p < 8; p++) begin
      rx_accepted[p]     = 0;
      rx_valid_cycles[p] = 0;
      rx_first_stall[p]  = -1.0;
    end
  endfunction

  // ============================================================
  // resets
  // ============================================================

  task automatic link_reset_assert(int p);
    lnk_rst_n[p]      = 1'b0;
    link_pin_low[p]   = 1;
    link_pin_since[p] = $realtime;
    model.link_reset_start(p);
  endtask

  task automatic link_reset_release(int p);
    lnk_rst_n[p]    = 1'b1;
    link_pin_low[p] = 0;
    model.link_reset_end(p);
  endtask

  task automatic link_reset(int p, realtime length);
    @(negedge lnk_clk[p]);
    link_reset_assert(p);
    #(length);
    link_reset_release(p);
  endtask

  // Everything the engine holds is lost at a core reset, so the model restarts when the pin rises.
  task automatic core_reset_assert();
    core_rst_n     = 1'b0;
    core_pin_low   = 1;
    core_pin_since = $realtime;
    model_frozen   = 1;
    fence_queue.delete();
    fence_req_valid = 1'b0;
    cfg_running     = 0;
    for (int s = 0; s < 8; s++)
      fence_capture[s].delete();
    for (int p = 0; p < 8; p++) begin
      flush_state[p] = FLUSH_AWAIT_LOW;
      flush_since[p] = $realtime;
    end
  endtask

  // A core reset of the minimum length reaches every ready before the pin rises.
  task automatic core_reset_release();
    if ($realtime - core_pin_since >= CORE_RESET_CYCLES * core_period - 0.001) begin
      for (int p = 0; p < 8; p++) begin
        if (rx_ready[p] === 1'b1)
          error($sformatf("rx%0d_ready is high as core_rst_n rises after %0.1f core cycles low", p, ($realtime - core_pin_since) / core_period));
        if (tx_valid[p] === 1'b1)
          error($sformatf("tx%0d_valid is high as core_rst_n rises after %0.1f core cycles low", p, ($realtime - core_pin_since) / core_period));
      end
      if (fence_req_ready === 1'b1)
        error($sformatf("fence_req_ready is high as core_rst_n rises after %0.1f core cycles low", ($realtime - core_pin_since) / core_period));
    end
    cfg_release_check   = 1;
    release_fence_check = 1;
    core_rst_n        = 1'b1;
    core_pin_low      = 0;
    core_release_time = $realtime;
    model.clear();
    model_frozen = 0;
  endtask

  task automatic core_reset(realtime length);
    @(negedge core_clk);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  // ============================================================
  // sustained workload
  // ============================================================

  task automatic test_workload();
    logic [46:0]  addr;
    logic [511:0] data;
    real          rate;
    real          rate_0;
    real          rate_1;
    int           lines;

    // one port, back-to-back full lines to a group of all eight ports
    set_group(1, 8'hFF);
    lines = 1100;
    for (int k = 0; k < lines; k++) begin
      addr = 47'h0010_0000 + 47'(64 * k);
      push_line(0, 1, addr, {64{1'b1}}, random_line_data());
    end
    reset_counters();
    wait_rx_idle(4 * lines * 4, "workload stream");
    rate = 100.0 * real'(rx_accepted[0]) / real'(rx_valid_cycles[0]);
    note($sformatf("port 0 accepted %0d beats in %0d link cycles, first refused at %0.3f ns", rx_accepted[0], rx_valid_cycles[0],
                   rx_first_stall[0]));
    $display("FIGURE rx_beat_rate_pct %0d", int'($floor(rate + 1.0e-9)));
    if (rx_valid_cycles[0] < 4000)
      error("the sustained stream was shorter than 4000 cycles");
    if (rate < 100.0)
      error($sformatf("one port sustained %0.2f%% of one beat per link cycle", rate));
    barrier("workload stream");

    // two ports writing one open line of one bank
    set_group(2, 8'hFF);
    addr = line_address(0, 9, 3);
    for (int k = 0; k < 2000; k++) begin
      data = random_line_data();
      push_beat(0, 2, {addr[46:6], 2'(k % 2), 4'h0}, 16'hFFFF, data[127:0]);
      push_beat(1, 2, {addr[46:6], 2'(2 + k % 2), 4'h0}, 16'hFFFF, data[255:128]);
    end
    reset_counters();
    wait_rx_idle(10000, "workload open line");
    rate_0 = 100.0 * real'(rx_accepted[0]) / real'(rx_valid_cycles[0]);
    rate_1 = 100.0 * real'(rx_accepted[1]) / real'(rx_valid_cycles[1]);
    note($sformatf("open line: port 0 %0d beats in %0d cycles, port 1 %0d beats in %0d cycles",
                   rx_accepted[0], rx_valid_cycles[0], rx_accepted[1], rx_valid_cycles[1]));
    $display("FIGURE bank_beat_rate_pct %0d", int'($floor(rate_0 + rate_1 + 1.0e-9)));
    if (rate_0 + rate_1 < 200.0)
      error($sformatf("two ports on one open line got %0.2f%% of one beat per link cycle", rate_0 + rate_1));
    barrier("workload open line");
  endtask

  // ============================================================
  // line rates by shape
  // ============================================================

  // Ports 0 and 1 stream lines of one shape into banks 0 and 1 with a 128-byte stride, so each line conflicts and
  // lines are evicted at twice the bus rate. Lines reaching tx0 are counted over 3000 core cycles once the rows
  // are full. A core reset then clears the banks for the next shape, since draining them would take longer than
  // the count.
  task automatic line_rate_case(string shape, logic [63:0] be, int writes, real lowest, longint tag, bit last);
    localparam int WINDOW = 3000;
    int      lines;
    longint  start_writes;
    longint  goal_0;
    longint  goal_1;
    real     counted;
    real     rate;

    // each stream outlasts the rows' fill and the window at the table's rates
    lines = 180 + int'(5.0 * lowest);
    for (int k = 0; k < lines; k++) begin
      push_line(0, 0, line_address(0, k % 64, tag + k / 64), be, random_line_data());
      push_line(1, 0, line_address(1, k % 64, tag + k / 64), be, random_line_data());
    end
    goal_0 = rx_accepted[0] + 4 * 80;
    goal_1 = rx_accepted[1] + 4 * 80;
    wait_accepted(0, goal_0, 40000, shape);
    wait_accepted(1, goal_1, 40000, shape);
    link_cycles(100);
    start_writes = tx_writes[0];
    link_cycles(WINDOW);
    counted = real'(tx_writes[0] - start_writes) / real'(writes);
    rate    = 100.0 * counted * 4.0 / real'(WINDOW);
    if (rx_queue[0].size() == 0 || rx_queue[1].size() == 0)
      error($sformatf("line rate of %s: the streams ended inside the counting window", shape));
    note($sformatf("line rate of %s: %0.1f lines at tx0 in %0d core cycles, %0.1f%% of one line every four cycles, specification %0.1f%% or more",
                   shape, counted, WINDOW, rate, lowest));
    if (100.0 * (counted + 1.0) * 4.0 / real'(WINDOW) < lowest)
      error($sformatf("line rate of %s is %0.1f%% of one line every four cycles at tx0, below the %0.1f%% of the specification, section 11.2",
                      shape, rate, lowest));
    drop_traffic();
    if (last) begin
      barrier($sformatf("line rate of %s", shape), 20000);
    end else begin
      core_reset(core_reset_ns);
      set_group(0, 8'hFF);
    end
  endtask

  task automatic test_line_rates();
    set_group(0, 8'hFF);
    line_rate_case("eight one-beat writes",       64'h0F0F_0F0F_0F0F_0F0F, 8, 17.4,  3400, 0);
    line_rate_case("four one-beat writes",        64'h0FFF_0FFF_0FFF_0FFF, 4, 42.1,  3300, 0);
    line_rate_case("two writes of three and one", 64'hFFFF_0FFF_FFFF_FFFF, 2, 100.0, 3200, 0);
    line_rate_case("two writes of two beats",     64'hFFFF_FFFF_0FFF_FFFF, 2, 100.0, 3100, 0);
    line_rate_case("full lines",                  64'hFFFF_FFFF_FFFF_FFFF, 1, 100.0, 3000, 1);
  endtask

  // ============================================================
  // byte enable patterns and the run rule
  // ============================================================

  task automatic test_holes();
    logic [63:0]  patterns [$];
    logic [63:0]  be;
    logic [63:0]  half;
    logic [46:0]  addr;
    logic [511:0] data;
    int           slot;

    set_age(0);
    set_group(3, 8'hFF);
    patterns = '{64'h1111_1111_1111_1111, 64'h5555_5555_5555_5555, 64'h0F0F_0F0F_0F0F_0F0F,
                 64'hF0F0_F0F0_F0F0_F0F0, 64'h8181_8181_8181_8181, 64'h0000_0000_0000_03F3,
                 64'h0000_0000_0000_0F2F, 64'h8888_8888_8888_8888, 64'h2222_2222_2222_2222,
                 64'h3333_3333_3333_3333, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0001,
                 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFE, 64'hFFFF_0000_0000_FFFF,
                 64'h0000_0FF0_0000_0000, 64'hF7FF_FFFF_FFFF_FFEF, 64'h6666_6666_6666_6666,
                 64'h1248_1248_1248_1248, 64'hEEEE_7777_EEEE_7777, 64'h0000_00F0_0000_000F,
                 64'h5858_5858_5858_5858};
    for (int i = 0; i < 24; i++)
      patterns.push_back(random_enables(10 + 4 * i));

    // one port per line
    slot = 0;
    foreach (patterns[i]) begin
      addr = line_address(slot % 2, slot / 2, 40);
      push_line(i % 8, 3, addr, patterns[i], random_line_data());
      slot++;
    end
    wait_rx_idle(4000, "holes single");

    // the same patterns merged from two ports
    foreach (patterns[i]) begin
      addr = line_address(slot % 2, slot / 2, 40);
      half = random_enables(50);
      data = random_line_data();
      push_line(i % 8, 3, addr, patterns[i] & half, data);
      push_line((i + 3) % 8, 3, addr, patterns[i] & ~half, data);
      slot++;
    end
    wait_rx_idle(4000, "holes merged");

    // two beats on one byte in one cycle
    for (int i = 0; i < 16; i++) begin
      addr = line_address(slot % 2, slot / 2, 41);
      be   = random_enables(60);
      push_line(2, 3, addr, be, random_line_data());
      push_line(3, 3, addr, be, random_line_data());
      slot++;
      wait_rx_idle(400, "same byte");
    end
    barrier("holes");

    // back-to-back three-write lines to one port
    set_group(9, 8'h40);
    for (int i = 0; i < 12; i++) begin
      addr = line_address(i % 2, 20 + i / 2, 42);
      push_line(4, 9, addr, 64'hFFFF_0FFF_FF0F_FFFF, random_line_data());
    end
    barrier("three-write lines");
    note($sformatf("%0d line segments matched the run rule, %0d of them in the quadword fallback", model.delivered_lines, model.fallback_lines));
    if (model.fallback_lines == 0)
      error("no line needed the quadword fallback");
  endtask

  // ============================================================
  // bank ordering: A,B,A and A,B,B, stride, conflicts, age, groups
  // ============================================================

  // One line in every row of both banks, each written once as one beat and then left alone. The last two lines
  // reopen row 0 after its first lines have gone, so that row 63 is written back too, and leave from the open lines.
  task automatic age_every_row(int source, int group, logic [7:0] destinations, int period, int spacing, longint tag);
    localparam int LINES = 130;
    logic [46:0]  addr     [LINES];
    logic [63:0]  be       [LINES];
    realtime      accepted [LINES];
    realtime      arrived  [LINES];
    realtime      bound;
    realtime      floor_ns;
    realtime      fastest;
    realtime      slowest;
    longint       goal;
    bit           written;
    bit           all_there;
    int           remaining;
    int           row;

    for (int k = 0; k < LINES; k++) begin
      row         = (k < 128) ? k / 2 : 0;
      addr[k]     = line_address(k % 2, row, (k < 128) ? tag : tag + 1);
      be[k]       = 64'hFFFF << (16 * (row % 4));
      accepted[k] = -1.0;
      arrived[k]  = -1.0;
    end
    bound    = (4.0 * period + AGE_DRAIN_CYCLES) * core_period;
    floor_ns = 3.0 * period * core_period;
    written  = 0;

    fork
      // writes, bank 0 and bank 1 in turn, row by row
      begin
        for (int k = 0; k < LINES; k++) begin
          row  = (k < 128) ? k / 2 : 0;
          goal = rx_accepted[source] + 1;
          push_beat(source, group, {addr[k][46:6], 2'(row % 4), 4'h0}, 16'hFFFF, random_beat_data());
          wait_accepted(source, goal, 400, "age in every row");
          accepted[k] = rx_last_accept[source] - link_period / 2.0;
          link_cycles(spacing);
        end
        written = 1;
      end

      // arrival of each whole line at every destination
      begin
        remaining = LINES;
        while (remaining > 0 && !(written && $realtime - accepted[LINES-1] > 2.0 * bound)) begin
          link_cycles(1);
          for (int k = 0; k < LINES; k++) begin
            if (accepted[k] < 0.0 || arrived[k] >= 0.0)
              continue;
            all_there = 1;
            for (int d = 0; d < 8; d++)
              if (destinations[d] && (model.received(d, 6'(group), addr[k][46:6]) & be[k]) != be[k])
                all_there = 0;
            if (all_there) begin
              arrived[k] = $realtime;
              remaining--;
            end
          end
        end
      end
    join

    // each line between three periods and four periods plus the drain path after its write
    fastest = bound;
    slowest = 0.0;
    for (int k = 0; k < LINES; k++) begin
      string name;
      name = $sformatf("group %0d line 0x%0h (bank %0d row %0d)", group, addr[k], addr[k][6], addr[k][12:7]);
      if (arrived[k] < 0.0) begin
        error($sformatf("age in every row: %s, written at %0.1f ns, had not left on every port of 0x%02h %0.1f ns later at period %0d",
                        name, accepted[k], destinations, $realtime - accepted[k], period));
        continue;
      end
      if (arrived[k] - accepted[k] > bound)
        error($sformatf("age in every row: %s left by age %0.1f ns after its write, later than four periods and the drain path (%0.1f ns)",
                        name, arrived[k] - accepted[k], bound));
      if (arrived[k] - accepted[k] < floor_ns)
        error($sformatf("age in every row: %s left %0.1f ns after its write, before three periods (%0.1f ns)",
                        name, arrived[k] - accepted[k], floor_ns));
      if (arrived[k] - accepted[k] < fastest)
        fastest = arrived[k] - accepted[k];
      if (arrived[k] - accepted[k] > slowest)
        slowest = arrived[k] - accepted[k];
    end
    note($sformatf("age in every row: %0d lines left %0.1f to %0.1f ns after their writes at period %0d, allowed %0.1f to %0.1f ns",
                   LINES - remaining, fastest, slowest, period, floor_ns, bound));
  endtask

  task automatic test_sequences();
    logic [46:0]  line_a;
    logic [46:0]  line_b;
    logic [46:0]  addr;
    logic [511:0] data_a;
    logic [511:0] data_b;
    logic [511:0] data;
    real          rate;
    realtime      start;
    realtime      written;
    bit           seen;

    set_age(0);
    set_group(10, 8'h03);

    // one port, then two ports, on one bank
    for (int trial = 0; trial < 24; trial++) begin
      line_a = line_address(trial % 2, 2 * trial, 50);
      line_b = (trial % 3 == 0) ? line_address(trial % 2, 2 * trial, 51) : line_address(trial % 2, 2 * trial + 1, 50);
      data_a = random_line_data();
      data_b = random_line_data();
      if (trial < 8) begin
        push_beat(0, 10, {line_a[46:6], 2'd0, 4'h0}, 16'hFFFF, data_a[127:0]);
        push_beat(0, 10, {line_b[46:6], 2'd0, 4'h0}, 16'hFFFF, data_b[127:0]);
        push_beat(0, 10, {line_a[46:6], 2'd1, 4'h0}, 16'hFFFF, data_a[255:128]);
        push_beat(0, 10, {line_a[46:6], 2'd2, 4'h0}, 16'h0FF0, data_a[383:256]);
        push_beat(0, 10, {line_b[46:6], 2'd1, 4'h0}, 16'hFFFF, data_b[255:128]);
        push_beat(0, 10, {line_b[46:6], 2'd2, 4'h0}, 16'hF00F, data_b[383:256]);
      end else begin
        push_beat(1, 10, {line_a[46:6], 2'd0, 4'h0}, 16'hFFFF, data_a[127:0]);
        push_beat(1, 10, {line_b[46:6], 2'd0, 4'h0}, 16'hFFFF, data_b[127:0]);
        push_beat(1, 10, {line_a[46:6], 2'd1, 4'h0}, 16'hFFFF, data_a[255:128]);
        push_beat(2, 10, {line_a[46:6], 2'd3, 4'h0}, 16'hFFFF, data_a[511:384]);
        push_beat(2, 10, {line_b[46:6], 2'd1, 4'h0}, 16'hFFFF, data_b[255:128]);
        push_beat(2, 10, {line_b[46:6], 2'd2, 4'h0}, 16'hFFFF, data_b[383:256]);
        push_beat(2, 10, {line_a[46:6], 2'd2, 4'h0}, 16'h00FF, data_a[383:256]);
      end
      wait_rx_idle(400, "sequence");
    end
    barrier("A,B,A and A,B,B");

    // one port streaming full lines with a 128-byte stride
    for (int k = 0; k < 600; k++)
      push_line(2, 10, 47'h0040_0000 + 47'(128 * k), {64{1'b1}}, random_line_data());
    reset_counters();
    wait_rx_idle(8000, "stride");
    rate = 100.0 * real'(rx_accepted[2]) / real'(rx_valid_cycles[2]);
    note($sformatf("128-byte stride: %0d beats in %0d link cycles, first refused at %0.3f ns", rx_accepted[2], rx_valid_cycles[2],
                   rx_first_stall[2]));
    $display("FIGURE stride_beat_rate_pct %0d", int'($floor(rate + 1.0e-9)));
    if (rate < 100.0)
      error($sformatf("a port streaming with a 128-byte stride sustained %0.2f%%", rate));
    barrier("stride");

    // conflict with the open line, then with a resident line, delivered without a fence
    line_a = line_address(0, 20, 7);
    data   = random_line_data();
    push_line(3, 10, line_a, {64{1'b1}}, data);
    push_line(3, 10, line_address(0, 20, 8), {64{1'b1}}, random_line_data());
    wait_rx_idle(400, "conflict");
    link_cycles(200);
    expect_line(0, 10, line_a, {64{1'b1}}, data, "conflict with the open line");
    line_a = line_address(1, 21, 7);
    data   = random_line_data();
    push_line(3, 10, line_a, {64{1'b1}}, data);
    push_line(3, 10, line_address(1, 22, 7), {64{1'b1}}, random_line_data());
    push_line(3, 10, line_address(1, 21, 9), {64{1'b1}}, random_line_data());
    wait_rx_idle(400, "conflict");
    link_cycles(200);
    expect_line(1, 10, line_a, {64{1'b1}}, data, "conflict with a resident line");
    barrier("conflicts");

    // age eviction: none with period 0, then within about four ticks
    line_a = line_address(0, 30, 12);
    data   = random_line_data();
    push_line(4, 10, line_a, {64{1'b1}}, data);
    wait_rx_idle(400, "age");
    link_cycles(600);
    expect_none(0, 10, line_a, "age period 0");
    set_age(16);
    link_cycles(200);
    expect_line(0, 10, line_a, {64{1'b1}}, data, "age eviction of a line in the open line");
    line_b = line_address(1, 31, 12);
    data   = random_line_data();
    written = $realtime;
    push_line(4, 10, line_b, 64'h0000_FFFF_0000_FFFF, data);
    push_line(4, 10, line_address(1, 32, 12), {64{1'b1}}, random_line_data());
    wait_rx_idle(400, "age");
    start = $realtime;
    seen  = 0;
    while (!seen && $realtime - start < 400.0) begin
      link_cycles(1);
      seen = (model.received(0, 10, line_b[46:6]) != 64'h0);
    end
    if (!seen)
      error("a resident line was not evicted by age within 400 cycles at period 16");
    else if ($realtime - start < 2.0 * 16.0 * core_period)
      error($sformatf("a line left by age %0.1f ns after its write, before three ticks could pass", $realtime - start));
    else if ($realtime - written > (4.0 * 16.0 + AGE_DRAIN_CYCLES) * core_period)
      error($sformatf("a resident line left by age %0.1f ns after its first write, later than four periods and the drain path",
                      $realtime - written));
    barrier("age");

    // every row of both banks, resident lines and the two open lines
    set_group(33, 8'h44);
    set_age(32);
    age_every_row(5, 33, 8'h44, 32, 6, 400);
    barrier("age in every row");
    set_age(0);

    // same offset in two groups must not merge
    set_group(11, 8'h10);
    set_group(12, 8'h10);
    for (int i = 0; i < 8; i++) begin
      addr = line_address(i % 2, 40 + i, 60);
      push_line(5, 11, addr, random_enables(50), random_line_data());
      push_line(6, 12, addr, random_enables(50), random_line_data());
      push_line(5, 12, addr, random_enables(30), random_line_data());
    end
    barrier("two groups");

    test_bank_cases();
  endtask

  // ============================================================
  // bank pipeline cases from the protocol models
  // ============================================================

  task automatic wait_accepted(int p, longint goal, int timeout_cycles, string label);
    int cycles;
    cycles = 0;
    while (rx_accepted[p] < goal && cycles < timeout_cycles) begin
      @(negedge core_clk);
      cycles++;
    end
    if (rx_accepted[p] < goal)
      error($sformatf("%s: port %0d accepted %0d of %0d beats within %0d cycles", label, p, rx_accepted[p], goal, timeout_cycles));
  endtask

  function automatic logic [127:0] random_beat_data();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Age ticks and fences land in each cycle of a switch and of the fill that combines a resident copy.
  task automatic eviction_sweep(string label, int trials, int tag_base, int group);
    logic [46:0]  line_x;
    logic [46:0]  line_y;
    logic [46:0]  line_z;
    logic [63:0]  be;
    logic [511:0] data;
    longint       goal;
    int           target;

    for (int trial = 0; trial < trials; trial++) begin
      line_x = line_address(0, 32 + trial % 32, tag_base + trial);
      line_y = line_address(0, 32 + (trial + 7) % 32, tag_base + 1000 + trial);
      line_z = line_address(0, 32 + trial % 32, tag_base + 2000 + trial);

      // first version of X from port 0, switched out to its row by Y
      data = random_line_data();
      be   = random_enables(50) | 64'h0001_0000_0000_0001;
      goal = rx_accepted[0] + 3;
      push_beat(0, group, {line_x[46:6], 2'd0, 4'h0}, be[15:0], data[127:0]);
      push_beat(0, group, {line_x[46:6], 2'd1, 4'h0}, be[31:16], data[255:128]);
      push_beat(0, group, {line_y[46:6], 2'd0, 4'h0}, 16'hFFFF, data[383:256]);
      wait_accepted(0, goal, 400, label);
      link_cycles(trial % 13);

      // X again from port 1 with other bytes, combined under the resident copy
      data = random_line_data();
      be   = random_enables(50) | 64'h0000_0001_0000_0001;
      goal = rx_accepted[1] + 2;
      push_beat(1, group, {line_x[46:6], 2'd0, 4'h0}, be[15:0], data[127:0]);
      push_beat(1, group, {line_x[46:6], 2'd2, 4'h0}, be[47:32], data[383:256]);
      wait_accepted(1, goal, 400, label);

      // fence of the resident copy's source, swept across the switch and the combine
      target = fence_acks[0] + 1;
      link_cycles((5 * trial) % 12);
      fence_issue(0);

      // X back to its row, then a conflicting line on that row
      if (trial % 3 != 0) begin
        link_cycles(trial % 5);
        push_beat(2, group, {line_y[46:6], 2'd1, 4'h0}, 16'h00FF, data[255:128]);
        push_beat(2, group, {line_z[46:6], 2'd3, 4'h0}, 16'hFF00, data[511:384]);
      end
      wait_fence(0, target, FENCE_BOUND_CYCLES, label);
    end
    wait_rx_idle(4000, label);
  endtask

  // Ports 0 and 1 give one beat each of a new line in each cycle, so every pair asks for a line switch.
  task automatic pair_switches(string label, int group, int tag_base);
    logic [46:0]  addr;
    logic [63:0]  be;
    logic [511:0] data;

    for (int round = 0; round < 2; round++) begin
      for (int variant = 0; variant < 3; variant++) begin
        for (int k = 0; k < 32; k++) begin
          case (variant)
            0:       addr = line_address(1, k, tag_base);
            1:       addr = line_address(1, 50, tag_base + 1 + k % 2);
            default: addr = line_address(1, k % 4, tag_base + 3 + k % 3);
          endcase
          be   = random_enables(70) | 64'h0000_0000_0001_0001;
          data = random_line_data();
          push_beat(0, group, {addr[46:6], 2'(k % 4), 4'h0}, be[15:0], data[127:0]);
          push_beat(1, group, {addr[46:6], 2'((k + 1) % 4), 4'h0}, be[31:16], data[255:128]);
        end
        wait_rx_idle(4000, label);
      end
    end
  endtask

  task automatic test_bank_cases();
    logic [31:0] status;

    set_age(0);
    set_group(10, 8'h03);

    // switches in consecutive cycles at two beats per cycle
    pair_switches("switch in each cycle", 10, 3000);
    barrier("switch in each cycle");

    // evictions around switches and fills with a short age period
    set_age(5);
    eviction_sweep("eviction around a switch", 36, 3100, 10);
    barrier("eviction around a switch");

    // the same with all bank 0 drain buffers but the last held by a starved destination
    // Eight bank 1 lines spend the starved port's credit of six full lines without filling the bank 1 buffers.
    set_group(19, 8'h40);
    tx_mode[6] = MODE_LOW;
    for (int k = 0; k < 8; k++)
      push_line(3, 19, line_address(1, k, 3200), {64{1'b1}}, random_line_data());
    wait_rx_idle(2000, "buffers held");
    link_cycles(200);
    for (int k = 0; k < 3; k++)
      push_line(3, 19, line_address(0, 3 + k, 3201), {64{1'b1}}, random_line_data());
    wait_rx_idle(400, "buffers held");
    link_cycles(60);
    reg_read(REG_STATUS, status);
    note($sformatf("STATUS 0x%08h with the starved port holding drain buffers", status));
    if ($countones(status[19:16]) < 3)
      error($sformatf("STATUS 0x%08h shows fewer than three bank 0 drain buffers held by the starved port, so the last-buffer case cannot run",
                      status));
    if (status[23:20] == 4'h0)
      error($sformatf("STATUS 0x%08h shows no bank 1 drain buffer occupied while two bank 1 lines wait beyond the starved port's credit",
                      status));
    eviction_sweep("eviction with the last drain buffer free", 36, 3300, 10);
    tx_mode[6] = MODE_READY;
    barrier("eviction with the last drain buffer free");
    set_age(0);
  endtask

  // ============================================================
  // fences
  // ============================================================

  task automatic measure_empty_fence(int source, string label);
    int target;
    target = fence_acks[source] + 1;
    fence_issue(source);
    wait_fence(source, target, 100, label);
    if (fence_acks[source] >= target) begin
      note($sformatf("%s: source %0d answered %0d cycles after capture", label, source, fence_latency[source]));
      if (fence_latency[source] > FENCE_EMPTY_CYCLES)
        error($sformatf("%s: fence of source %0d, which holds nothing, answered after %0d cycles, not within %0d",
                        label, source, fence_latency[source], FENCE_EMPTY_CYCLES));
    end
  endtask

  // Answer time of one fence from its capture, in core cycles, or -1 when it is not answered.
  task automatic fence_timed(int source, string label, output int cycles);
    int target;
    target = fence_acks[source] + 1;
    fence_issue(source);
    wait_fence(source, target, FENCE_BOUND_CYCLES, label);
    cycles = (fence_acks[source] >= target) ? fence_latency[source] : -1;
  endtask

  // Traffic of other sources may delay a fence only by the eviction bounds of the specification.
  task automatic fence_beside_traffic(int source, string label, int alone, int busy_0, int busy_1);
    int cycles;
    fence_timed(source, label, cycles);
    note($sformatf("%s: answered %0d cycles after its capture, %0d without the traffic", label, cycles, alone));
    if (cycles < 0)
      return;
    if (rx_queue[busy_0].size() == 0 || rx_queue[busy_1].size() == 0)
      error($sformatf("%s: the traffic of ports %0d and %0d ended before the answer, so the case did not load the bank",
                      label, busy_0, busy_1));
    if (cycles > alone + FENCE_TRAFFIC_CYCLES)
      error($sformatf("%s: answered after %0d cycles, more than %0d beyond the %0d cycles of the same fence without the traffic",
                      label, cycles, FENCE_TRAFFIC_CYCLES, alone));
  endtask

  task automatic test_fence();
    logic [46:0]  addr;
    logic [511:0] data;
    logic [31:0]  status;
    int           target;
    int           alone;
    longint       goal;
    int           next_tag;

    set_age(0);
    set_group(13, 8'h06);
    set_group(14, 8'h20);
    barrier("fence start");

    // sources that hold nothing, idle and beside a streaming source
    for (int s = 0; s < 8; s++)
      measure_empty_fence(s, "empty fence");
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 40; k++)
        push_line((s + 1) % 8, 13, line_address(k % 2, k / 2, 70 + s), {64{1'b1}}, random_line_data());
      link_cycles(30);
      measure_empty_fence(s, "empty fence beside traffic");
      barrier("empty fence beside traffic");
    end

    // fence swept across the last pre-fence beat
    next_tag = 100;
    for (int offset = -8; offset <= 10; offset++) begin
      for (int k = 0; k < 8; k++)
        push_line(3, 13, line_address(k % 2, k, next_tag), 64'h0000_0000_FFFF_FFFF << (32 * (k % 2)), random_line_data());
      next_tag++;
      goal   = rx_accepted[3] + 16;
      target = fence_acks[3] + 1;
      if (offset < 0) begin
        while (rx_accepted[3] < goal + offset)
          @(negedge core_clk);
      end else begin
        while (rx_accepted[3] < goal)
          @(negedge core_clk);
        link_cycles(offset);
      end
      fence_issue(3);
      wait_fence(3, target, 2000, "fence sweep");
      barrier("fence sweep");
    end

    // a fence in each of eight consecutive cycles while the source streams
    for (int trial = 0; trial < 8; trial++) begin
      for (int k = 0; k < 120; k++)
        push_line(4, 13, line_address(k % 2, (k / 2) % 64, 200 + 4 * trial + k / 128), {64{1'b1}}, random_line_data());
      link_cycles(60 + trial);
      target = fence_acks[4] + 1;
      fence_issue(4);
      wait_fence(4, target, 4000, "fence in stream");
      barrier("fence in stream");
    end

    // a fence while the destination holds tx_ready low
    tx_mode[5] = MODE_LOW;
    data = random_line_data();
    addr = line_address(0, 50, 300);
    push_line(2, 14, addr, {64{1'b1}}, data);
    push_line(2, 14, line_address(1, 50, 300), 64'h00FF_00FF_00FF_00FF, random_line_data());
    wait_rx_idle(400, "fence held");
    link_cycles(20);
    target = fence_acks[2] + 1;
    fence_issue(2);
    link_cycles(300);
    if (fence_acks[2] >= target)
      error("fence answered while its line waits behind tx_ready low");
    reg_read(REG_STATUS, status);
    if (!status[8 + 2])
      error($sformatf("STATUS 0x%08h does not show the outstanding fence of source 2", status));
    if (status[23:16] == 8'h00)
      note($sformatf("STATUS 0x%08h shows no drain buffer occupied while the line waits in the egress queues", status));
    tx_mode[5] = MODE_READY;
    wait_fence(2, target, 400, "fence released");
    expect_line(5, 14, addr, {64{1'b1}}, data, "fence held");
    reg_read(REG_STATUS, status);
    if (status[15:8] != 8'h00)
      error($sformatf("STATUS 0x%08h shows a fence outstanding after every answer", status));

    // an open line hit in every cycle by two sources while a fence of its first writer waits
    set_group(42, 8'h02);
    addr = line_address(0, 33, 1500);
    push_beat(0, 42, addr, 16'hFFFF, random_beat_data());
    for (int b = 1; b < 4; b++)
      push_beat(1, 42, {addr[46:6], 2'(b), 4'h0}, 16'hFFFF, random_beat_data());
    wait_rx_idle(400, "open line alone");
    link_cycles(20);
    fence_timed(0, "fence of an open line alone", alone);
    addr = line_address(0, 33, 1501);
    push_beat(0, 42, addr, 16'hFFFF, random_beat_data());
    wait_rx_idle(400, "open line hit in every cycle");
    for (int k = 0; k < 500; k++) begin
      push_beat(1, 42, {addr[46:6], 2'(k % 4), 4'h0}, 16'hFFFF, random_beat_data());
      push_beat(2, 42, {addr[46:6], 2'((k + 1) % 4), 4'h0}, 16'hFFFF, random_beat_data());
    end
    link_cycles(100);
    fence_beside_traffic(0, "fence of an open line hit in every cycle by two other sources", alone, 1, 2);
    wait_rx_idle(6000, "open line hit in every cycle");
    barrier("open line hit in every cycle");

    // two ports switching lines at two beats per cycle while a fence waits for a resident line
    set_group(43, 8'h80);
    set_group(44, 8'h01);
    push_line(6, 43, line_address(0, 63, 1598), 64'h0000_0000_FFFF_FFFF, random_line_data());
    push_beat(4, 44, line_address(0, 0, 1599), 16'hFFFF, random_beat_data());
    wait_rx_idle(400, "resident line alone");
    link_cycles(20);
    fence_timed(6, "fence of a resident line alone", alone);
    push_line(6, 43, line_address(0, 63, 1600), 64'h0000_0000_FFFF_FFFF, random_line_data());
    wait_rx_idle(400, "resident line under a switch stream");
    for (int k = 0; k < 300; k++) begin
      addr = line_address(0, k % 63, 1601);
      push_beat(4, 44, {addr[46:6], 2'd0, 4'h0}, 16'hFFFF, random_beat_data());
      push_beat(5, 44, {addr[46:6], 2'd2, 4'h0}, 16'hFFFF, random_beat_data());
      push_beat(4, 44, {addr[46:6], 2'd1, 4'h0}, 16'hFFFF, random_beat_data());
      push_beat(5, 44, {addr[46:6], 2'd3, 4'h0}, 16'hFFFF, random_beat_data());
    end
    link_cycles(100);
    fence_beside_traffic(6, "fence of a resident line under two ports switching at two beats a cycle", alone, 4, 5);
    wait_rx_idle(8000, "resident line under a switch stream");
    barrier("resident line under a switch stream");

    // two fences of one source back to back while it streams
    for (int trial = 0; trial < 4; trial++) begin
      int gaps [4];
      gaps = '{0, 3, 10, 30};
      for (int k = 0; k < 60; k++)
        push_line(7, 13, line_address(k % 2, (k / 2) % 32, 1700 + trial), {64{1'b1}}, random_line_data());
      link_cycles(30);
      target = fence_acks[7] + 2;
      fence_issue(7);
      link_cycles(gaps[trial]);
      fence_issue(7);
      wait_fence(7, target, 4000, $sformatf("two fences %0d cycles apart while the source streams", gaps[trial]));
      if (rx_queue[7].size() == 0)
        note($sformatf("the stream of port 7 had ended when the second fence %0d cycles after the first was answered", gaps[trial]));
      wait_rx_idle(4000, "two fences in a stream");
    end
    barrier("two fences in a stream");

    // two fences of one source back to back, and all sources at once under traffic
    target = fence_acks[6] + 2;
    push_line(6, 13, line_address(0, 60, 310), {64{1'b1}}, random_line_data());
    wait_rx_idle(400, "double fence");
    fence_issue(6);
    fence_issue(6);
    wait_fence(6, target, 1000, "double fence");
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 20; k++)
        push_line(s, 13, line_address(k % 2, 2 * k + s % 2, 400 + s), random_enables(70), random_line_data());
    link_cycles(40);
    fence_all(4000, "fence under traffic");
    barrier("fence end");
  endtask

  // ============================================================
  // fence order: a fence that waits, a fence in a link reset
  // ============================================================

  // ports of the ordering cases
  localparam int HELD_PORT      = 1;
  localparam int WATCHED_PORT   = 2;
  localparam int RELEASED_PORT  = 3;
  localparam int FENCED_SOURCE  = 4;
  localparam int FILLER_0       = 5;
  localparam int FILLER_1       = 6;

  // Issue a fence and return its accept edge once the requester has seen it accepted.
  task automatic fence_accepted(int source, output realtime accept_edge);
    int goal;
    goal = fence_captures[source] + 1;
    fence_issue(source);
    while (fence_captures[source] < goal)
      @(negedge core_clk);
    accept_edge = model.fence_log[source][$].t_request;
  endtask

  function automatic realtime answer_edge(int source, int index);
    return model.fence_log[source][index].t_ack - core_period / 2.0;
  endfunction

  // Full lines of one group at one index until STATUS shows that many drain buffers of the bank occupied. The
  // first five fit the held port's egress queues and go back to back, the rest one at a time.
  task automatic hold_drain_buffers(int source, int group, int bank, int buffers, string label);
    logic [31:0] status;
    longint      goal;
    int          lines;
    goal = rx_accepted[source] + 20;
    for (lines = 0; lines < 5; lines++)
      push_line(source, group, line_address(bank, 17, order_tag++), {64{1'b1}}, random_line_data());
    wait_accepted(source, goal, 400, label);
    status = '0;
    while ($countones(status[16 + 4 * bank +: 4]) < buffers && lines < 16) begin
      goal = rx_accepted[source] + 4;
      push_line(source, group, line_address(bank, 17, order_tag++), {64{1'b1}}, random_line_data());
      wait_accepted(source, goal, 400, label);
      link_cycles(20);
      reg_read(REG_STATUS, status);
      lines++;
    end
    if ($countones(status[16 + 4 * bank +: 4]) != buffers)
      error($sformatf("%s: STATUS 0x%08h after %0d lines, not %0d bank %0d drain buffers occupied, so the case cannot run",
                      label, status, lines, buffers, bank));
  endtask

  // continuous STATUS reads
  task automatic status_watch_start();
    status_times.delete();
    status_values.delete();
    status_watch = 1;
    fork
      begin
        logic [31:0] data;
        while (status_watch)
          reg_read(REG_STATUS, data);
      end
    join_none
  endtask

  task automatic status_watch_stop();
    status_watch = 0;
    while (axi_served < axi_issued || axi_requests.size() > 0)
      @(negedge core_clk);
  endtask

  // A read sampled from three core cycles after the first accept edge to the cycle before the last answer edge
  // must show the source. The cycles left out at each end allow for a registered status field.
  task automatic check_status_span(int source, realtime accepted, realtime handover, realtime answered, string label);
    int sampled;
    int missing;
    sampled = 0;
    missing = 0;
    foreach (status_times[i]) begin
      if (status_times[i] < accepted + 3.0 * core_period - 0.01 || status_times[i] > answered - core_period + 0.01)
        continue;
      sampled++;
      if (status_values[i][8 + source])
        continue;
      missing++;
      if (missing == 1)
        error($sformatf("%s: STATUS 0x%08h sampled at %0.1f ns, %0.0f core cycles after the first answer and %0.0f before the second, shows no fence outstanding for source %0d",
                        label, status_values[i], status_times[i], (status_times[i] - handover) / core_period,
                        (answered - status_times[i]) / core_period, source));
    end
    if (sampled == 0)
      error($sformatf("%s: no STATUS read was sampled while the fences of source %0d were outstanding", label, source));
  endtask

  // A fence waiting behind an earlier fence of its source: Z before its accept edge is included, Y after it is held.
  task automatic waiting_fence_case(int trial, int z_delay, int fence_gap, int y_delay);
    string        label;
    logic [46:0]  line_x;
    logic [46:0]  line_y;
    logic [46:0]  line_z;
    logic [127:0] data_y;
    logic [127:0] data_z;
    realtime      accept_1;
    realtime      accept_2;
    realtime      z_accept;
    realtime      y_accept;
    longint       goal;
    int           first;
    int           index;

    label = $sformatf("fence waiting behind a fence, trial %0d (Z %0d, fence 2 %0d, Y %0d cycles)", trial, z_delay, fence_gap, y_delay);
    tx_mode[HELD_PORT]     = MODE_LOW;
    tx_mode[RELEASED_PORT] = MODE_LOW;
    hold_drain_buffers(FILLER_0, 20, 0, 4, label);
    hold_drain_buffers(FILLER_1, 23, 1, 2, label);

    // X waits for the released port, so fence 1 waits for X
    line_x = line_address(1, 3, order_tag++);
    line_y = line_address(1, 5, order_tag++);
    line_z = line_address(0, 6, order_tag++);
    data_y = random_beat_data();
    data_z = random_beat_data();
    goal   = rx_accepted[FENCED_SOURCE] + 1;
    push_beat(FENCED_SOURCE, 23, line_x, 16'hFFFF, random_beat_data());
    wait_accepted(FENCED_SOURCE, goal, 400, label);
    link_cycles(20);

    status_watch_start();
    link_cycles(10);
    first = fence_acks[FENCED_SOURCE];
    fence_accepted(FENCED_SOURCE, accept_1);
    index = model.fence_log[FENCED_SOURCE].size() - 1;

    // Z just after fence 1, fence 2, then Y
    link_cycles(z_delay);
    goal = rx_accepted[FENCED_SOURCE] + 1;
    push_beat(FENCED_SOURCE, 22, line_z, 16'hFFFF, data_z);
    wait_accepted(FENCED_SOURCE, goal, 400, label);
    z_accept = rx_last_accept[FENCED_SOURCE] - link_period / 2.0;
    while ($realtime < accept_1 + (fence_gap - 1) * core_period)
      @(negedge core_clk);
    fence_accepted(FENCED_SOURCE, accept_2);
    link_cycles(y_delay);
    goal = rx_accepted[FENCED_SOURCE] + 1;
    push_beat(FENCED_SOURCE, 21, line_y, 16'hFFFF, data_y);
    wait_accepted(FENCED_SOURCE, goal, 400, label);
    y_accept = rx_last_accept[FENCED_SOURCE] - link_period / 2.0;
    if (z_accept <= accept_1 || z_accept > accept_2 - (FENCE_COVER_CYCLES + 1) * link_period || y_accept <= accept_2)
      error($sformatf("%s: Z accepted at %0.3f ns and Y at %0.3f ns do not lie after fence 1 (%0.3f ns), before fence 2 (%0.3f ns) and after it",
                      label, z_accept, y_accept, accept_1, accept_2));

    // fence 1 answered once X leaves, fence 2 waits for Z behind the held port
    link_cycles(200);
    tx_mode[RELEASED_PORT] = MODE_READY;
    wait_fence(FENCED_SOURCE, first + 1, FENCE_BOUND_CYCLES, label);
    link_cycles(200);
    if (model.received(WATCHED_PORT, 21, line_y[46:6]) != 64'h0)
      error($sformatf("%s: Y, accepted after the accept edge of fence 2, reached tx%0d while fence 2 was outstanding",
                      label, WATCHED_PORT));
    tx_mode[HELD_PORT] = MODE_READY;
    wait_fence(FENCED_SOURCE, first + 2, FENCE_BOUND_CYCLES, label);
    if (model.received(WATCHED_PORT, 21, line_y[46:6]) != 64'h0)
      error($sformatf("%s: Y reached tx%0d before the answer of fence 2", label, WATCHED_PORT));
    link_cycles(8);
    expect_line(WATCHED_PORT, 22, line_z, 64'h0000_0000_0000_FFFF, {384'h0, data_z}, $sformatf("%s: Z, included in fence 2", label));
    link_cycles(10);
    status_watch_stop();
    if (fence_acks[FENCED_SOURCE] >= first + 2)
      check_status_span(FENCED_SOURCE, accept_1, answer_edge(FENCED_SOURCE, index), answer_edge(FENCED_SOURCE, index + 1), label);
    barrier(label);
    expect_line(WATCHED_PORT, 21, line_y, 64'h0000_0000_0000_FFFF, {384'h0, data_y}, $sformatf("%s: Y after fence 2", label));
  endtask

  // A fence of a source in link reset, or just after it: W, the first beat after the reset and at least N link cycles
  // before the accept edge, is included, and Y after the accept edge is held.
  task automatic reset_fence_case(int trial, bit after_reset, int lead, int lag);
    string        label;
    logic [46:0]  line_w;
    logic [46:0]  line_y;
    logic [127:0] data_w;
    logic [511:0] data_y;
    realtime      assert_time;
    realtime      accept_edge;
    realtime      w_accept;
    longint       goal;
    int           first;

    label = after_reset ? $sformatf("fence at least %0d link cycles after the first beat that follows a link reset of its source, trial %0d",
                                    lead, trial)
                        : $sformatf("fence %0d cycles into a link reset of its source, released %0d cycles after it, trial %0d",
                                    lead, lag, trial);
    tx_mode[HELD_PORT] = MODE_LOW;
    hold_drain_buffers(FILLER_0, 20, 0, 4, label);

    // the source's own line waits in bank 0 behind the held port
    goal = rx_accepted[FENCED_SOURCE] + 4;
    push_line(FENCED_SOURCE, 20, line_address(0, 9, order_tag++), {64{1'b1}}, random_line_data());
    wait_accepted(FENCED_SOURCE, goal, 400, label);
    link_cycles(20);

    line_w = line_address(1, 11, order_tag++);
    line_y = line_address(1, 12, order_tag++);
    data_w = random_beat_data();
    data_y = random_line_data();
    first  = fence_acks[FENCED_SOURCE];
    @(negedge lnk_clk[FENCED_SOURCE]);
    link_reset_assert(FENCED_SOURCE);
    assert_time = $realtime;
    if (!after_reset) begin
      link_cycles(lead);
      fence_accepted(FENCED_SOURCE, accept_edge);
      while ($realtime < accept_edge + lag * core_period || $realtime < assert_time + LINK_RESET_CYCLES * link_period)
        @(negedge lnk_clk[FENCED_SOURCE]);
      link_reset_release(FENCED_SOURCE);
      goal = rx_accepted[FENCED_SOURCE] + 4;
      push_line(FENCED_SOURCE, 21, line_y, {64{1'b1}}, data_y);
      wait_accepted(FENCED_SOURCE, goal, 400, label);
    end else begin
      repeat (LINK_RESET_CYCLES) @(negedge lnk_clk[FENCED_SOURCE]);
      link_reset_release(FENCED_SOURCE);
      goal = rx_accepted[FENCED_SOURCE] + 1;
      push_beat(FENCED_SOURCE, 21, line_w, 16'hFFFF, data_w);
      wait_accepted(FENCED_SOURCE, goal, 400, label);
      w_accept = rx_last_accept[FENCED_SOURCE] - link_period / 2.0;
      while ($realtime < w_accept + (lead - 1) * link_period)
        @(negedge core_clk);
      fence_accepted(FENCED_SOURCE, accept_edge);
      note($sformatf("%s: W accepted %0.2f link cycles before the accept edge", label, (accept_edge - w_accept) / link_period));
      if (accept_edge - w_accept < FENCE_COVER_CYCLES * link_period)
        error($sformatf("%s: W accepted at %0.3f ns, less than %0d link cycles before the accept edge at %0.3f ns",
                        label, w_accept, FENCE_COVER_CYCLES, accept_edge));
      goal = rx_accepted[FENCED_SOURCE] + 4;
      push_line(FENCED_SOURCE, 21, line_y, {64{1'b1}}, data_y);
      wait_accepted(FENCED_SOURCE, goal, 400, label);
    end

    // the fence waits for the source's line behind the held port
    link_cycles(200);
    if (model.received(WATCHED_PORT, 21, line_y[46:6]) != 64'h0)
      error($sformatf("%s: Y, accepted after the accept edge, reached tx%0d while the fence was outstanding", label, WATCHED_PORT));
    tx_mode[HELD_PORT] = MODE_READY;
    wait_fence(FENCED_SOURCE, first + 1, FENCE_BOUND_CYCLES, label);
    if (model.received(WATCHED_PORT, 21, line_y[46:6]) != 64'h0)
      error($sformatf("%s: Y reached tx%0d before the fence's answer", label, WATCHED_PORT));
    if (after_reset) begin
      link_cycles(8);
      expect_line(WATCHED_PORT, 21, line_w, 64'h0000_0000_0000_FFFF, {384'h0, data_w}, $sformatf("%s: W, included in the fence", label));
    end
    barrier(label);
    expect_line(WATCHED_PORT, 21, line_y, {64{1'b1}}, data_y, $sformatf("%s: Y after the fence", label));
  endtask

  task automatic test_fence_order();
    int z_delays [6];
    int gaps     [6];
    int y_delays [6];
    int entries  [6];
    int releases [6];

    set_age(0);
    set_group(20, 8'(1 << HELD_PORT));
    set_group(21, 8'(1 << WATCHED_PORT));
    set_group(22, 8'(1 << WATCHED_PORT));
    set_group(23, 8'(1 << RELEASED_PORT));

    z_delays = '{0, 1, 3, 0, 2, 5};
    gaps     = '{10, 8, 12, 24, 15, 40};
    y_delays = '{2, 0, 5, 1, 3, 2};
    for (int trial = 0; trial < 6; trial++)
      waiting_fence_case(trial, z_delays[trial], gaps[trial], y_delays[trial]);

    entries  = '{2, 10, 33, 60, 5, 45};
    releases = '{1, 5, 17, 30, 12, 2};
    for (int trial = 0; trial < 6; trial++)
      reset_fence_case(trial, 0, entries[trial], releases[trial]);
    for (int trial = 0; trial < 4; trial++)
      reset_fence_case(trial, 1, FENCE_COVER_CYCLES + trial, 0);
  endtask

  // Two fences back to back while the destination holds tx_ready low, STATUS read throughout, the release swept
  // across the cadence of the reads so that reads land in each cycle around the first answer.
  task automatic test_fence_status();
    realtime accept_1;
    realtime answer_1;
    realtime answer_2;
    int      first;
    int      index;
    bit      handover_seen [4];

    set_age(0);
    set_group(20, 8'(1 << HELD_PORT));
    for (int trial = 0; trial < 16; trial++) begin
      string label;
      label = $sformatf("STATUS through two fences, trial %0d", trial);
      tx_mode[HELD_PORT] = MODE_LOW;
      push_line(FENCED_SOURCE, 20, line_address(0, 40, order_tag), {64{1'b1}}, random_line_data());
      push_line(FENCED_SOURCE, 20, line_address(1, 40, order_tag++), {64{1'b1}}, random_line_data());
      wait_rx_idle(400, label);
      link_cycles(20);
      status_watch_start();
      link_cycles(10);
      first = fence_acks[FENCED_SOURCE];
      fence_issue(FENCED_SOURCE);
      fence_issue(FENCED_SOURCE);
      while (fence_captures[FENCED_SOURCE] < first + 2 && !core_pin_low)
        @(negedge core_clk);
      index    = model.fence_log[FENCED_SOURCE].size() - 2;
      accept_1 = model.fence_log[FENCED_SOURCE][index].t_request;
      link_cycles(100 + trial);
      tx_mode[HELD_PORT] = MODE_READY;
      wait_fence(FENCED_SOURCE, first + 2, FENCE_BOUND_CYCLES, label);
      link_cycles(10);
      status_watch_stop();
      if (fence_acks[FENCED_SOURCE] < first + 2)
        continue;
      answer_1 = answer_edge(FENCED_SOURCE, index);
      answer_2 = answer_edge(FENCED_SOURCE, index + 1);
      if (model.fence_log[FENCED_SOURCE][index + 1].t_request > answer_1)
        error($sformatf("%s: the second fence was accepted after the first answer, so it did not wait", label));
      check_status_span(FENCED_SOURCE, accept_1, answer_1, answer_2, label);
      foreach (status_times[i])
        for (int offset = 0; offset < 4; offset++)
          if (status_times[i] > answer_1 + (offset - 0.5) * core_period && status_times[i] < answer_1 + (offset + 0.5) * core_period
              && status_times[i] < answer_2 - 0.5 * core_period)
            handover_seen[offset] = 1;
      barrier(label);
    end
    note($sformatf("STATUS reads sampled 0 to 3 core cycles after a first answer: %b %b %b %b",
                   handover_seen[0], handover_seen[1], handover_seen[2], handover_seen[3]));
    if (!handover_seen[1] || !handover_seen[2])
      error("no STATUS read was sampled one or two core cycles after a first answer, so the hand-over to the waiting fence was not read");
  endtask

  // ============================================================
  // credits and line version order
  // ============================================================

  task automatic test_credit();
    logic [46:0]  addr;
    logic [46:0]  lines [$];
    logic [511:0] datas [$];
    logic [511:0] data;
    logic [511:0] data_2;
    longint       beats_before;
    int           target;

    set_age(16);
    set_group(15, 8'h09);
    set_group(16, 8'h09);
    set_group(17, 8'h08);

    // a starved destination is served on a later pass
    tx_mode[3] = MODE_LOW;
    beats_before = tx_beats[3];
    // Eight lines fit the drain buffers and the starved port's egress queues, so the ingress keeps moving.
    for (int k = 0; k < 8; k++) begin
      addr = line_address(k % 2, k, 500);
      data = random_line_data();
      lines.push_back(addr);
      datas.push_back(data);
      push_line(1, 15, addr, {64{1'b1}}, data);
    end
    wait_rx_idle(2000, "starved");
    link_cycles(600);
    foreach (lines[i])
      expect_line(0, 15, lines[i], {64{1'b1}}, datas[i], "served while another destination starves");
    if (tx_beats[3] != beats_before)
      error("port 3 transferred beats with tx_ready low");
    tx_mode[3] = MODE_READY;
    link_cycles(800);
    foreach (lines[i])
      expect_line(3, 15, lines[i], {64{1'b1}}, datas[i], "served on a later pass");
    barrier("starved");

    // two versions of one line wait for one destination and arrive in order
    tx_mode[3] = MODE_LOW;
    push_line(2, 17, line_address(1, 5, 510), 64'h0000_0000_0000_FFFF, random_line_data());
    wait_rx_idle(400, "versions");
    link_cycles(150);
    addr = line_address(0, 6, 511);
    push_line(1, 16, addr, 64'h1111_1111_1111_1111, random_line_data());
    wait_rx_idle(400, "versions");
    link_cycles(150);
    data = random_line_data();
    push_line(1, 16, addr, {64{1'b1}}, data);
    wait_rx_idle(400, "versions");
    link_cycles(150);
    tx_mode[3] = MODE_READY;
    link_cycles(400);
    expect_line(3, 16, addr, {64{1'b1}}, data, "newer version of a line");
    expect_line(0, 16, addr, {64{1'b1}}, data, "newer version of a line");
    barrier("versions");

    // two versions of one line evicted back to back while a destination is short of credit
    set_group(41, 8'h01);
    tx_mode[3] = MODE_LOW;
    for (int k = 0; k < 14; k++)
      push_line(2, 17, line_address(1, 10 + k, 540), {64{1'b1}}, random_line_data());
    wait_rx_idle(2000, "back-to-back versions");
    link_cycles(200);
    addr   = line_address(0, 9, 541);
    data   = random_line_data();
    data_2 = random_line_data();
    push_line(1, 16, addr, 64'h0000_FFFF_FFFF_0000, data);
    push_beat(1, 41, line_address(0, 9, 542), 16'hFFFF, random_beat_data());
    push_line(1, 16, addr, 64'hFFFF_FFFF_0000_0000, data_2);
    push_beat(1, 41, line_address(0, 9, 543), 16'hFFFF, random_beat_data());
    wait_rx_idle(400, "back-to-back versions");
    link_cycles(150);
    expect_line(0, 16, addr, 64'h0000_0000_FFFF_0000, data, "first of two versions evicted back to back");
    expect_line(0, 16, addr, 64'hFFFF_FFFF_0000_0000, data_2, "second of two versions evicted back to back");
    tx_mode[3] = MODE_READY;
    link_cycles(800);
    expect_line(3, 16, addr, 64'h0000_0000_FFFF_0000, data, "first of two versions after the credit returns");
    expect_line(3, 16, addr, 64'hFFFF_FFFF_0000_0000, data_2, "second of two versions after the credit returns");
    barrier("back-to-back versions");

    // a wide line is not starved by younger narrow lines in the other bank
    tx_mode[3]     = MODE_RANDOM;
    tx_ready_pct[3] = 40;
    for (int k = 0; k < 8; k++)
      push_line(6, 17, line_address(1, k, 520), 64'h0000_0000_0000_000F << (4 * (k % 16)), random_line_data());
    link_cycles(40);
    push_line(5, 16, line_address(0, 7, 521), 64'h1111_1111_1111_1111, random_line_data());
    for (int k = 8; k < 200; k++)
      push_line(6, 17, line_address(1, k % 64, 522 + k / 64), 64'h0000_0000_0000_000F << (4 * (k % 16)), random_line_data());
    link_cycles(100);
    target = fence_acks[5] + 1;
    fence_issue(5);
    wait_fence(5, target, 6000, "wide line beside narrow lines");
    tx_mode[3] = MODE_READY;
    barrier("wide line");

    // a line served to every port in one pass, then the next eviction in each following cycle
    set_age(0);
    set_group(31, 8'hFF);
    for (int gap = 0; gap < 10; gap++) begin
      logic [46:0] line_1;
      logic [46:0] line_2;
      longint      goal;
      line_1 = line_address(0, 44, 560 + 2 * gap);
      line_2 = line_address(0, 44, 561 + 2 * gap);
      data   = random_line_data();
      data_2 = random_line_data();
      goal   = rx_accepted[0] + 5;
      push_line(0, 31, line_1, {64{1'b1}}, data);
      push_beat(0, 31, {line_2[46:6], 2'd1, 4'h0}, 16'hF00F, data_2[255:128]);
      wait_accepted(0, goal, 400, "eviction after a pass");
      link_cycles(gap);
      push_beat(0, 31, line_address(0, 44, 600 + gap), 16'h0001, random_beat_data());
      wait_rx_idle(400, "eviction after a pass");
      link_cycles(80);
      for (int d = 0; d < 8; d++) begin
        expect_line(d, 31, line_1, {64{1'b1}}, data, $sformatf("line before an eviction %0d cycles later", gap));
        expect_line(d, 31, line_2, 64'h0000_0000_F00F_0000, data_2, $sformatf("line evicted %0d cycles after a pass", gap));
      end
    end
    barrier("eviction after a pass");
    set_age(16);

    // throttled destinations under random traffic
    set_group(18, 8'hFF);
    for (int p = 0; p < 8; p++) begin
      tx_mode[p]      = MODE_RANDOM;
      tx_ready_pct[p] = 30 + 10 * p;
      rx_idle_pct[p]  = 50;
    end
    for (int k = 0; k < 300; k++)
      push_line(random_below(8), 18, line_address(random_below(2), random_below(64), 530 + random_below(3)),
                random_enables(50 + random_below(50)), random_line_data());
    wait_rx_idle(20000, "throttled");
    barrier("throttled", 20000);
    for (int p = 0; p < 8; p++) begin
      tx_mode[p]     = MODE_READY;
      rx_idle_pct[p] = 0;
    end
    set_age(0);

    // header queue full at each of its entries
    // Behind tx_ready low, a line of eight writes and one of four fill the tx register and all eleven header entries
    // (specification, sections 2.10 and 2.11). Twelve headers a fill move the full queue's write position on by one
    // entry, so eleven fills leave each entry waiting while the queue is full.
    set_group(19, 8'h01);
    for (int fill = 0; fill < 11; fill++) begin
      string       label;
      logic [46:0] narrow_addr;
      label       = $sformatf("full header queue %0d", fill);
      addr        = line_address(0, 20 + fill, 570);
      narrow_addr = line_address(1, 20 + fill, 570);
      data        = random_line_data();
      data_2      = random_line_data();
      tx_mode[0]  = MODE_LOW;
      push_line(1, 19, addr, 64'h0F0F_0F0F_0F0F_0F0F, data);
      push_line(1, 19, narrow_addr, 64'h0000_0000_0F0F_0F0F, data_2);
      wait_rx_idle(400, label);
      target = fence_acks[1] + 1;
      fence_issue(1);
      link_cycles(100);
      tx_mode[0] = MODE_READY;
      wait_fence(1, target, 400, label);
      link_cycles(10);
      expect_line(0, 19, addr, 64'h0F0F_0F0F_0F0F_0F0F, data, label);
      expect_line(0, 19, narrow_addr, 64'h0000_0000_0F0F_0F0F, data_2, label);
    end
  endtask

  // ============================================================
  // groups
  // ============================================================

  task automatic test_groups();
    logic [46:0]  addr;
    int           target;

    set_age(0);

    // a group with no destination
    for (int k = 0; k < 10; k++)
      push_line(4, 20, line_address(k % 2, k, 600), random_enables(80), random_line_data());
    wait_rx_idle(400, "empty group");
    link_cycles(20);
    target = fence_acks[4] + 1;
    fence_issue(4);
    wait_fence(4, target, 200, "empty group");
    barrier("empty group");

    // group mask rewritten while its lines drain
    set_age(16);
    set_group(21, 8'h0F);
    for (int p = 0; p < 8; p++) begin
      tx_mode[p]      = MODE_RANDOM;
      tx_ready_pct[p] = 50;
    end
    for (int k = 0; k < 60; k++)
      push_line(5, 21, line_address(k % 2, k % 64, 610), {64{1'b1}}, random_line_data());
    link_cycles(120);
    set_group(21, 8'h3C);
    link_cycles(200);
    set_group(21, 8'hC3);
    for (int k = 0; k < 30; k++)
      push_line(6, 21, line_address(k % 2, k % 64, 611), random_enables(70), random_line_data());
    wait_rx_idle(4000, "mask change");
    barrier("mask change");
    for (int p = 0; p < 8; p++)
      tx_mode[p] = MODE_READY;

    // same offset in two groups with the same destinations
    set_age(0);
    set_group(22, 8'h81);
    set_group(23, 8'h81);
    for (int k = 0; k < 16; k++) begin
      addr = line_address(k % 2, k, 620);
      push_line(k % 8, 22, addr, random_enables(60), random_line_data());
      push_line((k + 1) % 8, 23, addr, random_enables(60), random_line_data());
    end
    barrier("same offset in two groups");
  endtask

  // ============================================================
  // registers
  // ============================================================

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [31:0] expected_age;
    logic [7:0]  masks [64];
    logic [11:0] unmapped [$];

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_AGE_PERIOD, AGE_RESET, "AGE_PERIOD reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS at rest");
    for (int g = 0; g < 64; g++)
      reg_expect(REG_GROUP_MASK + 12'(4 * g), 32'h0, "GROUP_MASK reset value");

    // every order of AW and W, and byte strobes
    expected_age = AGE_RESET;
    for (int i = 0; i < 12; i++) begin
      logic [31:0] value;
      logic [3:0]  strobe;
      value  = random32();
      strobe = 4'(random32());
      axi_write(REG_AGE_PERIOD, value, strobe, i % 3, resp);
      if (resp !== RESP_OKAY)
        error($sformatf("AGE_PERIOD write answered %02b", resp));
      for (int b = 0; b < 2; b++)
        if (strobe[b])
          expected_age[8*b +: 8] = value[8*b +: 8];
      reg_expect(REG_AGE_PERIOD, expected_age & 32'h0000_FFFF, $sformatf("AGE_PERIOD after strobe %4b", strobe));
    end
    for (int g = 0; g < 64; g++) begin
      masks[g] = 8'(random32());
      axi_write(REG_GROUP_MASK + 12'(4 * g), {24'(random32()), masks[g]}, 4'hF, g % 3, resp);
      if (resp !== RESP_OKAY)
        error($sformatf("GROUP_MASK[%0d] write answered %02b", g, resp));
    end
    for (int g = 0; g < 64; g += 7) begin
      axi_write(REG_GROUP_MASK + 12'(4 * g), 32'h0000_00A5, 4'hE, 0, resp);
      if (resp !== RESP_OKAY)
        error($sformatf("GROUP_MASK[%0d] write without byte 0 answered %02b", g, resp));
    end
    for (int g = 0; g < 64; g++)
      reg_expect(REG_GROUP_MASK + 12'(4 * g), {24'h0, masks[g]}, $sformatf("GROUP_MASK[%0d]", g));

    // read-only registers keep their values
    axi_write(REG_ID, 32'h1234_5678, 4'hF, 0, resp);
    if (resp !== RESP_OKAY)
      error($sformatf("write to ID answered %02b, not OKAY", resp));
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 0, resp);
    if (resp !== RESP_OKAY)
      error($sformatf("write to STATUS answered %02b, not OKAY", resp));
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");

    // address bits [1:0] are ignored
    reg_expect(REG_ID | 12'h003, ID_VALUE, "ID at an unaligned address");
    axi_write(REG_GROUP_MASK + 12'h002, 32'h0000_005A, 4'hF, 0, resp);
    masks[0] = 8'h5A;
    reg_expect(REG_GROUP_MASK + 12'h001, 32'h0000_005A, "GROUP_MASK[0] at an unaligned address");

    // unmapped offsets
    unmapped = '{12'h00C, 12'h010, 12'h020, 12'h0FC, 12'h200, 12'h204, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp !== RESP_SLVERR || data !== 32'h0)
        error($sformatf("read of unmapped 0x%03h gave 0x%08h with %02b, not 0 with SLVERR", unmapped[i], data, resp));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, resp);
      if (resp !== RESP_SLVERR)
        error($sformatf("write of unmapped 0x%03h answered %02b, not SLVERR", unmapped[i], resp));
    end
    reg_expect(REG_ID, ID_VALUE, "ID after unmapped writes");
    reg_expect(REG_AGE_PERIOD, expected_age & 32'h0000_FFFF, "AGE_PERIOD after unmapped writes");
    for (int g = 0; g < 64; g++)
      reg_expect(REG_GROUP_MASK + 12'(4 * g), {24'h0, masks[g]}, "GROUP_MASK after unmapped writes");

    // the masks route traffic
    for (int g = 0; g < 64; g++)
      model.set_mask(g, masks[g]);
    set_age(0);
    for (int k = 0; k < 64; k++)
      push_line(k % 8, k, line_address(k % 2, k, 700), random_enables(60), random_line_data());
    barrier("masks route traffic");

    // link reset seen in STATUS
    link_reset_assert(6);
    link_cycles(60);
    reg_read(REG_STATUS, data);
    if (data[7:0] != 8'h40)
      error($sformatf("STATUS 0x%08h during the link reset of port 6", data));
    link_reset_release(6);
    link_cycles(60);
    reg_expect(REG_STATUS, 32'h0, "STATUS after the link reset");
  endtask

  // ============================================================
  // age period restart
  // ============================================================

  // One line per bank is written once while AGE_PERIOD is written every 30 to 60 core cycles with one strobe.
  task automatic age_restart_case(logic [3:0] strobe, int period, longint tag);
    string        label;
    logic [46:0]  addr     [2];
    logic [127:0] data     [2];
    realtime      arrived  [2];
    realtime      written;
    realtime      last_write;
    realtime      restarts_end;
    realtime      bound;
    logic [1:0]   resp;
    longint       goal;
    bit           restart;

    restart = strobe[0] | strobe[1];
    label   = $sformatf("AGE_PERIOD written every 30 to 60 cycles with cfg_wstrb %4b", strobe);
    for (int bank = 0; bank < 2; bank++) begin
      addr[bank]    = line_address(bank, 10 + int'(strobe), tag);
      data[bank]    = random_beat_data();
      arrived[bank] = -1.0;
    end
    goal = rx_accepted[0] + 2;
    push_beat(0, 46, addr[0], 16'hFFFF, data[0]);
    push_beat(0, 46, addr[1], 16'hFFFF, data[1]);
    wait_accepted(0, goal, 400, label);
    written    = rx_last_accept[0] - link_period / 2.0;
    last_write = written;

    // writes for eight periods, or without a restart until both lines left
    while ($realtime - written < 8.0 * period * core_period && (restart || arrived[0] < 0.0 || arrived[1] < 0.0)) begin
      int gap;
      axi_write(REG_AGE_PERIOD, 32'(period), strobe, 0, resp);
      if (resp !== RESP_OKAY)
        error($sformatf("%s: write answered %02b", label, resp));
      last_write = $realtime;
      gap = 30 + random_below(31);
      for (int k = 0; k < gap; k++) begin
        link_cycles(1);
        for (int bank = 0; bank < 2; bank++)
          if (arrived[bank] < 0.0 && model.received(3, 46, addr[bank][46:6]) != 64'h0)
            arrived[bank] = $realtime;
      end
    end

    // then the period runs from the last restart
    restarts_end = $realtime;
    bound = (restart ? last_write : written) + (4.0 * period + AGE_DRAIN_CYCLES) * core_period;
    while ($realtime < bound + 10.0 * core_period && (arrived[0] < 0.0 || arrived[1] < 0.0)) begin
      link_cycles(1);
      for (int bank = 0; bank < 2; bank++)
        if (arrived[bank] < 0.0 && model.received(3, 46, addr[bank][46:6]) != 64'h0)
          arrived[bank] = $realtime;
    end

    for (int bank = 0; bank < 2; bank++) begin
      if (arrived[bank] < 0.0)
        error($sformatf("%s: the bank %0d line had not left by age %0.1f ns after its write at period %0d",
                        label, bank, $realtime - written, period));
      else if (restart && arrived[bank] <= restarts_end)
        error($sformatf("%s: the bank %0d line left by age %0.1f ns after its write, while the writes restarted the period every 30 to 60 cycles",
                        label, bank, arrived[bank] - written));
      else if (restart && arrived[bank] - last_write < 3.0 * period * core_period)
        error($sformatf("%s: the bank %0d line left %0.1f ns after the last restart, before three periods",
                        label, bank, arrived[bank] - last_write));
      else if (arrived[bank] > bound)
        error($sformatf("%s: the bank %0d line left %0.1f ns after its write and %0.1f ns after the last write, later than four periods and the drain path",
                        label, bank, arrived[bank] - written, arrived[bank] - last_write));
      else if (!restart && arrived[bank] - written < 3.0 * period * core_period)
        error($sformatf("%s: the bank %0d line left %0.1f ns after its write, before three periods", label, bank, arrived[bank] - written));
      else
        note($sformatf("%s: the bank %0d line left %0.1f ns after its write and %0.1f ns after the last AGE_PERIOD write",
                       label, bank, arrived[bank] - written, arrived[bank] - last_write));
    end
    expect_line(3, 46, addr[0], 64'h0000_0000_0000_FFFF, {384'h0, data[0]}, label);
    expect_line(3, 46, addr[1], 64'h0000_0000_0000_FFFF, {384'h0, data[1]}, label);
  endtask

  task automatic test_age_restart();
    logic [3:0] strobes [4];
    strobes = '{4'h3, 4'h1, 4'h2, 4'hC};
    set_group(46, 8'h08);
    set_age(100);
    foreach (strobes[i])
      age_restart_case(strobes[i], 100, 2100 + i);
    reg_expect(REG_AGE_PERIOD, 32'd100, "AGE_PERIOD after the restart writes");
    barrier("age restart");
    set_age(0);
  endtask

  // ============================================================
  // resets
  // ============================================================

  // Random traffic on every port to one group, each port on lines of its own.
  function automatic void background_traffic(int group, int lines_per_port, int tag);
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < lines_per_port; k++)
        push_line(p, group, line_address(k % 2, (k / 2) % 64, tag + 16 * p + k / 128), random_enables(40 + random_below(60)),
                  random_line_data());
  endfunction

  function automatic void drop_traffic();
    for (int p = 0; p < 8; p++)
      rx_queue[p].delete();
  endfunction

  // Each port, the fence requester and the AXI4-Lite master offer an access in the first cycle after the pin rises.
  task automatic probe_after_core_reset(int tag, string label, realtime length);
    logic [46:0]  probe_addr [8];
    logic [511:0] probe_data [8];
    logic [31:0]  data;
    logic [1:0]   resp;
    int           target;

    core_reset(length);
    for (int p = 0; p < 8; p++) begin
      probe_addr[p] = line_address(p % 2, 60 + p / 2, tag);
      probe_data[p] = random_line_data();
      push_line(p, 24, probe_addr[p], 64'h0000_0000_0000_FFFF, probe_data[p]);
    end
    target = fence_acks[0] + 1;

    fork
      begin
        fence_issue(0);
        @(negedge core_clk);
      end
      begin
        axi_read(REG_ID, data, resp);
        if (data !== ID_VALUE || resp !== RESP_OKAY)
          error($sformatf("%s: first read after the core reset gave 0x%08h with %02b", label, data, resp));
      end
    join
    wait_fence(0, target, 400, $sformatf("%s: first fence after the core reset", label));
    if (fence_acks[0] < target && fence_capture[0].size() > 0)
      note($sformatf("%s: that fence was accepted at %0.3f ns, %0.1f ns after the reset pin rose",
                     label, fence_capture[0][0], fence_capture[0][0] - core_release_time));
    if (fence_acks[0] >= target)
      note($sformatf("%s: first fence after the core reset answered %0d cycles after its capture", label, fence_latency[0]));
    reg_expect(REG_AGE_PERIOD, AGE_RESET, $sformatf("%s: AGE_PERIOD after the core reset", label));
    reg_expect(REG_GROUP_MASK + 12'(4 * 24), 32'h0, $sformatf("%s: GROUP_MASK after the core reset", label));
    set_group(24, 8'hFF);
    wait_rx_idle(400, label);
    barrier(label);
    for (int p = 0; p < 8; p++)
      for (int d = 0; d < 8; d++)
        expect_line(d, 24, probe_addr[p], 64'h0000_0000_0000_FFFF, probe_data[p], $sformatf("%s: beat of port %0d", label, p));
  endtask

  // A core reset of the minimum length with beats offered on a source, whose link reset pin falls fall ns after
  // edge R0 + 11, on which the partition's core reset pin rises, and a fence from the source accepted on edge
  // R0 + accept. The core reset starts after a falling link edge of the source phase to phase + window ns after a
  // core edge. The group mask, cleared by the reset, is written before the link reset's release. Edges is the
  // answer edge counted from the accept edge, or -1.
  task automatic fence_after_core_reset_overlap(int trial, int source, real phase, real window, real fall, int accept,
                                                int group, longint tag, output int edges);
    string        label;
    logic [46:0]  lines  [4];
    logic [127:0] data   [4];
    int           groups [4];
    realtime      first_high_edge;
    realtime      link_fall;
    realtime      planned_edge;
    realtime      accept_edge;
    longint       start;
    bit           grouped;
    int           dropped;
    int           target;
    int           index;

    edges = -1;
    label = $sformatf("fence in a link reset that follows a core reset, case %0d (source %0d, link period %0.3f ns, link edge %0.2f ns after a core edge, lnk_rst_n_%0d falling %0.2f ns after edge R0 + %0d, accepted on edge R0 + %0d)",
                      trial, source, link_period, phase, source, fall, PORT_RELEASE_EDGE, accept);

    // core reset, beats offered from its release
    wait_link_phase(source, phase, window, label);
    core_reset(core_reset_ns);
    first_high_edge = core_release_time + core_period / 2.0;
    link_fall       = first_high_edge + PORT_RELEASE_EDGE * core_period + fall;
    planned_edge    = first_high_edge + accept * core_period;
    start           = rx_accepted[source];
    for (int k = 0; k < 4; k++) begin
      lines[k]  = line_address(k % 2, 8 + k, tag);
      data[k]   = random_beat_data();
      groups[k] = group;
      push_beat(source, group, lines[k], 16'hFFFF, data[k]);
    end

    // group mask beside the link reset and the fence
    grouped = 0;
    dropped = 0;
    target  = fence_acks[source] + 1;
    fork
      begin
        set_group(group, 8'hFF);
        grouped = 1;
      end
      begin
        #(link_fall - $realtime);
        link_reset_assert(source);
        #(planned_edge - 0.75 * core_period - $realtime);
        fence_accepted(source, accept_edge);
        index = model.fence_log[source].size() - 1;
        if (accept_edge < planned_edge - 0.01 || accept_edge > planned_edge + 0.01)
          error($sformatf("%s: accepted on the edge at %0.3f ns, not at %0.3f ns, so the case did not run", label, accept_edge, planned_edge));
        fork
          begin
            while ($realtime < link_fall + link_reset_ns || !grouped)
              @(negedge lnk_clk[source]);
            dropped = int'(rx_accepted[source] - start);
            link_reset_release(source);
          end
          wait_fence(source, target, 100, label);
        join
      end
    join
    if (fence_acks[source] >= target)
      edges = int'($floor((answer_edge(source, index) - accept_edge) / core_period + 0.5));
    close_reset_fence_case(label, source, lines, data, groups, dropped, edges, start + 4);
  endtask

  task automatic test_reset_core();
    real overlap_periods [4];
    real overlap_phases [4][2];
    real overlap_windows [4];
    real overlap_falls [4][2];
    int  edges;

    set_age(16);
    set_group(25, 8'hFF);

    // core reset in mid-traffic
    for (int trial = 0; trial < 3; trial++) begin
      background_traffic(25, 40, 800 + 200 * trial);
      link_cycles(100 + 37 * trial);
      drop_traffic();
      // the last trial holds the pin low past the minimum, so the ports are seen refusing inside the reset
      probe_after_core_reset(790 + trial, $sformatf("core reset %0d", trial), (trial == 2) ? 2.0 * core_reset_ns : core_reset_ns);
      set_age(16);
      set_group(25, 8'hFF);
    end

    // core reset with a fence outstanding and a line held by tx_ready low
    set_group(26, 8'h04);
    tx_mode[2] = MODE_LOW;
    push_line(1, 26, line_address(0, 3, 850), {64{1'b1}}, random_line_data());
    wait_rx_idle(400, "core reset held");
    fence_issue(1);
    link_cycles(100);
    tx_mode[2] = MODE_READY;
    probe_after_core_reset(851, "core reset with a held line", core_reset_ns);

    // engine still works
    set_group(25, 8'hFF);
    background_traffic(25, 20, 860);
    barrier("after core resets");

    shift_core_reset();

    // a link reset that falls as the link side leaves the core reset's flush, and a fence on edge R0 + 15
    overlap_periods = '{0.8, 0.85, 0.9, 0.95};
    overlap_phases  = '{'{0.0, 0.2}, '{0.15, 0.2}, '{0.4, 0.5}, '{0.9, 0.9}};
    overlap_windows = '{0.2, 0.05, 0.1, 0.05};
    overlap_falls   = '{'{1.75, 1.85}, '{1.7, 1.8}, '{1.5, 1.8}, '{1.6, 1.8}};
    foreach (overlap_periods[i]) begin
      set_link_period(overlap_periods[i]);
      for (int trial = 0; trial < 8; trial++)
        fence_after_core_reset_overlap(trial, trial, overlap_phases[i][trial % 2], overlap_windows[i], overlap_falls[i][trial % 2],
                                       15, 31, 2000 + 10 * i + trial, edges);
    end
  endtask

  // In shift scan_clk drives every tree, each link root included, so a core reset of the minimum length in scan_clk
  // cycles must still run every link's reset handshake (specification, sections 5.2, 6.3 and 6.4; interface, section 6).
  task automatic shift_core_reset();
    // change modes while core_clk and scan_clk are both low, so no root sees a short pulse
    model_frozen = 1;
    @(negedge scan_clk);
    @(negedge core_clk);
    test_mode = 1'b1;

    // core reset on scan_clk
    @(negedge scan_clk);
    core_rst_n = 1'b0;
    repeat (int'(CORE_RESET_CYCLES)) @(negedge scan_clk);
    for (int p = 0; p < 8; p++) begin
      if (rx_ready[p] !== 1'b0)
        error($sformatf("shift: rx%0d_ready is %b as core_rst_n rises after %0d scan_clk cycles low", p, rx_ready[p], int'(CORE_RESET_CYCLES)));
      if (tx_valid[p] !== 1'b0)
        error($sformatf("shift: tx%0d_valid is %b as core_rst_n rises after %0d scan_clk cycles low", p, tx_valid[p], int'(CORE_RESET_CYCLES)));
    end
    if (fence_req_ready !== 1'b0)
      error($sformatf("shift: fence_req_ready is %b as core_rst_n rises after %0d scan_clk cycles low", fence_req_ready, int'(CORE_RESET_CYCLES)));
    core_rst_n = 1'b1;

    // every link handshake ends by edge R0 + 16
    repeat (17) @(negedge scan_clk);
    for (int p = 0; p < 8; p++)
      if (rx_ready[p] !== 1'b1)
        error($sformatf("shift: rx%0d_ready is %b 16 scan_clk edges after core_rst_n was first sampled high", p, rx_ready[p]));
    if (fence_req_ready !== 1'b1)
      error($sformatf("shift: fence_req_ready is %b 16 scan_clk edges after core_rst_n was first sampled high", fence_req_ready));

    // back to func through a core reset
    @(negedge scan_clk);
    @(negedge core_clk);
    test_mode = 1'b0;
    core_reset(core_reset_ns);
    set_age(16);
    set_group(29, 8'hFF);
    recovery_check(870, "core reset after shift");
  endtask

  // A source that holds nothing, its pin falling between core edges lead to lead + 1 core cycles after the answer
  // that emptied it, and a fence accepted delay core cycles after the fall. Edges is the answer edge counted from
  // the accept edge, or -1 where there is no answer.
  task automatic empty_fence_in_link_reset(int trial, int source, int lead, real delay, int group_0, int group_1,
                                           longint tag, output int edges);
    string        label;
    logic [46:0]  lines  [6];
    logic [127:0] data   [6];
    int           groups [2];
    realtime      emptied;
    realtime      fall;
    realtime      planned_edge;
    realtime      accept_edge;
    longint       goal;
    int           target;
    int           index;

    groups = '{group_0, group_1};
    edges  = -1;
    label  = $sformatf("empty fence in a link reset, case %0d (source %0d, link period %0.3f ns, lnk_rst_n_%0d fell %0.3f ns after the answer that emptied the source and %0.3f ns before the accept edge)",
                       trial, source, link_period, source, (lead + $ceil(delay) - delay) * core_period, delay * core_period);

    // six beats since the last link reset, all sent and fenced
    goal = rx_accepted[source] + 6;
    for (int k = 0; k < 6; k++) begin
      lines[k] = line_address(k % 2, k, tag);
      data[k]  = random_beat_data();
      push_beat(source, groups[k % 2], lines[k], 16'hFFFF, data[k]);
    end
    wait_accepted(source, goal, 400, label);
    link_cycles(2 * FENCE_COVER_CYCLES + 4);
    target = fence_acks[source] + 1;
    fence_issue(source);
    wait_fence(source, target, 400, label);
    if (fence_acks[source] < target)
      return;
    emptied = answer_edge(source, model.fence_log[source].size() - 1);

    // pin falls, request offered for edge C
    planned_edge = emptied + (lead + $ceil(delay)) * core_period;
    fall         = planned_edge - delay * core_period;
    #(fall - $realtime);
    link_reset_assert(source);
    #(planned_edge - 0.75 * core_period - $realtime);
    target = fence_acks[source] + 1;
    fence_accepted(source, accept_edge);
    index = model.fence_log[source].size() - 1;
    if (accept_edge < planned_edge - 0.01 || accept_edge > planned_edge + 0.01)
      error($sformatf("%s: accepted on the edge at %0.3f ns, not at %0.3f ns, so the case did not run", label, accept_edge, planned_edge));

    // answer on edge C + 3
    wait_fence(source, target, 100, label);
    if (fence_acks[source] >= target) begin
      edges = int'($floor((answer_edge(source, index) - accept_edge) / core_period + 0.5));
      note($sformatf("%s: fence_ack_valid rose on edge C + %0d", label, edges));
      if (edges != FENCE_EMPTY_CYCLES)
        error($sformatf("%s: accept edge C at %0.3f ns, fence_ack_valid rose on edge C + %0d, not C + %0d",
                        label, accept_edge, edges, FENCE_EMPTY_CYCLES));
    end

    while ($realtime < fall + link_reset_ns)
      @(negedge lnk_clk[source]);
    link_reset_release(source);

    // every line left before the pin fell
    for (int k = 0; k < 6; k++)
      for (int d = 0; d < 8; d++)
        expect_line(d, groups[k % 2], lines[k], 64'h0000_0000_0000_FFFF, {384'h0, data[k]}, $sformatf("%s: line %0d", label, k));
  endtask

  task automatic test_reset_link();
    logic [46:0]  addr;
    logic [511:0] data;
    logic [46:0]  out_addr;
    logic [511:0] out_data;
    int           target;
    int           edges;
    real          delays [30];
    real          periods [5];
    real          short_periods [4];
    real          short_phases [4][2];
    real          short_windows [4];

    set_age(16);
    set_group(27, 8'hFF);

    for (int p = 0; p < 8; p++) begin
      // traffic on every port, with a fence of the port outstanding
      background_traffic(27, 24, 900 + 200 * p);
      link_cycles(80 + 13 * p);
      target = fence_acks[p] + 1;
      fence_issue(p);
      link_cycles(3);

      // the beat held on rx through the reset is offered in its first cycle
      rx_queue[p].delete();
      @(negedge lnk_clk[p]);
      link_reset_assert(p);
      repeat (LINK_GUARD_CYCLES + 1) @(negedge lnk_clk[p]);
      addr = line_address(p % 2, 63, 1000 + p);
      data = random_line_data();
      push_line(p, 27, addr, 64'hFFFF_0000_0000_0000, data);
      #(link_reset_ns - (LINK_GUARD_CYCLES + 1) * link_period);
      link_reset_release(p);

      // a fence of the port offered in the first cycle after the reset waits behind the outstanding one
      fence_issue(p);
      wait_fence(p, target, 3000, $sformatf("fence outstanding through the link reset of port %0d", p));
      wait_fence(p, target + 1, 3000, $sformatf("fence offered in the first cycle after the link reset of port %0d", p));

      // a line to the port right after its reset
      out_addr = line_address((p + 1) % 2, 62, 1000 + p);
      out_data = random_line_data();
      push_line((p + 1) % 8, 27, out_addr, {64{1'b1}}, out_data);
      wait_rx_idle(4000, "link reset");
      barrier($sformatf("link reset of port %0d", p));
      for (int d = 0; d < 8; d++)
        expect_line(d, 27, addr, 64'hFFFF_0000_0000_0000, data, $sformatf("first beat after the link reset of port %0d", p));
      expect_line(p, 27, out_addr, {64{1'b1}}, out_data, $sformatf("first line to port %0d after its link reset", p));
    end

    // link reset in each cycle of a line broadcast to that port
    set_age(0);
    set_group(28, 8'h11);
    for (int offset = 0; offset < 14; offset++) begin
      addr     = line_address(offset % 2, offset, 1100);
      push_line(1, 28, addr, {64{1'b1}}, random_line_data());
      wait_rx_idle(400, "reset during broadcast");
      link_cycles(20);
      target = fence_acks[1] + 1;
      fence_issue(1);
      while (fence_captures[1] < target)
        @(negedge core_clk);
      link_cycles(offset);
      link_reset(4, link_reset_ns);
      wait_fence(1, target, 2000, "reset during broadcast");
      out_addr = line_address(offset % 2, offset, 1101);
      out_data = random_line_data();
      push_line(2, 28, out_addr, 64'h0F0F_0F0F_0F0F_0F0F, out_data);
      barrier("reset during broadcast");
      expect_line(4, 28, out_addr, 64'h0F0F_0F0F_0F0F_0F0F, out_data, $sformatf("line after a reset at offset %0d", offset));
    end

    // fence of an empty source in a link reset
    set_group(30, 8'hFF);

    // write indices from 0
    for (int p = 0; p < 8; p++)
      link_reset(p, link_reset_ns);

    // accept edges swept across the flush's start
    delays = '{1.15, 1.62, 2.08, 2.71, 3.06, 3.28, 3.34, 3.41, 3.53, 3.64, 3.72, 3.81, 3.93, 3.97, 4.06,
               4.18, 4.24, 4.33, 4.42, 4.48, 4.63, 5.17, 5.84, 6.33, 6.91, 7.48, 8.26, 8.79, 9.56, 10.68};
    for (int trial = 0; trial < 30; trial++)
      empty_fence_in_link_reset(trial, (7 + 3 * trial) % 8, 40, delays[trial], 27, 30, 1200 + trial, edges);

    // the same at random phases, with the link clocks at the ends of their range and between
    set_age(0);
    set_group(0, 8'hFF);
    set_group(1, 8'hFF);
    periods = '{0.8, 0.85, 1.1, 1.2, 1.25};
    foreach (periods[i]) begin
      set_link_period(periods[i]);
      empty_fence_sweep(2000 + 1000 * i);
    end

    // a second link reset two link cycles after the first one's release, with link clocks faster than the core
    short_periods = '{0.8, 0.85, 0.9, 0.95};
    short_phases  = '{'{0.0, 0.2}, '{0.95, 0.05}, '{0.8, 0.8}, '{0.65, 0.65}};
    short_windows = '{0.2, 0.05, 0.1, 0.05};
    foreach (short_periods[i]) begin
      set_link_period(short_periods[i]);
      for (int trial = 0; trial < 8; trial++)
        fence_after_short_release(trial, trial, 2, short_phases[i][trial % 2], short_windows[i], 2.0, 7000 + 10 * i + trial, edges);
    end
  endtask

  // cases of each link period in the link reset test
  localparam int RESET_FENCE_CASES = 200;

  // All link clocks move to a new period at their next falling edge, and the bench and model times follow.
  task automatic set_link_period(real period);
    link_period_set = period;
    #(4.0 * (period > link_period ? period : link_period));
    link_period        = period;
    link_reset_ns      = LINK_RESET_CYCLES * link_period;
    model.link_period  = link_period;
    model.reset_margin = 40.0 * link_period;
    model.maybe_window = 2000.0 * link_period;
  endtask

  // Fences of a source that holds nothing, accepted 2 to 6 core cycles after its link reset pin falls, at the
  // present link period. The fall comes 2 to 40 core cycles after the answer that emptied the source.
  task automatic empty_fence_sweep(int tag_base);
    int  lead;
    real delay;
    int  edges;
    int  on_time;
    int  late [3];
    int  other;

    on_time = 0;
    late    = '{0, 0, 0};
    other   = 0;
    for (int trial = 0; trial < RESET_FENCE_CASES; trial++) begin
      lead  = 2 + random_below(38);
      delay = 2.0 + real'(1 + random_below(3999)) / 1000.0;
      empty_fence_in_link_reset(trial, (7 + 3 * trial) % 8, lead, delay, 0, 1, tag_base + trial, edges);
      if (edges == FENCE_EMPTY_CYCLES)
        on_time++;
      else if (edges > FENCE_EMPTY_CYCLES && edges <= FENCE_EMPTY_CYCLES + 3)
        late[edges - FENCE_EMPTY_CYCLES - 1]++;
      else
        other++;
    end
    note($sformatf("empty fence in a link reset at link period %0.3f ns: %0d cases, answered on C + 3 in %0d, C + 4 in %0d, C + 5 in %0d, C + 6 in %0d, otherwise in %0d",
                   link_period, RESET_FENCE_CASES, on_time, late[0], late[1], late[2], other));
  endtask

  // falling edge of a source's link clock that lies phase to phase + window ns after a core edge
  task automatic wait_link_phase(int source, real phase, real window, string label);
    int waited;
    waited = 0;
    do begin
      @(negedge lnk_clk[source]);
      waited++;
    end while ((core_phase($realtime) < phase || core_phase($realtime) >= phase + window) && waited < 40);
    if (waited >= 40)
      error($sformatf("%s: no falling link edge in the phase window, so the case did not run", label));
  endtask

  // Four beats of a source, offered through one or two link resets. The first dropped of them were accepted before
  // the last release, and the others leave with a later fence. The first fence must be answered on edge C + 3,
  // unless a dropped beat reached a destination and so had left the partition.
  task automatic close_reset_fence_case(string label, int source, logic [46:0] lines [4], logic [127:0] data [4],
                                        int groups [4], int dropped, int edges, longint goal);
    bit left;
    int target;

    // beats after the last release
    wait_accepted(source, goal, 400, label);
    link_cycles(2 * FENCE_COVER_CYCLES + 4);
    target = fence_acks[source] + 1;
    fence_issue(source);
    wait_fence(source, target, 400, label);
    link_cycles(8);
    for (int k = dropped; k < 4; k++)
      for (int d = 0; d < 8; d++)
        expect_line(d, groups[k], lines[k], 64'h0000_0000_0000_FFFF, {384'h0, data[k]}, $sformatf("%s: beat %0d", label, k));

    // answer of the first fence
    left = 0;
    for (int k = 0; k < dropped; k++)
      for (int d = 0; d < 8; d++)
        if (d != source && model.received(d, 6'(groups[k]), lines[k][46:6]) != 64'h0)
          left = 1;
    if (edges < 0)
      return;
    note($sformatf("%s: %0d beats accepted before the release, %0s, fence_ack_valid rose on edge C + %0d",
                   label, dropped, left ? "one of them delivered" : "none of them delivered", edges));
    if (edges < FENCE_EMPTY_CYCLES || (edges != FENCE_EMPTY_CYCLES && !left))
      error($sformatf("%s: fence_ack_valid rose on edge C + %0d, not C + %0d, with nothing of the source beyond its partition",
                      label, edges, FENCE_EMPTY_CYCLES));
  endtask

  // A source that holds nothing goes through two link resets, its pin high for gap link cycles between them,
  // with beats offered once the first has reached rx_ready. The pin rises on a falling link edge phase to
  // phase + window ns after a core edge, and a fence is accepted on the first core edge at least delay core
  // cycles after the second fall. Edges is the answer edge counted from the accept edge, or -1.
  task automatic fence_after_short_release(int trial, int source, int gap, real phase, real window, real delay,
                                           longint tag, output int edges);
    string        label;
    logic [46:0]  lines  [4];
    logic [127:0] data   [4];
    int           groups [4];
    realtime      fall;
    realtime      planned_edge;
    realtime      accept_edge;
    longint       start;
    int           dropped;
    int           target;
    int           index;

    edges = -1;
    label = $sformatf("fence after a short release between link resets, case %0d (source %0d, link period %0.3f ns, pin high %0d link cycles from %0.2f ns after a core edge, accepted at least %0.2f ns after the second fall)",
                      trial, source, link_period, gap, phase, delay * core_period);

    // first reset
    @(negedge lnk_clk[source]);
    link_reset_assert(source);
    repeat (LINK_GUARD_CYCLES + 1) @(negedge lnk_clk[source]);
    start = rx_accepted[source];
    for (int k = 0; k < 4; k++) begin
      lines[k]  = line_address(k % 2, 8 + k, tag);
      data[k]   = random_beat_data();
      groups[k] = k % 2;
      push_beat(source, groups[k], lines[k], 16'hFFFF, data[k]);
    end
    repeat (int'(LINK_RESET_CYCLES) - LINK_GUARD_CYCLES - 2) @(negedge lnk_clk[source]);
    wait_link_phase(source, phase, window, label);

    // short release, second reset
    link_reset_release(source);
    repeat (gap) @(negedge lnk_clk[source]);
    link_reset_assert(source);
    fall         = $realtime;
    planned_edge = fall - core_phase(fall) + core_period * $ceil(core_phase(fall) / core_period + delay);

    // request offered for edge C
    #(planned_edge - 0.75 * core_period - $realtime);
    target = fence_acks[source] + 1;
    fence_accepted(source, accept_edge);
    index = model.fence_log[source].size() - 1;
    if (accept_edge < planned_edge - 0.01 || accept_edge > planned_edge + 0.01)
      error($sformatf("%s: accepted on the edge at %0.3f ns, not at %0.3f ns, so the case did not run", label, accept_edge, planned_edge));

    // answer, with the second reset released meanwhile
    dropped = 0;
    fork
      begin
        while ($realtime < fall + link_reset_ns)
          @(negedge lnk_clk[source]);
        dropped = int'(rx_accepted[source] - start);
        link_reset_release(source);
      end
      wait_fence(source, target, 100, label);
    join
    if (fence_acks[source] >= target)
      edges = int'($floor((answer_edge(source, index) - accept_edge) / core_period + 0.5));
    close_reset_fence_case(label, source, lines, data, groups, dropped, edges, start + 4);
  endtask

  // ============================================================
  // resets at their minimum length
  // ============================================================

  task automatic recovery_check(int tag, string label);
    logic [46:0]  addr;
    logic [511:0] data;
    int           port;
    port = random_below(8);
    addr = line_address(random_below(2), random_below(64), tag);
    data = random_line_data();
    push_line(port, 29, addr, {64{1'b1}}, data);
    barrier(label);
    for (int d = 0; d < 8; d++)
      expect_line(d, 29, addr, {64{1'b1}}, data, label);
  endtask

  task automatic test_reset_min();
    longint goal;
    int     port;
    realtime stamp;

    set_age(16);
    set_group(29, 8'hFF);

    // core reset alone, each link reset alone, all together
    background_traffic(29, 12, 1200);
    link_cycles(60);
    drop_traffic();
    core_reset(core_reset_ns);
    set_age(16);
    set_group(29, 8'hFF);
    recovery_check(1201, "minimum core reset");
    for (int p = 0; p < 8; p++) begin
      background_traffic(29, 8, 1210 + p);
      link_cycles(30 + random_below(40));
      link_reset(p, link_reset_ns);
      wait_rx_idle(4000, "minimum link reset");
      recovery_check(1220 + p, $sformatf("minimum link reset of port %0d", p));
    end
    background_traffic(29, 10, 1240);
    link_cycles(50);
    for (int p = 0; p < 8; p++)
      link_reset_assert(p);
    #(link_reset_ns);
    for (int p = 0; p < 8; p++)
      link_reset_release(p);
    wait_rx_idle(4000, "all link resets");
    recovery_check(1241, "every link reset together");
    background_traffic(29, 10, 1250);
    link_cycles(50);
    drop_traffic();
    @(negedge core_clk);
    core_reset_assert();
    for (int p = 0; p < 8; p++)
      link_reset_assert(p);
    #(core_reset_ns > link_reset_ns ? core_reset_ns : link_reset_ns);
    for (int p = 0; p < 8; p++)
      link_reset_release(p);
    core_reset_release();
    set_age(16);
    set_group(29, 8'hFF);
    recovery_check(1251, "core and link resets together");

    // link reset in each cycle of a beat's crossing to the core
    for (int offset = 0; offset < 10; offset++) begin
      port = offset % 8;
      goal = rx_accepted[port] + 1;
      push_beat(port, 29, line_address(offset % 2, offset, 1260), 16'hFFFF, {random32(), random32(), random32(), random32()});
      while (rx_accepted[port] < goal)
        @(negedge lnk_clk[port]);
      repeat (offset) @(negedge lnk_clk[port]);
      link_reset_assert(port);
      #(link_reset_ns);
      link_reset_release(port);
      recovery_check(1270 + offset, $sformatf("link reset %0d cycles after an accepted beat", offset));
    end

    // link reset in each cycle of a line's crossing to the link
    set_group(30, 8'h20);
    for (int offset = 0; offset < 10; offset++) begin
      longint first;
      first = tx_beats[5];
      push_line(0, 30, line_address(offset % 2, offset, 1280), {64{1'b1}}, random_line_data());
      wait_rx_idle(400, "egress crossing");
      fence_issue(0);
      stamp = $realtime;
      while (tx_beats[5] == first && $realtime - stamp < 400.0)
        @(negedge lnk_clk[5]);
      repeat (offset % 4) @(negedge lnk_clk[5]);
      link_reset_assert(5);
      #(link_reset_ns);
      link_reset_release(5);
      recovery_check(1290 + offset, $sformatf("link reset %0d cycles into a line's egress", offset));
    end

    // core reset in each cycle of a fence crossing and of ingress traffic
    for (int offset = 0; offset < 8; offset++) begin
      background_traffic(29, 4, 1300 + offset);
      fence_issue(offset);
      link_cycles(offset);
      drop_traffic();
      @(negedge core_clk);
      core_reset_assert();
      #(core_reset_ns);
      core_reset_release();
      set_age(16);
      set_group(29, 8'hFF);
      recovery_check(1310 + offset, $sformatf("core reset %0d cycles after a fence", offset));
    end

    // link reset at its minimum length starting in each cycle around a pass for the port and its line
    set_age(0);
    set_group(45, 8'h11);
    for (int offset = -12; offset <= 13; offset++) begin
      logic [46:0]  addr;
      logic [511:0] data;
      logic [46:0]  burst_addr [8];
      logic [511:0] burst_data [8];
      int           target;
      string        label;
      label = $sformatf("link reset %0d cycles from a fence that starts a line to the port", offset);
      addr  = line_address((offset + 12) % 2, 40 + (offset + 12) % 20, 1400);
      data  = random_line_data();
      push_line(1, 45, addr, {64{1'b1}}, data);
      wait_rx_idle(400, label);
      link_cycles(20);
      target = fence_acks[1] + 1;
      if (offset < 0) begin
        fork
          link_reset(4, link_reset_ns);
        join_none
        link_cycles(-offset);
        fence_issue(1);
      end else begin
        fence_issue(1);
        link_cycles(offset);
        fork
          link_reset(4, link_reset_ns);
        join_none
      end
      wait_fence(1, target, 2000, label);
      while (link_pin_low[4])
        @(negedge core_clk);
      link_cycles(30);
      expect_line(0, 45, addr, {64{1'b1}}, data, label);

      // a burst to the port under back-pressure shows whether its credits match its queues
      tx_mode[4]      = MODE_RANDOM;
      tx_ready_pct[4] = 30;
      for (int k = 0; k < 8; k++) begin
        burst_addr[k] = line_address(k % 2, k, 1410 + offset);
        burst_data[k] = random_line_data();
        push_line(2, 45, burst_addr[k], {64{1'b1}}, burst_data[k]);
      end
      wait_rx_idle(1000, label);
      link_cycles(10);
      target = fence_acks[2] + 1;
      fence_issue(2);
      wait_fence(2, target, 2000, label);
      tx_mode[4] = MODE_READY;
      link_cycles(20);
      for (int k = 0; k < 8; k++)
        expect_line(4, 45, burst_addr[k], {64{1'b1}}, burst_data[k], $sformatf("%s: burst line %0d after the reset", label, k));
    end
    barrier("link reset around a pass");
  endtask

  // ============================================================
  // random traffic
  // ============================================================

  task automatic test_random();
    int groups [4];
    set_age(8 + random_below(40));
    for (int i = 0; i < 4; i++) begin
      groups[i] = 32 + i;
      set_group(groups[i], 8'(random32() | 1));
    end
    for (int p = 0; p < 8; p++) begin
      tx_mode[p]      = (random_below(3) == 0) ? MODE_READY : MODE_RANDOM;
      tx_ready_pct[p] = 30 + random_below(70);
      rx_idle_pct[p]  = random_below(60);
    end
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 150; k++) begin
        int p;
        int b;
        logic [46:0] addr;
        p    = random_below(8);
        addr = line_address(random_below(2), random_below(8), 1400 + random_below(3));
        if (random_below(4) == 0) begin
          b = random_below(4);
          push_beat(p, groups[random_below(4)], {addr[46:6], 2'(b), 4'h0}, 16'(random32()), {random32(), random32(), random32(), random32()});
        end else begin
          push_line(p, groups[random_below(4)], addr, random_enables(random_below(100)), random_line_data());
        end
        if (random_below(40) == 0)
          fence_issue(random_below(8));
      end
      wait_rx_idle(20000, "random");
      barrier($sformatf("random round %0d", round), 20000);
    end
  endtask

  // ============================================================
  // run control
  // ============================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_period   = period_from_plusargs();
    link_period   = link_period_from_plusargs();
    core_reset_ns = CORE_RESET_CYCLES * core_period;
    link_reset_ns = LINK_RESET_CYCLES * link_period;
    rng = new(seed);

    model = new();
    model.link_period        = link_period;
    model.fence_cover_cycles = FENCE_COVER_CYCLES;
    cfg_running              = 0;
    core_release_time        = 0.0;
    cfg_release_check        = 0;
    release_fence_check      = 0;
    model.reset_margin       = 40.0 * link_period;
    // A beat can wait in a congested ingress FIFO for long, and a link reset drops it there.
    model.maybe_window       = 2000.0 * link_period;
    model.prune              = !(test_name == "reset_core" || test_name == "reset_link" || test_name == "reset_min");

    // every input driven from time 0
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    core_rst_n       = 1'b0;
    core_pin_low     = 1;
    core_pin_since   = 0.0;
    model_frozen     = 1;
    fence_req_valid  = 1'b0;
    fence_req_source = 3'd0;
    status_watch     = 0;
    order_tag        = 5000;
    fence_ready_seen = 1'b0;
    cfg_awvalid      = 1'b0;
    cfg_awaddr       = '0;
    cfg_wvalid       = 1'b0;
    cfg_wdata        = '0;
    cfg_wstrb        = '0;
    cfg_bready       = 1'b0;
    cfg_arvalid      = 1'b0;
    cfg_araddr       = '0;
    cfg_rready       = 1'b0;
    for (int p = 0; p < 8; p++) begin
      lnk_rst_n[p]       = 1'b0;
      link_pin_low[p]    = 1;
      link_pin_since[p]  = 0.0;
      rx_valid[p]        = 1'b0;
      rx_data[p]         = '0;
      rx_be[p]           = '0;
      rx_addr[p]         = '0;
      rx_group[p]        = '0;
      rx_ready_seen[p]   = 1'b0;
      rx_idle_pct[p]     = 0;
      rx_accepted[p]     = 0;
      rx_valid_cycles[p] = 0;
      rx_first_stall[p]  = -1.0;
      rx_last_accept[p]  = 0.0;
      tx_ready[p]        = 1'b0;
      tx_mode[p]         = MODE_READY;
      tx_ready_pct[p]    = 100;
      tx_valid_seen[p]   = 1'b0;
      tx_beats[p]        = 0;
      tx_writes[p]       = 0;
      tx_last_time[p]    = 0.0;
      fence_acks[p]      = 0;
      fence_captures[p]  = 0;
      fence_latency[p]   = 0;
      fence_ack_time[p]  = 0.0;
      flush_state[p]     = FLUSH_AWAIT_LOW;
      flush_since[p]     = 0.0;
    end
    case (test_name)
      "workload":    watchdog_ns = 30000.0;
      "reset_min":   watchdog_ns = 60000.0;
      "reset_link":  watchdog_ns = 50000.0 + 5.0 * 200.0 * RESET_FENCE_CASES;
      "fence":       watchdog_ns = 70000.0;
      "credit":      watchdog_ns = 70000.0;
      default:       watchdog_ns = 40000.0;
    endcase

    // power-on reset at the minimum length from whatever state the flops hold, released between core edges
    #(core_period * $ceil((core_reset_ns > link_reset_ns ? core_reset_ns : link_reset_ns) / core_period - 0.001));
    for (int p = 0; p < 8; p++)
      link_reset_release(p);
    core_reset_release();
    link_cycles(40);

    note($sformatf("test %s, seed %0d, core period %0.3f ns, link period %0.3f ns", test_name, seed, core_period, link_period));
    case (test_name)
      "workload":     test_workload();
      "holes":        test_holes();
      "sequences":    test_sequences();
      "fence": begin
        test_fence();
        test_fence_status();
        test_fence_order();
      end
      "credit": begin
        test_credit();
        test_line_rates();
      end
      "groups":       test_groups();
      "axi": begin
        test_axi();
        test_age_restart();
      end
      "reset_core":   test_reset_core();
      "reset_link":   test_reset_link();
      "reset_min":    test_reset_min();
      "random":       test_random();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(1.0);
    while ($realtime < watchdog_ns)
      #(1000.0);
    error($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  task automatic finish_run();
    longint delivered;
    delivered = 0;
    for (int p = 0; p < 8; p++)
      delivered += tx_beats[p];
    note($sformatf("%0d beats accepted, %0d writes and %0d beats delivered", model.accepted_beats, model.delivered_writes, delivered));
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    end
    $finish;
  endtask

endmodule
