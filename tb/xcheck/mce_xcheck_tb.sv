// ============================================================
// mce_xcheck_tb.sv  four-state check of control outputs after reset
// ============================================================

`timescale 1ns/1ps

`define XCHECK_PORT(i) \
  .lnk_clk_``i     (lnk_clk[i]), \
  .lnk_rst_n_``i   (lnk_rst_n[i]), \
  .rx``i``_valid    (rx_valid[i]), \
  .rx``i``_ready    (rx_ready[i]), \
  .rx``i``_data     (rx_data), \
  .rx``i``_be       (rx_be), \
  .rx``i``_addr     (rx_addr), \
  .rx``i``_group    (rx_group), \
  .tx``i``_valid    (tx_valid[i]), \
  .tx``i``_ready    (tx_ready[i]), \
  .tx``i``_data     (tx_data[i]), \
  .tx``i``_addr     (tx_addr[i]), \
  .tx``i``_length   (tx_length[i]), \
  .tx``i``_first_be (tx_first_be[i]), \
  .tx``i``_last_be  (tx_last_be[i]), \
  .tx``i``_group    (tx_group[i]), \
  .tx``i``_sop      (tx_sop[i]), \
  .tx``i``_eop      (tx_eop[i])

module mce_xcheck_tb;

  // reset lengths, clocks and limits
  // The reset lengths default to the specification's minimum low times. The
  // link clocks run at the core period with a different phase each.
  localparam int          CORE_RESET_MIN = 12;
  localparam int          LINK_RESET_MIN = 10;
  localparam real         CORE_PERIOD    = 1.0;
  localparam real         LINK_PERIOD    = 1.0;
  localparam real         SCAN_PERIOD    = 10.0;
  localparam real         LINK_PHASE     = 0.13;
  localparam real         LINK_STEP      = 0.1;
  localparam real         DRIVE_DELAY    = 0.2;
  localparam int          CHECK_DEFAULT  = 300;
  localparam int          READ_TIMEOUT   = 8;
  localparam int          REPORT_LIMIT   = 20;
  localparam logic [11:0] ID_OFFSET      = 12'h000;
  localparam logic [31:0] BLOCK_ID       = 32'h4D43_4501;
  localparam logic [1:0]  RESP_OKAY      = 2'b00;

  int core_reset_cycles;
  int link_reset_cycles;
  int check_cycles;

  // clocks and resets
  logic       core_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       lnk_clk [8];
  logic       core_rst_n;
  logic       lnk_rst_n [8];
  logic       test_mode;
  logic       scan_en;
  logic [39:0] scan_in;
  wire  [39:0] scan_out;

  // link ports
  logic [7:0]   rx_valid;
  wire  [7:0]   rx_ready;
  logic [127:0] rx_data;
  logic [15:0]  rx_be;
  logic [46:4]  rx_addr;
  logic [5:0]   rx_group;
  wire  [7:0]   tx_valid;
  logic [7:0]   tx_ready;
  wire  [127:0] tx_data     [8];
  wire  [46:2]  tx_addr     [8];
  wire  [4:0]   tx_length   [8];
  wire  [3:0]   tx_first_be [8];
  wire  [3:0]   tx_last_be  [8];
  wire  [5:0]   tx_group    [8];
  wire  [7:0]   tx_sop;
  wire  [7:0]   tx_eop;

  // fence and register ports
  logic        fence_req_valid;
  logic [2:0]  fence_req_source;
  wire         fence_req_ready;
  wire         fence_ack_valid;
  wire  [2:0]  fence_ack_source;
  logic        cfg_awvalid;
  wire         cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  wire         cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  wire         cfg_bvalid;
  logic        cfg_bready;
  wire  [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  wire         cfg_arready;
  logic [11:0] cfg_araddr;
  wire         cfg_rvalid;
  logic        cfg_rready;
  wire  [31:0] cfg_rdata;
  wire  [1:0]  cfg_rresp;
  wire         cfg_phase;

  // bench state
  int  errors          = 0;
  int  core_edge       = 0;
  int  release_edge    = 0;
  int  cfg_start_edge  = 0;
  int  read_edge       = 0;
  bit  core_released   = 1'b0;
  bit  cfg_checking    = 1'b0;
  bit  read_done       = 1'b0;
  int  link_edge [8];

  mce_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    `XCHECK_PORT(0),
    `XCHECK_PORT(1),
    `XCHECK_PORT(2),
    `XCHECK_PORT(3),
    `XCHECK_PORT(4),
    `XCHECK_PORT(5),
    `XCHECK_PORT(6),
    `XCHECK_PORT(7),
    .fence_req_valid  (fence_req_valid),
    .fence_req_source (fence_req_source),
    .fence_req_ready  (fence_req_ready),
    .fence_ack_valid  (fence_ack_valid),
    .fence_ack_source (fence_ack_source),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_phase        (cfg_phase)
  );

  // error report
  task automatic report_error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("XCHECK ERROR %s at %0.3f ns", text, $realtime);
    end
  endtask

  task automatic expect_known(input string name, input logic [127:0] value, input string where);
    if ($isunknown(value)) begin
      report_error($sformatf("%s is %0b in the %s", name, value, where));
    end
  endtask

  function automatic string core_where();
    return $sformatf("core cycle after edge R0+%0d", core_edge - release_edge);
  endfunction

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  for (genvar i = 0; i < 8; i++) begin : g_link
    initial begin
      lnk_clk[i] = 1'b0;
      #(LINK_PHASE + LINK_STEP * i);
      forever begin
        lnk_clk[i] = 1'b1;
        #(LINK_PERIOD / 2);
        lnk_clk[i] = 1'b0;
        #(LINK_PERIOD / 2);
      end
    end

    always @(posedge lnk_clk[i]) begin
      link_edge[i]++;
    end

    // link controls
    // rx_ready is decoded from link state, so it is sampled mid-cycle like
    // the flop outputs. The tx header and framing are checked with tx_valid.
    always @(negedge lnk_clk[i]) begin : link_check
      string where;

      where = $sformatf("link %0d cycle after link edge %0d", i, link_edge[i]);
      if (core_released && lnk_rst_n[i] === 1'b1) begin
        expect_known($sformatf("rx%0d_ready", i), rx_ready[i], where);
        expect_known($sformatf("tx%0d_valid", i), tx_valid[i], where);
        if (tx_valid[i] === 1'b1) begin
          expect_known($sformatf("tx%0d_sop", i), tx_sop[i], where);
          expect_known($sformatf("tx%0d_eop", i), tx_eop[i], where);
          expect_known($sformatf("tx%0d_addr", i), tx_addr[i], where);
          expect_known($sformatf("tx%0d_length", i), tx_length[i], where);
          expect_known($sformatf("tx%0d_first_be", i), tx_first_be[i], where);
          expect_known($sformatf("tx%0d_last_be", i), tx_last_be[i], where);
          expect_known($sformatf("tx%0d_group", i), tx_group[i], where);
        end
      end
    end
  end

  // core reset release
  // R0 is the first core edge that samples core_rst_n high.
  always @(posedge core_clk) begin
    core_edge++;
    if (!core_released && core_rst_n === 1'b1) begin
      core_released = 1'b1;
      release_edge  = core_edge;
    end
  end

  // core controls
  // scan_out is tied to 0 before scan insertion, so on RTL it must read 0.
  always @(negedge core_clk) begin
    if (core_released) begin
      expect_known("fence_req_ready", fence_req_ready, core_where());
      expect_known("fence_ack_valid", fence_ack_valid, core_where());
      expect_known("cfg_phase", cfg_phase, core_where());
      if (fence_ack_valid === 1'b1) begin
        expect_known("fence_ack_source", fence_ack_source, core_where());
      end
      if (scan_out !== 40'd0) begin
        report_error($sformatf("scan_out is %0b, not 0, in the %s", scan_out, core_where()));
      end
    end
  end

  // register controls
  // The cfg domain is in reset until cfg_phase first rises, and the master
  // samples nothing before, so its outputs are checked from that cycle on.
  // Responses are checked while their valid is high.
  always @(negedge core_clk) begin
    if (cfg_checking) begin
      expect_known("cfg_awready", cfg_awready, core_where());
      expect_known("cfg_wready", cfg_wready, core_where());
      expect_known("cfg_arready", cfg_arready, core_where());
      expect_known("cfg_bvalid", cfg_bvalid, core_where());
      expect_known("cfg_rvalid", cfg_rvalid, core_where());
      if (cfg_bvalid === 1'b1) begin
        expect_known("cfg_bresp", cfg_bresp, core_where());
      end
      if (cfg_rvalid === 1'b1) begin
        expect_known("cfg_rresp", cfg_rresp, core_where());
        expect_known("cfg_rdata", cfg_rdata, core_where());
      end
    end
  end

  // AXI4-Lite read of ID in the first cfg cycle after reset
  // The master samples in core cycles with cfg_phase high and drives just
  // after the cfg_clk edge that ends them.
  initial begin : cfg_master
    bit accepted;

    wait (core_released);
    do begin
      @(negedge core_clk);
    end while (cfg_phase !== 1'b1);
    cfg_checking   = 1'b1;
    cfg_start_edge = core_edge - release_edge;
    if ($isunknown({cfg_bresp, cfg_rresp, cfg_rdata})) begin
      $display("note: cfg_bresp %b, cfg_rresp %b, cfg_rdata %h with their valid low in the core cycle after edge R0+%0d",
               cfg_bresp, cfg_rresp, cfg_rdata, cfg_start_edge);
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    cfg_arvalid = 1'b1;
    cfg_araddr  = ID_OFFSET;

    for (int step = 0; step < READ_TIMEOUT && !read_done; step++) begin
      do begin
        @(negedge core_clk);
      end while (cfg_phase !== 1'b1);
      accepted = (cfg_arvalid === 1'b1 && cfg_arready === 1'b1);
      if (cfg_rvalid === 1'b1) begin
        read_done = 1'b1;
        read_edge = core_edge + 1 - release_edge;
        expect_known("cfg_rdata of the first read", cfg_rdata, core_where());
        expect_known("cfg_rresp of the first read", cfg_rresp, core_where());
        if (!$isunknown({cfg_rdata, cfg_rresp}) && (cfg_rdata !== BLOCK_ID || cfg_rresp !== RESP_OKAY)) begin
          report_error($sformatf("first read of ID returned %h with response %b", cfg_rdata, cfg_rresp));
        end
      end
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (accepted) begin
        cfg_arvalid = 1'b0;
      end
    end
  end

  // stimulus and run length
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = CORE_RESET_MIN;
    end
    if (!$value$plusargs("link_reset_cycles=%d", link_reset_cycles)) begin
      link_reset_cycles = LINK_RESET_MIN;
    end
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = CHECK_DEFAULT;
    end

    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    rx_valid         = '0;
    rx_data          = '0;
    rx_be            = '0;
    rx_addr          = '0;
    rx_group         = '0;
    tx_ready         = '1;
    fence_req_valid  = 1'b0;
    fence_req_source = '0;
    cfg_awvalid      = 1'b0;
    cfg_awaddr       = '0;
    cfg_wvalid       = 1'b0;
    cfg_wdata        = '0;
    cfg_wstrb        = '0;
    cfg_bready       = 1'b1;
    cfg_arvalid      = 1'b0;
    cfg_araddr       = '0;
    cfg_rready       = 1'b1;

    // resets
    // Every pin goes low at time 0, so the pulses cover exactly their
    // length in clock edges. A length of 0 leaves the pin high.
    core_rst_n = (core_reset_cycles == 0);
    for (int i = 0; i < 8; i++) begin
      lnk_rst_n[i] = (link_reset_cycles == 0);
    end
    fork
      begin
        #(core_reset_cycles * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      begin
        #(link_reset_cycles * LINK_PERIOD);
        for (int i = 0; i < 8; i++) begin
          lnk_rst_n[i] = 1'b1;
        end
      end
    join

    wait (core_released);
    repeat (check_cycles) begin
      @(posedge core_clk);
    end

    // verdict
    if (!cfg_checking) begin
      errors++;
      $display("XCHECK ERROR cfg_phase never rose after reset");
    end else if (!read_done) begin
      errors++;
      $display("XCHECK ERROR the first read was not answered within %0d cfg_clk edges", READ_TIMEOUT);
    end
    if (errors > REPORT_LIMIT) begin
      $display("XCHECK ERROR %0d more unknown samples not listed", errors - REPORT_LIMIT);
    end
    if (errors == 0) begin
      $display("XCHECK PASS: control outputs known for %0d core cycles after a %0d-cycle core and %0d-cycle link reset; cfg outputs checked from the cycle after edge R0+%0d; ID read answered %h OKAY, taken on edge R0+%0d",
               check_cycles, core_reset_cycles, link_reset_cycles, cfg_start_edge, cfg_rdata, read_edge);
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown or wrong samples on control outputs after a %0d-cycle core and %0d-cycle link reset",
             errors, core_reset_cycles, link_reset_cycles);
    $fatal(1, "xcheck failed");
  end

endmodule

`undef XCHECK_PORT
