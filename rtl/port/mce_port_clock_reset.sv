// ============================================================
// mce_port_clock_reset.sv  link clock root and port resets
// ============================================================

module mce_port_clock_reset (
  input  logic lnk_clk,
  input  logic lnk_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic lnk_root,
  output logic lnk_rst,
  output logic lnk_rst_next,
  output logic core_flush,
  output logic core_flush_next
);

  // link root, core clock in test mode
  mce_clock_mux u_lnk_mux (
    .clk0    (lnk_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (lnk_root)
  );

  // reset requests on the link root
  logic link_request;
  logic core_request;
  logic flush_ack;

  mce_sync u_link_request_sync (
    .clk (lnk_root),
    .d   (~lnk_rst_n),
    .q   (link_request)
  );

  mce_sync u_core_request_sync (
    .clk (lnk_root),
    .d   (~core_rst_n),
    .q   (core_request)
  );

  // The acknowledge has one stage more than the pointer synchronizers. The core
  // side pointers are reset one edge after core_flush rises, so without the extra
  // stage a pointer bit captured one edge late would show the link side a pointer
  // from before the flush in its first cycle out of reset.
  mce_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_flush_ack_sync (
    .clk (lnk_root),
    .d   (core_flush),
    .q   (flush_ack)
  );

  // The link side leaves reset only after the core side has seen it, so both
  // sides of every FIFO and queue are flushed before either runs again.
  logic lnk_flush;

  assign lnk_rst_next = link_request | core_request | (lnk_flush & ~flush_ack);

  always_ff @(posedge lnk_root) begin
    lnk_flush <= lnk_rst_next;
  end

  assign lnk_rst = lnk_flush;

  // core side flush
  logic core_reset;
  logic core_hold;
  logic flush_seen;

  mce_sync u_flush_sync (
    .clk (core_clk),
    .d   (lnk_flush),
    .q   (flush_seen)
  );

  // A core reset shorter than the round trip to the link side would otherwise end
  // before the link side flush is seen, and link_reset would fall for a cycle and
  // rise again. core_hold bridges that gap.
  assign core_flush_next = flush_seen | core_reset | core_hold;

  always_ff @(posedge core_clk) begin
    core_reset <= ~core_rst_n;
    core_hold  <= (core_reset | core_hold) & ~flush_seen;
    core_flush <= core_flush_next;
  end

endmodule
