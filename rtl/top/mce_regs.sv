// ============================================================
// mce_regs.sv  AXI4-Lite register file on cfg_clk
// ============================================================

module mce_regs (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            cfg_awvalid,
  output logic            cfg_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]     cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            cfg_wvalid,
  output logic            cfg_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     cfg_wdata,
  input  logic [3:0]      cfg_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            cfg_bvalid,
  input  logic            cfg_bready,
  output logic [1:0]      cfg_bresp,
  input  logic            cfg_arvalid,
  output logic            cfg_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]     cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            cfg_rvalid,
  input  logic            cfg_rready,
  output logic [31:0]     cfg_rdata,
  output logic [1:0]      cfg_rresp,

  input  logic [7:0]      status_link_reset,
  input  logic [7:0]      status_fence,
  input  logic [7:0]      status_buffers,

  output logic [63:0][7:0] group_mask,
  output logic [15:0]      age_period,
  output logic             age_restart
);

  localparam logic [31:0] BLOCK_ID       = 32'h4D43_4501;
  localparam logic [15:0] AGE_RESET      = 16'h0400;
  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;
  localparam logic [9:0]  WORD_ID        = 10'h000;
  localparam logic [9:0]  WORD_AGE       = 10'h001;
  localparam logic [9:0]  WORD_STATUS    = 10'h002;
  localparam logic [3:0]  PAGE_GROUP     = 4'h1;

  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        write_now;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic        ar_full_next;
  logic        rvalid_next;
  logic        aw_gclk;
  logic        w_gclk;
  logic        ar_gclk;
  logic        b_gclk;
  logic        r_gclk;
  logic [9:0]  write_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic [9:0]  read_word;
  logic        write_group;
  logic        write_age;
  logic        write_known;
  logic        read_known;
  logic [31:0] read_value;
  logic [23:0] status_q;
  logic [63:0] group_load;
  logic [1:0]  age_load;
  logic [63:0] group_gclk;
  logic [1:0]  age_gclk;

  // write channel
  // A write waits while a read samples the registers, so a read accepted on
  // the same edge as either write channel returns the old value first. The
  // wait is one cycle and never depends on rready, so no order of AW, W and
  // AR can stall either channel.
  assign aw_accept = cfg_awvalid & cfg_awready;
  assign w_accept  = cfg_wvalid & cfg_wready;
  assign write_now = aw_full & w_full & ~ar_full;

  assign aw_full_next = (aw_full & ~write_now) | aw_accept;
  assign w_full_next  = (w_full & ~write_now) | w_accept;
  assign bvalid_next  = write_now | (cfg_bvalid & ~cfg_bready);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full     <= 1'b0;
      w_full      <= 1'b0;
      cfg_bvalid  <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
    end else begin
      aw_full     <= aw_full_next;
      w_full      <= w_full_next;
      cfg_bvalid  <= bvalid_next;
      cfg_awready <= ~aw_full_next & ~bvalid_next;
      cfg_wready  <= ~w_full_next & ~bvalid_next;
    end
  end

  // write address and data
  mce_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_accept),
    .test_enable (scan_en),
    .gclk        (aw_gclk)
  );

  always_ff @(posedge aw_gclk) begin
    write_word <= cfg_awaddr[11:2];
  end

  mce_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_accept),
    .test_enable (scan_en),
    .gclk        (w_gclk)
  );

  // Register bits live in the low two byte lanes only, so only those lanes
  // are kept.
  always_ff @(posedge w_gclk) begin
    write_data   <= cfg_wdata[15:0];
    write_strobe <= cfg_wstrb[1:0];
  end

  // write decode
  // ID and STATUS ignore writes and answer OKAY.
  assign write_group = (write_word[9:6] == PAGE_GROUP);
  assign write_age   = (write_word == WORD_AGE);
  assign write_known = write_group
                     | write_age
                     | (write_word == WORD_ID)
                     | (write_word == WORD_STATUS);

  mce_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gclk        (b_gclk)
  );

  always_ff @(posedge b_gclk) begin
    cfg_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
  end

  // group masks
  // Each mask has its own gate, opened by a write with lane 0 strobed or by
  // reset.
  for (genvar g = 0; g < 64; g++) begin : g_group
    assign group_load[g] = rst
                         | (write_now & write_group & write_strobe[0]
                            & (write_word[5:0] == 6'(g)));

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load[g]),
      .test_enable (scan_en),
      .gclk        (group_gclk[g])
    );

    logic [7:0] mask_q;

    always_ff @(posedge group_gclk[g]) begin
      if (rst) begin
        mask_q <= 8'h00;
      end else begin
        mask_q <= write_data[7:0];
      end
    end

    assign group_mask[g] = mask_q;
  end

  // age period
  for (genvar lane = 0; lane < 2; lane++) begin : g_age
    assign age_load[lane] = rst | (write_now & write_age & write_strobe[lane]);

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (age_load[lane]),
      .test_enable (scan_en),
      .gclk        (age_gclk[lane])
    );

    logic [7:0] age_q;

    always_ff @(posedge age_gclk[lane]) begin
      if (rst) begin
        age_q <= AGE_RESET[8*lane +: 8];
      end else begin
        age_q <= write_data[8*lane +: 8];
      end
    end

    assign age_period[8*lane +: 8] = age_q;
  end

  // age restart
  // Left unregistered, so that the banks see it on the edge that loads the
  // period. It is high for the whole cfg_clk cycle before that edge.
  assign age_restart = write_now & write_age & (write_strobe[0] | write_strobe[1]);

  // read channel
  assign ar_accept    = cfg_arvalid & cfg_arready;
  assign ar_full_next = ar_accept;
  assign rvalid_next  = ar_full | (cfg_rvalid & ~cfg_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_full     <= 1'b0;
      cfg_rvalid  <= 1'b0;
      cfg_arready <= 1'b0;
    end else begin
      ar_full     <= ar_full_next;
      cfg_rvalid  <= rvalid_next;
      cfg_arready <= ~ar_full_next & ~rvalid_next;
    end
  end

  mce_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_accept),
    .test_enable (scan_en),
    .gclk        (ar_gclk)
  );

  always_ff @(posedge ar_gclk) begin
    read_word <= cfg_araddr[11:2];
  end

  // status copy
  // The status bits come from core_clk flops, whose paths into cfg_clk flops
  // get one core cycle. This copy keeps the read multiplexer off them.
  always_ff @(posedge clk) begin
    status_q <= {status_buffers, status_fence, status_link_reset};
  end

  // read multiplexer
  always_comb begin
    read_known = 1'b1;
    read_value = 32'd0;
    if (read_word[9:6] == PAGE_GROUP) begin
      read_value[7:0] = group_mask[read_word[5:0]];
    end else if (read_word == WORD_ID) begin
      read_value = BLOCK_ID;
    end else if (read_word == WORD_AGE) begin
      read_value[15:0] = age_period;
    end else if (read_word == WORD_STATUS) begin
      read_value[23:0] = status_q;
    end else begin
      read_known = 1'b0;
    end
  end

  mce_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (ar_full),
    .test_enable (scan_en),
    .gclk        (r_gclk)
  );

  always_ff @(posedge r_gclk) begin
    cfg_rdata <= read_value;
    cfg_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
  end

endmodule
