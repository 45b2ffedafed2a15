// ============================================================
// mce_port.sv  port partition top
// ============================================================

module mce_port
  import mce_pkg::*;
#(
  parameter int PORT_FIFO_DEPTH = 8
) (
  // link side
  input  logic                           lnk_clk,
  input  logic                           lnk_rst_n,
  input  logic                           rx_valid,
  output logic                           rx_ready,
  input  logic [DATA_WIDTH-1:0]          rx_data,
  input  logic [BE_WIDTH-1:0]            rx_be,
  input  logic [ADDR_MSB:BEAT_ADDR_LSB]  rx_addr,
  input  logic [GROUP_WIDTH-1:0]         rx_group,
  output logic                           tx_valid,
  input  logic                           tx_ready,
  output logic [DATA_WIDTH-1:0]          tx_data,
  output logic [ADDR_MSB:DWORD_ADDR_LSB] tx_addr,
  output logic [LENGTH_WIDTH-1:0]        tx_length,
  output logic [DWORD_BE_WIDTH-1:0]      tx_first_be,
  output logic [DWORD_BE_WIDTH-1:0]      tx_last_be,
  output logic [GROUP_WIDTH-1:0]         tx_group,
  output logic                           tx_sop,
  output logic                           tx_eop,

  // core side
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out,
  output logic                           ingress_valid,
  output logic [DATA_WIDTH-1:0]          ingress_data,
  output logic [BE_WIDTH-1:0]            ingress_be,
  output logic [ADDR_MSB:BEAT_ADDR_LSB]  ingress_addr,
  output logic [GROUP_WIDTH-1:0]         ingress_group,
  input  logic                           ingress_ready,
  input  logic                           bus_valid,
  input  logic [DATA_WIDTH-1:0]          bus_data,
  input  logic [BE_WIDTH-1:0]            bus_be,
  input  logic [1:0]                     bus_beat,
  input  logic [ADDR_MSB:LINE_ADDR_LSB]  bus_addr,
  input  logic [GROUP_WIDTH-1:0]         bus_group,
  output logic [CREDIT_HEADER_WIDTH-1:0] credit_header,
  output logic [CREDIT_DATA_WIDTH-1:0]   credit_data,
  output logic [CREDIT_LINE_WIDTH-1:0]   credit_line,
  input  logic                           fence_hold,
  input  logic                           fence_wait,
  output logic                           fence_reply,
  output logic                           link_reset
);

  // Scan chains are stitched by scan insertion.
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ============================================================
  // clocks and resets
  // ============================================================

  logic lnk_root;
  logic lnk_rst;
  logic lnk_rst_next;
  logic core_flush;
  logic core_flush_next;

  mce_port_clock_reset u_clock_reset (
    .lnk_clk         (lnk_clk),
    .lnk_rst_n       (lnk_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .lnk_root        (lnk_root),
    .lnk_rst         (lnk_rst),
    .lnk_rst_next    (lnk_rst_next),
    .core_flush      (core_flush),
    .core_flush_next (core_flush_next)
  );

  assign link_reset = core_flush;

  // ============================================================
  // ingress
  // ============================================================

  mce_port_ingress #(
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_ingress (
    .test_enable   (scan_en),
    .lnk_clk       (lnk_root),
    .lnk_rst       (lnk_rst),
    .lnk_rst_next  (lnk_rst_next),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_be         (rx_be),
    .rx_addr       (rx_addr),
    .rx_group      (rx_group),
    .core_clk      (core_clk),
    .core_rst      (core_flush),
    .core_rst_next (core_flush_next),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_be    (ingress_be),
    .ingress_addr  (ingress_addr),
    .ingress_group (ingress_group),
    .fence_hold    (fence_hold),
    .fence_wait    (fence_wait),
    .fence_reply   (fence_reply)
  );

  // ============================================================
  // egress formatter
  // ============================================================

  logic                    header_push;
  logic [HEADER_WIDTH-1:0] header_write_entry;
  logic                    data_push;
  logic [DATA_WIDTH:0]     data_write_entry;
  logic                    line_done;

  mce_port_formatter u_formatter (
    .clk          (core_clk),
    .rst          (core_flush),
    .test_enable  (scan_en),
    .bus_valid    (bus_valid),
    .bus_data     (bus_data),
    .bus_be       (bus_be),
    .bus_beat     (bus_beat),
    .bus_addr     (bus_addr),
    .bus_group    (bus_group),
    .header_push  (header_push),
    .header_entry (header_write_entry),
    .data_push    (data_push),
    .data_entry   (data_write_entry),
    .line_done    (line_done)
  );

  // ============================================================
  // egress queues
  // ============================================================

  // The drain spends header and data credits before it sends a line, so the
  // queues are never written when full.
  logic                           header_pop;
  logic                           header_empty;
  logic [HEADER_WIDTH-1:0]        header_read_entry;
  logic [CREDIT_HEADER_WIDTH-1:0] header_read_pointer;
  logic                           data_pop;
  logic                           data_empty;
  logic [DATA_WIDTH:0]            data_read_entry;
  logic [CREDIT_DATA_WIDTH-1:0]   data_read_pointer;
  logic                           unused_header_full;
  logic [CREDIT_HEADER_WIDTH-1:0] unused_header_pointer;
  logic [CREDIT_HEADER_WIDTH-1:0] unused_header_write_pointer;
  logic                           unused_data_full;
  logic [CREDIT_DATA_WIDTH-1:0]   unused_data_pointer;
  logic [CREDIT_DATA_WIDTH-1:0]   unused_data_write_pointer;

  mce_async_fifo #(
    .WIDTH (HEADER_WIDTH),
    .DEPTH (HEADER_QUEUE_DEPTH)
  ) u_header_queue (
    .test_enable        (scan_en),
    .write_clk          (core_clk),
    .write_rst          (core_flush),
    .write_push         (header_push),
    .write_data         (header_write_entry),
    .write_full         (unused_header_full),
    .write_read_pointer (header_read_pointer),
    .read_clk           (lnk_root),
    .read_rst           (lnk_rst),
    .read_pop           (header_pop),
    .read_data          (header_read_entry),
    .read_empty         (header_empty),
    .read_pointer       (unused_header_pointer),
    .read_write_pointer (unused_header_write_pointer)
  );

  mce_async_fifo #(
    .WIDTH (DATA_WIDTH + 1),
    .DEPTH (DATA_QUEUE_DEPTH)
  ) u_data_queue (
    .test_enable        (scan_en),
    .write_clk          (core_clk),
    .write_rst          (core_flush),
    .write_push         (data_push),
    .write_data         (data_write_entry),
    .write_full         (unused_data_full),
    .write_read_pointer (data_read_pointer),
    .read_clk           (lnk_root),
    .read_rst           (lnk_rst),
    .read_pop           (data_pop),
    .read_data          (data_read_entry),
    .read_empty         (data_empty),
    .read_pointer       (unused_data_pointer),
    .read_write_pointer (unused_data_write_pointer)
  );

  // ============================================================
  // egress link side
  // ============================================================

  mce_port_egress u_egress (
    .clk          (lnk_root),
    .rst          (lnk_rst),
    .rst_next     (lnk_rst_next),
    .header_empty (header_empty),
    .header_entry (header_read_entry),
    .header_pop   (header_pop),
    .data_empty   (data_empty),
    .data_entry   (data_read_entry),
    .data_pop     (data_pop),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_data      (tx_data),
    .tx_addr      (tx_addr),
    .tx_length    (tx_length),
    .tx_first_be  (tx_first_be),
    .tx_last_be   (tx_last_be),
    .tx_group     (tx_group),
    .tx_sop       (tx_sop),
    .tx_eop       (tx_eop)
  );

  // ============================================================
  // credit return
  // ============================================================

  // The credit registers take the flush one edge early, so every credit port
  // reads 0 in each cycle in which link_reset is high.
  mce_port_credit u_credit (
    .clk                 (core_clk),
    .rst                 (core_flush_next),
    .header_read_pointer (header_read_pointer),
    .data_read_pointer   (data_read_pointer),
    .line_done           (line_done),
    .credit_header       (credit_header),
    .credit_data         (credit_data),
    .credit_line         (credit_line)
  );

endmodule
