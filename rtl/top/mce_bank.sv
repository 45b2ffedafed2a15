// ============================================================
// mce_bank.sv  combining bank with its SRAMs and drain buffers
// ============================================================

module mce_bank #(
  parameter logic BANK    = 1'b0,
  parameter int   BUFFERS = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [1:0]                 b1_valid,
  input  logic [1:0][2:0]            b1_port,
  input  logic [1:0][127:0]          b1_data,
  input  logic [1:0][15:0]           b1_be,
  input  logic [1:0][46:4]           b1_addr,
  input  logic [1:0][5:0]            b1_group,
  output logic                       bank_hold,

  input  logic [15:0]                age_period,
  input  logic                       age_restart,
  input  logic [7:0]                 fence_evict,
  output logic [7:0]                 bank_busy_src,

  output logic [BUFFERS-1:0]         dbuf_new,
  output logic [BUFFERS-1:0][5:0]    dbuf_group,
  output logic [BUFFERS-1:0][46:6]   dbuf_addr,
  output logic [BUFFERS-1:0][7:0]    dbuf_srcmask,
  output logic [BUFFERS-1:0][3:0]    dbuf_nwrites,
  output logic [BUFFERS-1:0][3:0]    dbuf_nbeats,
  input  logic [BUFFERS-1:0]         dbuf_free,

  // the beat read is combinational, the drain qualifies it with its own valid
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       dbuf_rd_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [$clog2(BUFFERS)-1:0] dbuf_rd_buf,
  input  logic [1:0]                 dbuf_rd_beat,
  output logic [127:0]               dbuf_rd_data,
  output logic [15:0]                dbuf_rd_be
);

  // pair in B2
  logic [1:0]        pair_valid;
  logic [1:0][2:0]   pair_port;
  logic [1:0][127:0] pair_data;
  logic [1:0][15:0]  pair_be;

  // slot 1 is always in slot 0's line, so only its beat number is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][46:4]  pair_addr;
  logic [1:0][5:0]   pair_group;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0]        pair_src;
  logic [46:7]       entry_line;
  logic [5:0]        entry_group;

  // open line
  logic              hit;
  logic              same_index;
  logic              fill_match;
  logic              line_evict_want;
  logic              line_valid;
  logic [511:0]      line_data;
  logic [63:0]       line_be;
  logic [33:0]       line_tag;
  logic [5:0]        line_index;
  logic [5:0]        line_group;
  logic [7:0]        line_srcmask;
  logic [1:0]        line_age_ticked;
  logic              line_expired_ticked;
  logic [7:0]        line_src;

  // schedule
  logic              take;
  logic              switch_line;
  logic              switch_wb;
  logic              write_slot;
  logic              line_evict;
  logic              pick_issue;
  logic              fill_return;
  logic              keep;
  logic              command_ce;
  logic              command_we;
  logic [5:0]        command_index;
  logic [7:0]        fence_mask;

  // rows and SRAM
  logic              tick;
  logic [1:0]        fill_age;
  logic              fill_expired;
  logic [5:0]        pick_index;
  logic              pick_ready;
  logic [7:0]        pick_srcmask;
  logic              lookup_valid;
  logic [7:0]        rows_src;
  logic [5:0]        wb_index;
  logic [7:0]        wb_srcmask;
  logic [1:0]        wb_age;
  logic              wb_expired;
  logic [511:0]      rd_data;
  logic [33:0]       rd_tag;
  logic [63:0]       rd_be;
  logic [5:0]        rd_group;
  logic [7:0]        rd_srcmask;
  logic [5:0]        rd_index;

  // drain buffers
  logic [BUFFERS-1:0]        buffer_free;
  logic [BUFFERS-1:0][33:0]  buffer_tag;
  logic [BUFFERS-1:0][5:0]   buffer_index;
  logic [BUFFERS-1:0][7:0]   buffer_src;
  logic [BUFFERS-1:0][127:0] buffer_read_data;
  logic [BUFFERS-1:0][15:0]  buffer_read_be;
  logic [7:0]                buffers_src;
  logic [BUFFERS-1:0]        reserve;
  logic [BUFFERS-1:0]        load_rd;
  logic [BUFFERS-1:0]        load_line;

  mce_bank_hold u_hold (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .b1_valid    (b1_valid),
    .b1_port     (b1_port),
    .b1_data     (b1_data),
    .b1_be       (b1_be),
    .b1_addr     (b1_addr),
    .b1_group    (b1_group),
    .take        (take),
    .pair_valid  (pair_valid),
    .pair_port   (pair_port),
    .pair_data   (pair_data),
    .pair_be     (pair_be),
    .pair_addr   (pair_addr),
    .pair_group  (pair_group),
    .entry_line  (entry_line),
    .entry_group (entry_group),
    .bank_hold   (bank_hold),
    .pair_src    (pair_src)
  );

  mce_bank_open_line u_open_line (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_port    (pair_port),
    .pair_data    (pair_data),
    .pair_be      (pair_be),
    .pair_beat    ({pair_addr[1][5:4], pair_addr[0][5:4]}),
    .pair_line    (pair_addr[0][46:7]),
    .pair_group   (pair_group[0]),
    .b1_line      (b1_addr[0][46:7]),
    .b1_group     (b1_group[0]),
    .entry_line   (entry_line),
    .entry_group  (entry_group),
    .use_entry    (bank_hold),
    .take         (take),
    .switch_line  (switch_line),
    .evict        (line_evict),
    .fill_return  (fill_return),
    .tick         (tick),
    .fence_evict  (fence_evict),
    .rd_data      (rd_data),
    .rd_tag       (rd_tag),
    .rd_be        (rd_be),
    .rd_group     (rd_group),
    .rd_srcmask   (rd_srcmask),
    .row_age      (fill_age),
    .row_expired  (fill_expired),
    .hit          (hit),
    .same_index   (same_index),
    .fill_match   (fill_match),
    .evict_want   (line_evict_want),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_be      (line_be),
    .line_tag     (line_tag),
    .line_index   (line_index),
    .line_group   (line_group),
    .line_srcmask (line_srcmask),
    .line_age_ticked     (line_age_ticked),
    .line_expired_ticked (line_expired_ticked)
  );

  assign line_src = {8{line_valid}} & line_srcmask;

  // sources held in the drain buffers
  always_comb begin
    buffers_src = 8'd0;
    for (int k = 0; k < BUFFERS; k++) begin
      buffers_src = buffers_src | buffer_src[k];
    end
  end

  mce_bank_control #(
    .BUFFERS (BUFFERS)
  ) u_control (
    .clk             (clk),
    .rst             (rst),
    .pair_valid      (pair_valid[0]),
    .pair_index      (pair_addr[0][12:7]),
    .hit             (hit),
    .same_index      (same_index),
    .line_valid      (line_valid),
    .line_evict_want (line_evict_want),
    .lookup_valid    (lookup_valid),
    .fill_match      (fill_match),
    .pick_ready      (pick_ready),
    .pick_index      (pick_index),
    .pick_srcmask    (pick_srcmask),
    .wb_index        (wb_index),
    .wb_srcmask      (wb_srcmask),
    .buffer_free     (buffer_free),
    .fence_evict     (fence_evict),
    .fence_mask      (fence_mask),
    .take            (take),
    .switch_line     (switch_line),
    .switch_wb       (switch_wb),
    .write_slot      (write_slot),
    .line_evict      (line_evict),
    .pick_issue      (pick_issue),
    .fill_return     (fill_return),
    .reserve         (reserve),
    .load_rd         (load_rd),
    .load_line       (load_line),
    .keep            (keep),
    .command_ce      (command_ce),
    .command_we      (command_we),
    .command_index   (command_index),
    .pair_src        (pair_src),
    .line_src        (line_src),
    .rows_src        (rows_src),
    .buffer_src      (buffers_src),
    .bank_busy_src   (bank_busy_src)
  );

  mce_bank_rows u_rows (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .age_period   (age_period),
    .age_restart  (age_restart),
    .fence_mask   (fence_mask),
    .fence_evict  (fence_evict),
    .tick         (tick),
    .set_row      (write_slot),
    .set_index    (wb_index),
    .set_srcmask  (wb_srcmask),
    .set_age      (wb_age),
    .set_expired  (wb_expired),
    .clear_fill   (fill_return),
    .fill_index   (rd_index),
    .fill_age     (fill_age),
    .fill_expired (fill_expired),
    .clear_pick   (pick_issue),
    .pick_index   (pick_index),
    .pick_ready   (pick_ready),
    .pick_srcmask (pick_srcmask),
    .lookup_index (pair_addr[0][12:7]),
    .lookup_valid (lookup_valid),
    .rows_src     (rows_src)
  );

  mce_bank_store u_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .command_ce    (command_ce),
    .command_we    (command_we),
    .command_index (command_index),
    .wb_load       (switch_wb),
    .line_data     (line_data),
    .line_be       (line_be),
    .line_tag      (line_tag),
    .line_index    (line_index),
    .line_group    (line_group),
    .line_srcmask  (line_srcmask),
    .line_age      (line_age_ticked),
    .line_expired  (line_expired_ticked),
    .wb_index      (wb_index),
    .wb_srcmask    (wb_srcmask),
    .wb_age        (wb_age),
    .wb_expired    (wb_expired),
    .rd_data       (rd_data),
    .rd_tag        (rd_tag),
    .rd_be         (rd_be),
    .rd_group      (rd_group),
    .rd_srcmask    (rd_srcmask),
    .rd_index      (rd_index)
  );

  for (genvar k = 0; k < BUFFERS; k++) begin : g_buffer
    mce_bank_drain_buffer u_buffer (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .reserve        (reserve[k]),
      .load_rd        (load_rd[k]),
      .load_line      (load_line[k]),
      .keep           (keep),
      .release_line   (dbuf_free[k]),
      .rd_data        (rd_data),
      .rd_tag         (rd_tag),
      .rd_be          (rd_be),
      .rd_group       (rd_group),
      .rd_srcmask     (rd_srcmask),
      .rd_index       (rd_index),
      .line_data      (line_data),
      .line_be        (line_be),
      .line_tag       (line_tag),
      .line_index     (line_index),
      .line_group     (line_group),
      .line_srcmask   (line_srcmask),
      .read_beat      (dbuf_rd_beat),
      .read_data      (buffer_read_data[k]),
      .read_be        (buffer_read_be[k]),
      .is_free        (buffer_free[k]),
      .offer          (dbuf_new[k]),
      .buffer_tag     (buffer_tag[k]),
      .buffer_index   (buffer_index[k]),
      .buffer_group   (dbuf_group[k]),
      .buffer_srcmask (dbuf_srcmask[k]),
      .buffer_nwrites (dbuf_nwrites[k]),
      .buffer_nbeats  (dbuf_nbeats[k]),
      .buffer_src     (buffer_src[k])
    );

    assign dbuf_addr[k] = {buffer_tag[k], buffer_index[k], BANK};
  end

  // beat read toward the bus register
  assign dbuf_rd_data = buffer_read_data[dbuf_rd_buf];
  assign dbuf_rd_be   = buffer_read_be[dbuf_rd_buf];

endmodule
