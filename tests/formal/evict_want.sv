// ============================================================
// evict_want.sv  proof harness: the open line's eviction request flop
// ============================================================

// The open line (rtl/top/mce_bank_open_line.sv) keeps its eviction request in a flop loaded with the
// request's expression of its flops' next values. This harness drives every input freely, keeps the bank
// control's fence mask register beside it (reset to 0, loaded with fence_evict), and asserts that from the
// second cycle after a reset on the request equals line_valid & (line_expired | |(line_srcmask & fence_mask)),
// the expression that the open line gave before the flop. With PLANT defined the fence mask is taken
// inverted, so that the proof is seen to fail.
module evict_want_harness (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [1:0]        pair_valid,
  input  logic [1:0][2:0]   pair_port,
  input  logic [1:0][127:0] pair_data,
  input  logic [1:0][15:0]  pair_be,
  input  logic [1:0][1:0]   pair_beat,
  input  logic [46:7]       pair_line,
  input  logic [5:0]        pair_group,
  input  logic [46:7]       b1_line,
  input  logic [5:0]        b1_group,
  input  logic [46:7]       entry_line,
  input  logic [5:0]        entry_group,
  input  logic              use_entry,
  input  logic              take,
  input  logic              switch_line,
  input  logic              evict,
  input  logic              fill_return,
  input  logic              tick,
  input  logic [7:0]        fence_evict,
  input  logic [511:0]      rd_data,
  input  logic [33:0]       rd_tag,
  input  logic [63:0]       rd_be,
  input  logic [5:0]        rd_group,
  input  logic [7:0]        rd_srcmask,
  input  logic [1:0]        row_age,
  input  logic              row_expired
);

  logic         evict_want;
  logic         line_valid;
  logic [7:0]   line_srcmask;
  logic [7:0]   fence_mask;
  logic         armed = 1'b0;

  mce_bank_open_line dut (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .pair_valid (pair_valid), .pair_port (pair_port), .pair_data (pair_data), .pair_be (pair_be),
    .pair_beat (pair_beat), .pair_line (pair_line), .pair_group (pair_group),
    .b1_line (b1_line), .b1_group (b1_group), .entry_line (entry_line), .entry_group (entry_group),
    .use_entry (use_entry), .take (take), .switch_line (switch_line), .evict (evict),
    .fill_return (fill_return), .tick (tick), .fence_evict (fence_evict),
    .rd_data (rd_data), .rd_tag (rd_tag), .rd_be (rd_be), .rd_group (rd_group), .rd_srcmask (rd_srcmask),
    .row_age (row_age), .row_expired (row_expired),
    .hit (), .same_index (), .fill_match (), .evict_want (evict_want), .line_valid (line_valid),
    .line_data (), .line_be (), .line_tag (), .line_index (), .line_group (), .line_srcmask (line_srcmask),
    .line_age_ticked (), .line_expired_ticked ()
  );

  // the bank control's fence mask register (rtl/top/mce_bank_control.sv)
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_mask <= 8'd0;
    end else begin
      fence_mask <= fence_evict;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
  end

`ifdef PLANT
  wire [7:0] reference_mask = ~fence_mask;
`else
  wire [7:0] reference_mask = fence_mask;
`endif

  always_ff @(posedge clk) begin
    if (armed) begin
      assert (evict_want == (line_valid & (dut.line_expired | (|(line_srcmask & reference_mask)))));
    end
  end
endmodule

// The clock gates pass the clock: no flop of the request's expression is behind one.
module mce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
  assign gclk = clk;
endmodule
