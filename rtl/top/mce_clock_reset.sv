// ============================================================
// mce_clock_reset.sv  clock roots, cfg divider and reset release
// ============================================================

module mce_clock_reset (
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       core_rst_n,

  output logic       core_root,
  output logic       cfg_root,
  output logic       core_rst,
  output logic       cfg_rst,
  output logic [7:0] port_rst_n,
  output logic       cfg_phase
);

  logic       core_rst_n_sync;
  logic       div_rst;
  logic [1:0] core_rst_pipe;
  logic       divider_q;

  // core root
  mce_clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_root)
  );

  // core reset synchronizer
  mce_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_sync (
    .clk (core_root),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  assign div_rst = ~core_rst_n_sync;

  // The divider leaves reset two core cycles ahead of core_rst, so cfg_clk
  // already toggles while core_rst still feeds the cfg synchronizer.
  always_ff @(posedge core_root) begin
    core_rst_pipe <= {core_rst_pipe[0], div_rst};
  end

  assign core_rst = core_rst_pipe[1];

  // cfg_clk divider
  always_ff @(posedge core_root) begin
    if (div_rst) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // cfg_phase is high in the core cycle whose closing edge raises cfg_clk.
  always_ff @(posedge core_root) begin
    cfg_phase <= divider_q;
  end

  // cfg root
  mce_clock_mux u_cfg_mux (
    .clk0    (divider_q),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_root)
  );

  // cfg reset synchronizer
  mce_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_cfg_sync (
    .clk (cfg_root),
    .d   (core_rst),
    .q   (cfg_rst)
  );

  // partition core resets
  // One flop per partition, so that each copy can sit at its partition's
  // inner edge.
  always_ff @(posedge core_root) begin
    port_rst_n <= {8{~core_rst}};
  end

endmodule
