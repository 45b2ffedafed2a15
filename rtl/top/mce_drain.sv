// ============================================================
// mce_drain.sv  drain passes, credits and the broadcast bus
// ============================================================

module mce_drain
  import mce_pkg::CREDIT_LINE_WIDTH;
#(
  parameter int BANK_BUFFERS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic [1:0][BANK_BUFFERS-1:0]         dbuf_new,
  input  logic [1:0][BANK_BUFFERS-1:0][5:0]    dbuf_group,
  input  logic [1:0][BANK_BUFFERS-1:0][46:6]   dbuf_addr,
  input  logic [1:0][BANK_BUFFERS-1:0][7:0]    dbuf_srcmask,
  input  logic [1:0][BANK_BUFFERS-1:0][3:0]    dbuf_nwrites,
  input  logic [1:0][BANK_BUFFERS-1:0][3:0]    dbuf_nbeats,
  output logic [1:0][BANK_BUFFERS-1:0]         dbuf_free,

  output logic [1:0]                           dbuf_rd_valid,
  output logic [1:0][$clog2(BANK_BUFFERS)-1:0] dbuf_rd_buf,
  output logic [1:0][1:0]                      dbuf_rd_beat,
  input  logic [1:0][127:0]                    dbuf_rd_data,
  input  logic [1:0][15:0]                     dbuf_rd_be,

  input  logic [7:0][4:0]                      credit_header,
  input  logic [7:0][5:0]                      credit_data,
  input  logic [7:0][CREDIT_LINE_WIDTH-1:0]    credit_line,
  input  logic [7:0]                           link_reset,

  input  logic [63:0][7:0]                     group_mask,

  output logic [7:0]                           bus_valid,
  output logic [127:0]                         bus_data,
  output logic [15:0]                          bus_be,
  output logic [1:0]                           bus_beat,
  output logic [46:6]                          bus_addr,
  output logic [5:0]                           bus_group,

  output logic [7:0]                           drain_busy_src,
  output logic [2*BANK_BUFFERS-1:0]            buffer_occupied
);

  localparam int BUFFERS      = 2 * BANK_BUFFERS;
  localparam int BUFFER_WIDTH = $clog2(BUFFERS);
  localparam int BANK_WIDTH   = $clog2(BANK_BUFFERS);

  // Buffers are numbered BANK_BUFFERS * bank + k, so the top bit of a buffer
  // number is its bank.
  logic [BUFFERS-1:0]                   new_line;
  logic [BUFFERS-1:0][5:0]              line_group;
  logic [BUFFERS-1:0][46:6]             line_addr;
  logic [BUFFERS-1:0][7:0]              line_srcmask;
  logic [BUFFERS-1:0][3:0]              line_writes;
  logic [BUFFERS-1:0][3:0]              line_beats;

  logic [BUFFERS-1:0]                   init_wait;
  logic [BUFFERS-1:0]                   init_pick;
  logic [BUFFER_WIDTH-1:0]              init_buf;
  logic [7:0]                           group_lookup;
  logic [BUFFERS-1:0][7:0]              pending;
  logic [BUFFERS-1:0][BUFFERS-1:0]      older;
  logic [BUFFERS-1:0][7:0]              older_pending;
  logic [7:0][BUFFERS-1:0]              credit_ok;
  logic [BUFFERS-1:0][7:0]              serve;
  logic [BUFFERS-1:0]                   has_serve;
  logic [BUFFERS-1:0]                   pick;
  logic [BUFFER_WIDTH-1:0]              pick_buf;
  logic [7:0]                           pick_mask;
  logic [BUFFERS-1:0]                   free_now;

  logic                                 select;
  logic                                 select_allowed;
  logic [1:0]                           blackout;
  logic                                 sel_valid;
  logic                                 sel_new;
  logic [BUFFER_WIDTH-1:0]              sel_buf;
  logic [7:0]                           sel_mask;
  logic                                 launch;

  logic                                 rd_active;
  logic [BUFFER_WIDTH-1:0]              rd_buf;
  logic [1:0]                           rd_beat;
  logic [7:0]                           cur_mask;
  logic                                 rd_active_next;
  logic [BUFFER_WIDTH-1:0]              rd_buf_next;
  logic [1:0]                           rd_beat_next;
  logic [7:0]                           cur_mask_next;

  logic [7:0]                           spend;
  logic [3:0]                           spend_writes;
  logic [3:0]                           spend_beats;
  logic [7:0]                           spend_sources;
  logic [7:0][4:0]                      data_outstanding;
  logic [7:0][7:0]                      mark;
  logic [7:0]                           busy_next;
  logic                                 bus_gclk;

  // buffer fields
  always_comb begin
    for (int n = 0; n < BUFFERS; n++) begin
      new_line[n]     = dbuf_new[n/BANK_BUFFERS][n%BANK_BUFFERS];
      line_group[n]   = dbuf_group[n/BANK_BUFFERS][n%BANK_BUFFERS];
      line_addr[n]    = dbuf_addr[n/BANK_BUFFERS][n%BANK_BUFFERS];
      line_srcmask[n] = dbuf_srcmask[n/BANK_BUFFERS][n%BANK_BUFFERS];
      line_writes[n]  = dbuf_nwrites[n/BANK_BUFFERS][n%BANK_BUFFERS];
      line_beats[n]   = dbuf_nbeats[n/BANK_BUFFERS][n%BANK_BUFFERS];
    end
  end

  // group mask lookup
  // One lookup serves all buffers, one buffer per cycle in the order
  // the buffers were filled. No buffer is then served before an older one
  // has its pending mask, so the age order of the serve masks holds.
  always_comb begin
    init_pick = '0;
    if (init_wait != '0) begin
      for (int n = 0; n < BUFFERS; n++) begin
        init_pick[n] = init_wait[n];
        for (int m = 0; m < BUFFERS; m++) begin
          if (older[m][n] && init_wait[m]) begin
            init_pick[n] = 1'b0;
          end
        end
      end
    end else begin
      for (int n = 0; n < BUFFERS; n++) begin
        init_pick[n] = new_line[n] & ~|(new_line & BUFFERS'((1 << n) - 1));
      end
    end

    init_buf = '0;
    for (int n = 0; n < BUFFERS; n++) begin
      if (init_pick[n]) begin
        init_buf = init_buf | BUFFER_WIDTH'(n);
      end
    end

    group_lookup = group_mask[line_group[init_buf]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_wait <= '0;
    end else begin
      init_wait <= (init_wait | new_line) & ~init_pick;
    end
  end

  // pending masks
  always_ff @(posedge clk) begin
    for (int n = 0; n < BUFFERS; n++) begin
      if (rst) begin
        pending[n] <= 8'd0;
      end else if (init_pick[n]) begin
        pending[n] <= group_lookup & ~link_reset;
      end else if (sel_new && (sel_buf == BUFFER_WIDTH'(n))) begin
        pending[n] <= pending[n] & ~sel_mask & ~link_reset;
      end else begin
        pending[n] <= pending[n] & ~link_reset;
      end
    end
  end

  // buffer age order
  // older[m][n] is set when buffer m was filled before buffer n. Buffers
  // filled in one cycle are ordered by number.
  always_ff @(posedge clk) begin
    for (int m = 0; m < BUFFERS; m++) begin
      for (int n = 0; n < BUFFERS; n++) begin
        if (rst || (m == n)) begin
          older[m][n] <= 1'b0;
        end else if (new_line[m] && new_line[n]) begin
          older[m][n] <= (m < n);
        end else if (new_line[n]) begin
          older[m][n] <= 1'b1;
        end else if (new_line[m]) begin
          older[m][n] <= 1'b0;
        end
      end
    end
  end

  // occupancy and release
  // A buffer is released once its pending mask is loaded and empty and no
  // pass that reads it is waiting or in progress.
  always_comb begin
    for (int n = 0; n < BUFFERS; n++) begin
      free_now[n] = buffer_occupied[n]
                  & ~init_wait[n]
                  & (pending[n] == 8'd0)
                  & ~(sel_valid & (sel_buf == BUFFER_WIDTH'(n)))
                  & ~(rd_active & (rd_buf == BUFFER_WIDTH'(n)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_occupied <= '0;
      dbuf_free       <= '0;
    end else begin
      buffer_occupied <= (buffer_occupied & ~free_now) | new_line;
      for (int n = 0; n < BUFFERS; n++) begin
        dbuf_free[n/BANK_BUFFERS][n%BANK_BUFFERS] <= free_now[n];
      end
    end
  end

  // serve masks
  // A destination still pending on an older buffer is masked from every
  // younger one, which keeps line versions in order per destination.
  always_comb begin
    for (int n = 0; n < BUFFERS; n++) begin
      older_pending[n] = 8'd0;
      for (int m = 0; m < BUFFERS; m++) begin
        if (older[m][n]) begin
          older_pending[n] = older_pending[n] | pending[m];
        end
      end
      for (int d = 0; d < 8; d++) begin
        serve[n][d] = pending[n][d] & credit_ok[d][n] & ~older_pending[n][d];
      end
      has_serve[n] = |serve[n];
    end
  end

  // oldest buffer with a non-empty serve mask
  always_comb begin
    pick_buf  = '0;
    pick_mask = 8'd0;
    for (int n = 0; n < BUFFERS; n++) begin
      pick[n] = has_serve[n];
      for (int m = 0; m < BUFFERS; m++) begin
        if (older[m][n] && has_serve[m]) begin
          pick[n] = 1'b0;
        end
      end
      if (pick[n]) begin
        pick_buf  = pick_buf | BUFFER_WIDTH'(n);
        pick_mask = pick_mask | serve[n];
      end
    end
  end

  // pass selection
  // A selection charges the credits in the next cycle, and the credit checks
  // see the charge one cycle after that, so a new selection waits two cycles.
  // That still leaves room to choose the next line while four beats go out.
  assign select_allowed = (blackout == 2'd0) & (~sel_valid | launch);
  assign select         = select_allowed & (|has_serve);
  assign launch         = sel_valid & (~rd_active | (rd_beat == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      blackout  <= 2'd0;
      sel_valid <= 1'b0;
      sel_new   <= 1'b0;
      sel_buf   <= '0;
      sel_mask  <= 8'd0;
    end else begin
      sel_new   <= select;
      sel_valid <= select | (sel_valid & ~launch);
      if (select) begin
        blackout <= 2'd2;
        sel_buf  <= pick_buf;
        sel_mask <= pick_mask & ~link_reset;
      end else begin
        if (blackout != 2'd0) begin
          blackout <= blackout - 2'd1;
        end
        sel_mask <= sel_mask & ~link_reset;
      end
    end
  end

  // credits and egress records
  // The chosen line's counts are copied every cycle and used only in the
  // cycle after a selection, which keeps the buffer multiplexer and the bank
  // wires off the counter adders.
  always_ff @(posedge clk) begin
    spend_writes  <= line_writes[pick_buf];
    spend_beats   <= line_beats[pick_buf];
    spend_sources <= line_srcmask[pick_buf];
  end

  assign spend = {8{sel_new}} & sel_mask;

  for (genvar d = 0; d < 8; d++) begin : g_destination
    mce_drain_credit #(
      .BUFFERS (BUFFERS)
    ) u_credit (
      .clk              (clk),
      .rst              (rst),
      .link_reset       (link_reset[d]),
      .credit_header    (credit_header[d]),
      .credit_data      (credit_data[d]),
      .credit_line      (credit_line[d]),
      .spend            (spend[d]),
      .spend_writes     (spend_writes),
      .spend_beats      (spend_beats),
      .buffer_writes    (line_writes),
      .buffer_beats     (line_beats),
      .credit_ok        (credit_ok[d]),
      .data_outstanding (data_outstanding[d])
    );

    mce_drain_record u_record (
      .clk             (clk),
      .rst             (rst),
      .link_reset      (link_reset[d]),
      .credit_data     (credit_data[d]),
      .set             (spend[d]),
      .set_sources     (spend_sources),
      .set_outstanding (data_outstanding[d]),
      .mark            (mark[d])
    );
  end

  // beat sequencer
  // A waiting pass starts in the cycle that reads beat 3 of the current one,
  // so its beat 0 follows on the bus without a gap.
  always_comb begin
    rd_active_next = rd_active;
    rd_buf_next    = rd_buf;
    rd_beat_next   = rd_beat;
    cur_mask_next  = cur_mask & ~link_reset;
    if (launch) begin
      rd_active_next = 1'b1;
      rd_buf_next    = sel_buf;
      rd_beat_next   = 2'd0;
      cur_mask_next  = sel_mask & ~link_reset;
    end else if (rd_active) begin
      rd_active_next = (rd_beat != 2'd3);
      rd_beat_next   = rd_beat + 2'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_active <= 1'b0;
      rd_buf    <= '0;
      rd_beat   <= 2'd0;
      cur_mask  <= 8'd0;
    end else begin
      rd_active <= rd_active_next;
      rd_buf    <= rd_buf_next;
      rd_beat   <= rd_beat_next;
      cur_mask  <= cur_mask_next;
    end
  end

  // bank read selects
  // Each bank's selects are registers of their own, kept apart from the
  // sequencer's equal ones, which synthesis would otherwise merge into one
  // register driving the beat multiplexers of both banks.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      dbuf_rd_valid <= 2'd0;
      dbuf_rd_buf   <= '0;
      dbuf_rd_beat  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        dbuf_rd_valid[b] <= rd_active_next & (rd_buf_next[BUFFER_WIDTH-1] == 1'(b));
        dbuf_rd_buf[b]   <= rd_buf_next[BANK_WIDTH-1:0];
        dbuf_rd_beat[b]  <= rd_beat_next;
      end
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 8'd0;
    end else begin
      bus_valid <= {8{rd_active}} & cur_mask & ~link_reset;
    end
  end

  mce_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (rd_active),
    .test_enable (scan_en),
    .gclk        (bus_gclk)
  );

  always_ff @(posedge bus_gclk) begin
    bus_data  <= dbuf_rd_data[rd_buf[BUFFER_WIDTH-1]];
    bus_be    <= dbuf_rd_be[rd_buf[BUFFER_WIDTH-1]];
    bus_beat  <= rd_beat;
    bus_addr  <= line_addr[rd_buf];
    bus_group <= line_group[rd_buf];
  end

  // busy sources
  always_comb begin
    busy_next = 8'd0;
    for (int n = 0; n < BUFFERS; n++) begin
      if (buffer_occupied[n]) begin
        busy_next = busy_next | line_srcmask[n];
      end
    end
    for (int d = 0; d < 8; d++) begin
      busy_next = busy_next | mark[d];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_busy_src <= 8'd0;
    end else begin
      drain_busy_src <= busy_next;
    end
  end

endmodule
