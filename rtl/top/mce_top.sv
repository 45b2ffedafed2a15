// ============================================================
// mce_top.sv  multicast write-combining engine top level
// ============================================================

module mce_top
  import mce_pkg::CREDIT_LINE_WIDTH;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,

  // link clocks and resets
  input  logic         lnk_clk_0,
  input  logic         lnk_clk_1,
  input  logic         lnk_clk_2,
  input  logic         lnk_clk_3,
  input  logic         lnk_clk_4,
  input  logic         lnk_clk_5,
  input  logic         lnk_clk_6,
  input  logic         lnk_clk_7,
  input  logic         lnk_rst_n_0,
  input  logic         lnk_rst_n_1,
  input  logic         lnk_rst_n_2,
  input  logic         lnk_rst_n_3,
  input  logic         lnk_rst_n_4,
  input  logic         lnk_rst_n_5,
  input  logic         lnk_rst_n_6,
  input  logic         lnk_rst_n_7,

  // port 0 link
  input  logic         rx0_valid,
  output logic         rx0_ready,
  input  logic [127:0] rx0_data,
  input  logic [15:0]  rx0_be,
  input  logic [46:4]  rx0_addr,
  input  logic [5:0]   rx0_group,
  output logic         tx0_valid,
  input  logic         tx0_ready,
  output logic [127:0] tx0_data,
  output logic [46:2]  tx0_addr,
  output logic [4:0]   tx0_length,
  output logic [3:0]   tx0_first_be,
  output logic [3:0]   tx0_last_be,
  output logic [5:0]   tx0_group,
  output logic         tx0_sop,
  output logic         tx0_eop,

  // port 1 link
  input  logic         rx1_valid,
  output logic         rx1_ready,
  input  logic [127:0] rx1_data,
  input  logic [15:0]  rx1_be,
  input  logic [46:4]  rx1_addr,
  input  logic [5:0]   rx1_group,
  output logic         tx1_valid,
  input  logic         tx1_ready,
  output logic [127:0] tx1_data,
  output logic [46:2]  tx1_addr,
  output logic [4:0]   tx1_length,
  output logic [3:0]   tx1_first_be,
  output logic [3:0]   tx1_last_be,
  output logic [5:0]   tx1_group,
  output logic         tx1_sop,
  output logic         tx1_eop,

  // port 2 link
  input  logic         rx2_valid,
  output logic         rx2_ready,
  input  logic [127:0] rx2_data,
  input  logic [15:0]  rx2_be,
  input  logic [46:4]  rx2_addr,
  input  logic [5:0]   rx2_group,
  output logic         tx2_valid,
  input  logic         tx2_ready,
  output logic [127:0] tx2_data,
  output logic [46:2]  tx2_addr,
  output logic [4:0]   tx2_length,
  output logic [3:0]   tx2_first_be,
  output logic [3:0]   tx2_last_be,
  output logic [5:0]   tx2_group,
  output logic         tx2_sop,
  output logic         tx2_eop,

  // port 3 link
  input  logic         rx3_valid,
  output logic         rx3_ready,
  input  logic [127:0] rx3_data,
  input  logic [15:0]  rx3_be,
  input  logic [46:4]  rx3_addr,
  input  logic [5:0]   rx3_group,
  output logic         tx3_valid,
  input  logic         tx3_ready,
  output logic [127:0] tx3_data,
  output logic [46:2]  tx3_addr,
  output logic [4:0]   tx3_length,
  output logic [3:0]   tx3_first_be,
  output logic [3:0]   tx3_last_be,
  output logic [5:0]   tx3_group,
  output logic         tx3_sop,
  output logic         tx3_eop,

  // port 4 link
  input  logic         rx4_valid,
  output logic         rx4_ready,
  input  logic [127:0] rx4_data,
  input  logic [15:0]  rx4_be,
  input  logic [46:4]  rx4_addr,
  input  logic [5:0]   rx4_group,
  output logic         tx4_valid,
  input  logic         tx4_ready,
  output logic [127:0] tx4_data,
  output logic [46:2]  tx4_addr,
  output logic [4:0]   tx4_length,
  output logic [3:0]   tx4_first_be,
  output logic [3:0]   tx4_last_be,
  output logic [5:0]   tx4_group,
  output logic         tx4_sop,
  output logic         tx4_eop,

  // port 5 link
  input  logic         rx5_valid,
  output logic         rx5_ready,
  input  logic [127:0] rx5_data,
  input  logic [15:0]  rx5_be,
  input  logic [46:4]  rx5_addr,
  input  logic [5:0]   rx5_group,
  output logic         tx5_valid,
  input  logic         tx5_ready,
  output logic [127:0] tx5_data,
  output logic [46:2]  tx5_addr,
  output logic [4:0]   tx5_length,
  output logic [3:0]   tx5_first_be,
  output logic [3:0]   tx5_last_be,
  output logic [5:0]   tx5_group,
  output logic         tx5_sop,
  output logic         tx5_eop,

  // port 6 link
  input  logic         rx6_valid,
  output logic         rx6_ready,
  input  logic [127:0] rx6_data,
  input  logic [15:0]  rx6_be,
  input  logic [46:4]  rx6_addr,
  input  logic [5:0]   rx6_group,
  output logic         tx6_valid,
  input  logic         tx6_ready,
  output logic [127:0] tx6_data,
  output logic [46:2]  tx6_addr,
  output logic [4:0]   tx6_length,
  output logic [3:0]   tx6_first_be,
  output logic [3:0]   tx6_last_be,
  output logic [5:0]   tx6_group,
  output logic         tx6_sop,
  output logic         tx6_eop,

  // port 7 link
  input  logic         rx7_valid,
  output logic         rx7_ready,
  input  logic [127:0] rx7_data,
  input  logic [15:0]  rx7_be,
  input  logic [46:4]  rx7_addr,
  input  logic [5:0]   rx7_group,
  output logic         tx7_valid,
  input  logic         tx7_ready,
  output logic [127:0] tx7_data,
  output logic [46:2]  tx7_addr,
  output logic [4:0]   tx7_length,
  output logic [3:0]   tx7_first_be,
  output logic [3:0]   tx7_last_be,
  output logic [5:0]   tx7_group,
  output logic         tx7_sop,
  output logic         tx7_eop,

  // fence interface
  input  logic         fence_req_valid,
  input  logic [2:0]   fence_req_source,
  output logic         fence_req_ready,
  output logic         fence_ack_valid,
  output logic [2:0]   fence_ack_source,

  // AXI4-Lite registers
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_phase
);

  // clocks and resets
  logic                   core_root;
  logic                   cfg_root;
  logic                   core_rst;
  logic                   cfg_rst;
  logic [7:0]             port_rst_n;

  // ingress heads
  logic [7:0]             ingress_valid;
  logic [7:0][127:0]      ingress_data;
  logic [7:0][15:0]       ingress_be;
  logic [7:0][46:4]       ingress_addr;
  logic [7:0][5:0]        ingress_group;
  logic [7:0]             ingress_ready;

  // partition returns
  logic [7:0][4:0]                   credit_header;
  logic [7:0][5:0]                   credit_data;
  logic [7:0][CREDIT_LINE_WIDTH-1:0] credit_line;
  logic [7:0]                        link_reset;
  logic [7:0][4:0]                   credit_header_q;
  logic [7:0][5:0]                   credit_data_q;
  logic [7:0][CREDIT_LINE_WIDTH-1:0] credit_line_q;
  logic [7:0]                        link_reset_q;
  logic [7:0]                        fence_reply;

  // fence
  logic [7:0]             fence_hold;
  logic [7:0]             fence_wait;
  logic [7:0]             fence_evict;
  logic [7:0]             fence_pending;
  logic [7:0]             xbar_busy_src;
  logic [1:0][7:0]        bank_busy_src;
  logic [7:0]             drain_busy_src;

  // B1
  logic [1:0][1:0]        b1_valid;
  logic [1:0][1:0][2:0]   b1_port;
  logic [1:0][1:0][127:0] b1_data;
  logic [1:0][1:0][15:0]  b1_be;
  logic [1:0][1:0][46:4]  b1_addr;
  logic [1:0][1:0][5:0]   b1_group;
  logic [1:0]             bank_hold;

  // drain buffers, four in each bank
  logic [1:0][3:0]        dbuf_new;
  logic [1:0][3:0][5:0]   dbuf_group;
  logic [1:0][3:0][46:6]  dbuf_addr;
  logic [1:0][3:0][7:0]   dbuf_srcmask;
  logic [1:0][3:0][3:0]   dbuf_nwrites;
  logic [1:0][3:0][3:0]   dbuf_nbeats;
  logic [1:0][3:0]        dbuf_free;
  logic [1:0]             dbuf_rd_valid;
  logic [1:0][1:0]        dbuf_rd_buf;
  logic [1:0][1:0]        dbuf_rd_beat;
  logic [1:0][127:0]      dbuf_rd_data;
  logic [1:0][15:0]       dbuf_rd_be;
  logic [7:0]             buffer_occupied;

  // broadcast bus
  logic [7:0]             bus_valid;
  logic [127:0]           bus_data;
  logic [15:0]            bus_be;
  logic [1:0]             bus_beat;
  logic [46:6]            bus_addr;
  logic [5:0]             bus_group;

  // registers
  logic [63:0][7:0]       group_mask;
  logic [15:0]            age_period;
  logic                   age_restart;

  // clock and reset roots
  mce_clock_reset u_clock_reset (
    .core_clk   (core_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .core_root  (core_root),
    .cfg_root   (cfg_root),
    .core_rst   (core_rst),
    .cfg_rst    (cfg_rst),
    .port_rst_n (port_rst_n),
    .cfg_phase  (cfg_phase)
  );

  // port partition 0
  mce_port u_port_0 (
    .lnk_clk       (lnk_clk_0),
    .lnk_rst_n     (lnk_rst_n_0),
    .rx_valid      (rx0_valid),
    .rx_ready      (rx0_ready),
    .rx_data       (rx0_data),
    .rx_be         (rx0_be),
    .rx_addr       (rx0_addr),
    .rx_group      (rx0_group),
    .tx_valid      (tx0_valid),
    .tx_ready      (tx0_ready),
    .tx_data       (tx0_data),
    .tx_addr       (tx0_addr),
    .tx_length     (tx0_length),
    .tx_first_be   (tx0_first_be),
    .tx_last_be    (tx0_last_be),
    .tx_group      (tx0_group),
    .tx_sop        (tx0_sop),
    .tx_eop        (tx0_eop),
    .core_clk      (core_root),
    .core_rst_n    (port_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .ingress_valid (ingress_valid[0]),
    .ingress_data  (ingress_data[0]),
    .ingress_be    (ingress_be[0]),
    .ingress_addr  (ingress_addr[0]),
    .ingress_group (ingress_group[0]),
    .ingress_ready (ingress_ready[0]),
    .bus_valid     (bus_valid[0]),
    .bus_data      (bus_data),
    .bus_be        (bus_be),
    .bus_beat      (bus_beat),
    .bus_addr      (bus_addr),
    .bus_group     (bus_group),
    .credit_header (credit_header[0]),
    .credit_data   (credit_data[0]),
    .credit_line   (credit_line[0]),
    .fence_hold    (fence_hold[0]),
    .fence_wait    (fence_wait[0]),
    .fence_reply   (fence_reply[0]),
    .link_reset    (link_reset[0])
  );

  // port partition 1
  mce_port u_port_1 (
    .lnk_clk       (lnk_clk_1),
    .lnk_rst_n     (lnk_rst_n_1),
    .rx_valid      (rx1_valid),
    .rx_ready      (rx1_ready),
    .rx_data       (rx1_data),
    .rx_be         (rx1_be),
    .rx_addr       (rx1_addr),
    .rx_group      (rx1_group),
    .tx_valid      (tx1_valid),
    .tx_ready      (tx1_ready),
    .tx_data       (tx1_data),
    .tx_addr       (tx1_addr),
    .tx_length     (tx1_length),
    .tx_first_be   (tx1_first_be),
    .tx_last_be    (tx1_last_be),
    .tx_group      (tx1_group),
    .tx_sop        (tx1_sop),
    .tx_eop        (tx1_eop),
    .core_clk      (core_root),
    .core_rst_n    (port_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .ingress_valid (ingress_valid[1]),
    .ingress_data  (ingress_data[1]),
    .ingress_be    (ingress_be[1]),
    .ingress_addr  (ingress_addr[1]),
    .ingress_group (ingress_group[1]),
    .ingress_ready (ingress_ready[1]),
    .bus_valid     (bus_valid[1]),
    .bus_data      (bus_data),
    .bus_be        (bus_be),
    .bus_beat      (bus_beat),
    .bus_addr      (bus_addr),
    .bus_group     (bus_group),
    .credit_header (credit_header[1]),
    .credit_data   (credit_data[1]),
    .credit_line   (credit_line[1]),
    .fence_hold    (fence_hold[1]),
    .fence_wait    (fence_wait[1]),
    .fence_reply   (fence_reply[1]),
    .link_reset    (link_reset[1])
  );

  // port partition 2
  mce_port u_port_2 (
    .lnk_clk       (lnk_clk_2),
    .lnk_rst_n     (lnk_rst_n_2),
    .rx_valid      (rx2_valid),
    .rx_ready      (rx2_ready),
    .rx_data       (rx2_data),
    .rx_be         (rx2_be),
    .rx_addr       (rx2_addr),
    .rx_group      (rx2_group),
    .tx_valid      (tx2_valid),
    .tx_ready      (tx2_ready),
    .tx_data       (tx2_data),
    .tx_addr       (tx2_addr),
    .tx_length     (tx2_length),
    .tx_first_be   (tx2_first_be),
    .tx_last_be    (tx2_last_be),
    .tx_group      (tx2_group),
    .tx_sop        (tx2_sop),
    .tx_eop        (tx2_eop),
    .core_clk      (core_root),
    .core_rst_n    (port_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .ingress_valid (ingress_valid[2]),
    .ingress_data  (ingress_data[2]),
    .ingress_be    (ingress_be[2]),
    .ingress_addr  (ingress_addr[2]),
    .ingress_group (ingress_group[2]),
    .ingress_ready (ingress_ready[2]),
    .bus_valid     (bus_valid[2]),
    .bus_data      (bus_data),
    .bus_be        (bus_be),
    .bus_beat      (bus_beat),
    .bus_addr      (bus_addr),
    .bus_group     (bus_group),
    .credit_header (credit_header[2]),
    .credit_data   (credit_data[2]),
    .credit_line   (credit_line[2]),
    .fence_hold    (fence_hold[2]),
    .fence_wait    (fence_wait[2]),
    .fence_reply   (fence_reply[2]),
    .link_reset    (link_reset[2])
  );

  // port partition 3
  mce_port u_port_3 (
    .lnk_clk       (lnk_clk_3),
    .lnk_rst_n     (lnk_rst_n_3),
    .rx_valid      (rx3_valid),
    .rx_ready      (rx3_ready),
    .rx_data       (rx3_data),
    .rx_be         (rx3_be),
    .rx_addr       (rx3_addr),
    .rx_group      (rx3_group),
    .tx_valid      (tx3_valid),
    .tx_ready      (tx3_ready),
    .tx_data       (tx3_data),
    .tx_addr       (tx3_addr),
    .tx_length     (tx3_length),
    .tx_first_be   (tx3_first_be),
    .tx_last_be    (tx3_last_be),
    .tx_group      (tx3_group),
    .tx_sop        (tx3_sop),
    .tx_eop        (tx3_eop),
    .core_clk      (core_root),
    .core_rst_n    (port_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .ingress_valid (ingress_valid[3]),
    .ingress_data  (ingress_data[3]),
    .ingress_be    (ingress_be[3]),
    .ingress_addr  (ingress_addr[3]),
    .ingress_group (ingress_group[3]),
    .ingress_ready (ingress_ready[3]),
    .bus_valid     (bus_valid[3]),
    .bus_data      (bus_data),
    .bus_be        (bus_be),
    .bus_beat      (bus_beat),
    .bus_addr      (bus_addr),
    .bus_group     (bus_group),
    .credit_header (credit_header[3]),
    .credit_data   (credit_data[3]),
    .credit_line   (credit_line[3]),
    .fence_hold    (fence_hold[3]),
    .fence_wait    (fence_wait[3]),
    .fence_reply   (fence_reply[3]),
    .link_reset    (link_reset[3])
  );

  // port partition 4
  mce_port u_port_4 (
    .lnk_clk       (lnk_clk_4),
    .lnk_rst_n     (lnk_rst_n_4),
    .rx_valid      (rx4_valid),
    .rx_ready      (rx4_ready),
    .rx_data       (rx4_data),
    .rx_be         (rx4_be),
    .rx_addr       (rx4_addr),
    .rx_group      (rx4_group),
    .tx_valid      (tx4_valid),
    .tx_ready      (tx4_ready),
    .tx_data       (tx4_data),
    .tx_addr       (tx4_addr),
    .tx_length     (tx4_length),
    .tx_first_be   (tx4_first_be),
    .tx_last_be    (tx4_last_be),
    .tx_group      (tx4_group),
    .tx_sop        (tx4_sop),
    .tx_eop        (tx4_eop),
    .core_clk      (core_root),
    .core_rst_n    (port_rst_n[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .ingress_valid (ingress_valid[4]),
    .ingress_data  (ingress_data[4]),
    .ingress_be    (ingress_be[4]),
    .ingress_addr  (ingress_addr[4]),
    .ingress_group (ingress_group[4]),
    .ingress_ready (ingress_ready[4]),
    .bus_valid     (bus_valid[4]),
    .bus_data      (bus_data),
    .bus_be        (bus_be),
    .bus_beat      (bus_beat),
    .bus_addr      (bus_addr),
    .bus_group     (bus_group),
    .credit_header (credit_header[4]),
    .credit_data   (credit_data[4]),
    .credit_line   (credit_line[4]),
    .fence_hold    (fence_hold[4]),
    .fence_wait    (fence_wait[4]),
    .fence_reply   (fence_reply[4]),
    .link_reset    (link_reset[4])
  );

  // port partition 5
  mce_port u_port_5 (
    .lnk_clk       (lnk_clk_5),
    .lnk_rst_n     (lnk_rst_n_5),
    .rx_valid      (rx5_valid),
    .rx_ready      (rx5_ready),
    .rx_data       (rx5_data),
    .rx_be         (rx5_be),
    .rx_addr       (rx5_addr),
    .rx_group      (rx5_group),
    .tx_valid      (tx5_valid),
    .tx_ready      (tx5_ready),
    .tx_data       (tx5_data),
    .tx_addr       (tx5_addr),
    .tx_length     (tx5_length),
    .tx_first_be   (tx5_first_be),
    .tx_last_be    (tx5_last_be),
    .tx_group      (tx5_group),
    .tx_sop        (tx5_sop),
    .tx_eop        (tx5_eop),
    .core_clk      (core_root),
    .core_rst_n    (port_rst_n[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .ingress_valid (ingress_valid[5]),
    .ingress_data  (ingress_data[5]),
    .ingress_be    (ingress_be[5]),
    .ingress_addr  (ingress_addr[5]),
    .ingress_group (ingress_group[5]),
    .ingress_ready (ingress_ready[5]),
    .bus_valid     (bus_valid[5]),
    .bus_data      (bus_data),
    .bus_be        (bus_be),
    .bus_beat      (bus_beat),
    .bus_addr      (bus_addr),
    .bus_group     (bus_group),
    .credit_header (credit_header[5]),
    .credit_data   (credit_data[5]),
    .credit_line   (credit_line[5]),
    .fence_hold    (fence_hold[5]),
    .fence_wait    (fence_wait[5]),
    .fence_reply   (fence_reply[5]),
    .link_reset    (link_reset[5])
  );

  // port partition 6
  mce_port u_port_6 (
    .lnk_clk       (lnk_clk_6),
    .lnk_rst_n     (lnk_rst_n_6),
    .rx_valid      (rx6_valid),
    .rx_ready      (rx6_ready),
    .rx_data       (rx6_data),
    .rx_be         (rx6_be),
    .rx_addr       (rx6_addr),
    .rx_group      (rx6_group),
    .tx_valid      (tx6_valid),
    .tx_ready      (tx6_ready),
    .tx_data       (tx6_data),
    .tx_addr       (tx6_addr),
    .tx_length     (tx6_length),
    .tx_first_be   (tx6_first_be),
    .tx_last_be    (tx6_last_be),
    .tx_group      (tx6_group),
    .tx_sop        (tx6_sop),
    .tx_eop        (tx6_eop),
    .core_clk      (core_root),
    .core_rst_n    (port_rst_n[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:32]),
    .scan_out      (scan_out[35:32]),
    .ingress_valid (ingress_valid[6]),
    .ingress_data  (ingress_data[6]),
    .ingress_be    (ingress_be[6]),
    .ingress_addr  (ingress_addr[6]),
    .ingress_group (ingress_group[6]),
    .ingress_ready (ingress_ready[6]),
    .bus_valid     (bus_valid[6]),
    .bus_data      (bus_data),
    .bus_be        (bus_be),
    .bus_beat      (bus_beat),
    .bus_addr      (bus_addr),
    .bus_group     (bus_group),
    .credit_header (credit_header[6]),
    .credit_data   (credit_data[6]),
    .credit_line   (credit_line[6]),
    .fence_hold    (fence_hold[6]),
    .fence_wait    (fence_wait[6]),
    .fence_reply   (fence_reply[6]),
    .link_reset    (link_reset[6])
  );

  // port partition 7
  mce_port u_port_7 (
    .lnk_clk       (lnk_clk_7),
    .lnk_rst_n     (lnk_rst_n_7),
    .rx_valid      (rx7_valid),
    .rx_ready      (rx7_ready),
    .rx_data       (rx7_data),
    .rx_be         (rx7_be),
    .rx_addr       (rx7_addr),
    .rx_group      (rx7_group),
    .tx_valid      (tx7_valid),
    .tx_ready      (tx7_ready),
    .tx_data       (tx7_data),
    .tx_addr       (tx7_addr),
    .tx_length     (tx7_length),
    .tx_first_be   (tx7_first_be),
    .tx_last_be    (tx7_last_be),
    .tx_group      (tx7_group),
    .tx_sop        (tx7_sop),
    .tx_eop        (tx7_eop),
    .core_clk      (core_root),
    .core_rst_n    (port_rst_n[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:36]),
    .scan_out      (scan_out[39:36]),
    .ingress_valid (ingress_valid[7]),
    .ingress_data  (ingress_data[7]),
    .ingress_be    (ingress_be[7]),
    .ingress_addr  (ingress_addr[7]),
    .ingress_group (ingress_group[7]),
    .ingress_ready (ingress_ready[7]),
    .bus_valid     (bus_valid[7]),
    .bus_data      (bus_data),
    .bus_be        (bus_be),
    .bus_beat      (bus_beat),
    .bus_addr      (bus_addr),
    .bus_group     (bus_group),
    .credit_header (credit_header[7]),
    .credit_data   (credit_data[7]),
    .credit_line   (credit_line[7]),
    .fence_hold    (fence_hold[7]),
    .fence_wait    (fence_wait[7]),
    .fence_reply   (fence_reply[7]),
    .link_reset    (link_reset[7])
  );

  // The top's own chains are stitched at scan insertion.
  assign scan_out[7:0] = 8'd0;

  // partition returns, registered on arrival
  // A port counts as in link reset until its partition says otherwise.
  always_ff @(posedge core_root) begin
    if (core_rst) begin
      credit_header_q <= '0;
      credit_data_q   <= '0;
      credit_line_q   <= '0;
      link_reset_q    <= 8'hff;
    end else begin
      credit_header_q <= credit_header;
      credit_data_q   <= credit_data;
      credit_line_q   <= credit_line;
      link_reset_q    <= link_reset;
    end
  end

  // crossbar
  mce_crossbar u_crossbar (
    .clk           (core_root),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .ingress_be    (ingress_be),
    .ingress_addr  (ingress_addr),
    .ingress_group (ingress_group),
    .ingress_ready (ingress_ready),
    .bank_hold     (bank_hold),
    .b1_valid      (b1_valid),
    .b1_port       (b1_port),
    .b1_data       (b1_data),
    .b1_be         (b1_be),
    .b1_addr       (b1_addr),
    .b1_group      (b1_group),
    .xbar_busy_src (xbar_busy_src)
  );

  // combining bank 0
  mce_bank #(
    .BANK    (1'b0),
    .BUFFERS (4)
  ) u_bank_0 (
    .clk           (core_root),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .b1_valid      (b1_valid[0]),
    .b1_port       (b1_port[0]),
    .b1_data       (b1_data[0]),
    .b1_be         (b1_be[0]),
    .b1_addr       (b1_addr[0]),
    .b1_group      (b1_group[0]),
    .bank_hold     (bank_hold[0]),
    .age_period    (age_period),
    .age_restart   (age_restart),
    .fence_evict   (fence_evict),
    .bank_busy_src (bank_busy_src[0]),
    .dbuf_new      (dbuf_new[0]),
    .dbuf_group    (dbuf_group[0]),
    .dbuf_addr     (dbuf_addr[0]),
    .dbuf_srcmask  (dbuf_srcmask[0]),
    .dbuf_nwrites  (dbuf_nwrites[0]),
    .dbuf_nbeats   (dbuf_nbeats[0]),
    .dbuf_free     (dbuf_free[0]),
    .dbuf_rd_valid (dbuf_rd_valid[0]),
    .dbuf_rd_buf   (dbuf_rd_buf[0]),
    .dbuf_rd_beat  (dbuf_rd_beat[0]),
    .dbuf_rd_data  (dbuf_rd_data[0]),
    .dbuf_rd_be    (dbuf_rd_be[0])
  );

  // combining bank 1
  mce_bank #(
    .BANK    (1'b1),
    .BUFFERS (4)
  ) u_bank_1 (
    .clk           (core_root),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .b1_valid      (b1_valid[1]),
    .b1_port       (b1_port[1]),
    .b1_data       (b1_data[1]),
    .b1_be         (b1_be[1]),
    .b1_addr       (b1_addr[1]),
    .b1_group      (b1_group[1]),
    .bank_hold     (bank_hold[1]),
    .age_period    (age_period),
    .age_restart   (age_restart),
    .fence_evict   (fence_evict),
    .bank_busy_src (bank_busy_src[1]),
    .dbuf_new      (dbuf_new[1]),
    .dbuf_group    (dbuf_group[1]),
    .dbuf_addr     (dbuf_addr[1]),
    .dbuf_srcmask  (dbuf_srcmask[1]),
    .dbuf_nwrites  (dbuf_nwrites[1]),
    .dbuf_nbeats   (dbuf_nbeats[1]),
    .dbuf_free     (dbuf_free[1]),
    .dbuf_rd_valid (dbuf_rd_valid[1]),
    .dbuf_rd_buf   (dbuf_rd_buf[1]),
    .dbuf_rd_beat  (dbuf_rd_beat[1]),
    .dbuf_rd_data  (dbuf_rd_data[1]),
    .dbuf_rd_be    (dbuf_rd_be[1])
  );

  // drain and broadcast bus
  mce_drain #(
    .BANK_BUFFERS (4)
  ) u_drain (
    .clk             (core_root),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .dbuf_new        (dbuf_new),
    .dbuf_group      (dbuf_group),
    .dbuf_addr       (dbuf_addr),
    .dbuf_srcmask    (dbuf_srcmask),
    .dbuf_nwrites    (dbuf_nwrites),
    .dbuf_nbeats     (dbuf_nbeats),
    .dbuf_free       (dbuf_free),
    .dbuf_rd_valid   (dbuf_rd_valid),
    .dbuf_rd_buf     (dbuf_rd_buf),
    .dbuf_rd_beat    (dbuf_rd_beat),
    .dbuf_rd_data    (dbuf_rd_data),
    .dbuf_rd_be      (dbuf_rd_be),
    .credit_header   (credit_header_q),
    .credit_data     (credit_data_q),
    .credit_line     (credit_line_q),
    .link_reset      (link_reset_q),
    .group_mask      (group_mask),
    .bus_valid       (bus_valid),
    .bus_data        (bus_data),
    .bus_be          (bus_be),
    .bus_beat        (bus_beat),
    .bus_addr        (bus_addr),
    .bus_group       (bus_group),
    .drain_busy_src  (drain_busy_src),
    .buffer_occupied (buffer_occupied)
  );

  // fence unit
  // The partition replies enter the answer register directly, which is
  // their arrival register at the top. One more stage would break the
  // four-cycle answer for a source that holds nothing.
  mce_fence u_fence (
    .clk              (core_root),
    .rst              (core_rst),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .fence_req_valid  (fence_req_valid),
    .fence_req_source (fence_req_source),
    .fence_req_ready  (fence_req_ready),
    .fence_ack_valid  (fence_ack_valid),
    .fence_ack_source (fence_ack_source),
    .fence_hold       (fence_hold),
    .fence_wait       (fence_wait),
    .fence_evict      (fence_evict),
    .fence_pending    (fence_pending),
    .fence_reply      (fence_reply),
    .xbar_busy_src    (xbar_busy_src),
    .bank_0_busy_src  (bank_busy_src[0]),
    .bank_1_busy_src  (bank_busy_src[1]),
    .drain_busy_src   (drain_busy_src)
  );

  // registers
  mce_regs u_regs (
    .clk               (cfg_root),
    .rst               (cfg_rst),
    .scan_en           (scan_en),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .status_link_reset (link_reset_q),
    .status_fence      (fence_pending),
    .status_buffers    (buffer_occupied),
    .group_mask        (group_mask),
    .age_period        (age_period),
    .age_restart       (age_restart)
  );

endmodule
