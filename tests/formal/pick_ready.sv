// ============================================================
// pick_ready.sv  proof harness: the bank rows' pick flop
// ============================================================

// The bank rows (rtl/top/mce_bank_rows.sv) keep pick_ready in a flop loaded with the next value of the
// picked row's candidate bit. This harness drives every input freely, keeps the bank control's fence mask
// register beside the rows (reset to 0, loaded with fence_evict), and asserts that once a reset has been
// seen pick_ready equals valid & (expired | |(srcmask & fence_mask)) of row pick_index, the expression that
// the rows gave before the flop. The row source masks sit behind their clock gates, so the proof runs
// with the bench's gate model and every clock edge modelled. With PLANT defined the reference takes
// fence_evict, one cycle ahead of the fence mask, so that the proof is seen to fail.
module pick_ready_harness (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] age_period,
  input  logic        age_restart,
  input  logic [7:0]  fence_evict,
  input  logic        set_row,
  input  logic [5:0]  set_index,
  input  logic [7:0]  set_srcmask,
  input  logic [1:0]  set_age,
  input  logic        set_expired,
  input  logic        clear_fill,
  input  logic [5:0]  fill_index,
  input  logic        clear_pick,
  input  logic [5:0]  lookup_index
);

  logic       pick_ready;
  logic [5:0] pick_index;
  logic [7:0] fence_mask;
  logic       armed = 1'b0;

  mce_bank_rows dut (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .age_period (age_period), .age_restart (age_restart), .fence_mask (fence_mask), .fence_evict (fence_evict), .tick (),
    .set_row (set_row), .set_index (set_index), .set_srcmask (set_srcmask), .set_age (set_age),
    .set_expired (set_expired),
    .clear_fill (clear_fill), .fill_index (fill_index), .fill_age (), .fill_expired (),
    .clear_pick (clear_pick), .pick_index (pick_index), .pick_ready (pick_ready), .pick_srcmask (),
    .lookup_index (lookup_index), .lookup_valid (), .rows_src ()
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
  wire [7:0] reference_mask = fence_evict;
`else
  wire [7:0] reference_mask = fence_mask;
`endif

  wire reference = dut.valid[pick_index]
                 & (dut.expired[pick_index] | (|(dut.srcmask[pick_index] & reference_mask)));

  // Functional mode holds scan_en at 0. With scan_en at 1 every row's source mask flop loads in every
  // cycle, which is shift behaviour. The check runs in every step, not only at clock edges, so that it is
  // a state invariant and k-induction need not span steps without an edge.
  always_comb begin
    assume (!scan_en);
    if (armed) begin
      assert (pick_ready == reference);
    end
  end
endmodule
