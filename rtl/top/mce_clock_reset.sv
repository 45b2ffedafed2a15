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

  // Core edges from the divider's release to the release of core_rst. The
  // divider reset falls on edge r and cfg_clk rises on r + 1, r + 3 and so
  // on. cfg_rst is high from r + 3, and the cfg flops sample it on r + 5 and
  // r + 7, so core_rst falls on r + 8.
  localparam int RELEASE_DELAY = 8;

  logic                     core_rst_n_sync;
  logic                     reset_request;
  logic                     divider_rst;
  logic [RELEASE_DELAY-1:0] release_count;
  logic                     core_rst_next;
  logic                     divider_q;
  logic                     phase_q;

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

  assign reset_request = ~core_rst_n_sync;

  // divider reset
  // The registered request resets the divider, so the request itself is the
  // divider reset's next value and cfg_phase can fall on the same edge.
  always_ff @(posedge core_root) begin
    divider_rst <= reset_request;
  end

  // core reset release
  always_ff @(posedge core_root) begin
    if (divider_rst) begin
      release_count <= '1;
    end else begin
      release_count <= {release_count[RELEASE_DELAY-2:0], 1'b0};
    end
  end

  assign core_rst      = release_count[RELEASE_DELAY-1];
  assign core_rst_next = divider_rst | release_count[RELEASE_DELAY-2];

  // cfg_clk divider
  always_ff @(posedge core_root) begin
    if (divider_rst) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // cfg phase
  // phase_q toggles on the core tree beside the divider and is reset with
  // it to the complement of its phase, so it is high in every core cycle
  // that ends on a cfg_clk rising edge without sampling the divider.
  always_ff @(posedge core_root) begin
    if (divider_rst) begin
      phase_q <= 1'b1;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // The port flop loads the next phase masked by the next values of the
  // divider reset and core_rst, so cfg_phase is low in each of their cycles.
  // cfg_rst masks one cycle late. That hides no phase, because it falls on a
  // cfg_clk rising edge, after which the phase is low anyway, and it rises
  // only while core_rst is high.
  always_ff @(posedge core_root) begin
    cfg_phase <= ~phase_q & ~reset_request & ~core_rst_next & ~cfg_rst;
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
