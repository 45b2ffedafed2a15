// ============================================================
// mce_ingress_skid.sv  two-entry ingress buffer beside the crossbar
// ============================================================

module mce_ingress_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_be,
  input  logic [46:4]  in_addr,
  input  logic [5:0]   in_group,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [15:0]  head_be,
  output logic [46:4]  head_addr,
  output logic [5:0]   head_group,
  input  logic         head_pop,

  output logic         held_next
);

  logic              push;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        entry_valid;
  logic [1:0]        entry_valid_next;
  logic [1:0]        entry_push;
  logic [1:0]        entry_pop;
  logic [1:0]        entry_gclk;
  logic [1:0][127:0] entry_data;
  logic [1:0][15:0]  entry_be;
  logic [1:0][46:4]  entry_addr;
  logic [1:0][5:0]   entry_group;

  // push and pop
  // in_ready promises a free entry for the whole cycle, so a push never
  // waits for this cycle's pop.
  assign push = in_valid & in_ready;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      entry_push[k] = push & (write_pointer == 1'(k));
      entry_pop[k]  = head_pop & (read_pointer == 1'(k));
    end
  end

  assign entry_valid_next = (entry_valid & ~entry_pop) | entry_push;
  assign held_next        = |entry_valid_next;

  // control
  // Ready for the next cycle needs a free entry even if nothing is popped
  // in it, so it never depends on the crossbar's grant in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ head_pop;
      in_ready      <= ~&entry_valid_next;
    end
  end

  // entries
  // Each entry loads only on its own push, whose enable comes from the
  // partition's valid flop and the local ready flop, not from the grant.
  for (genvar k = 0; k < 2; k++) begin : g_entry
    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_push[k]),
      .test_enable (scan_en),
      .gclk        (entry_gclk[k])
    );

    logic [127:0] data_q;
    logic [15:0]  be_q;
    logic [46:4]  addr_q;
    logic [5:0]   group_q;

    always_ff @(posedge entry_gclk[k]) begin
      data_q  <= in_data;
      be_q    <= in_be;
      addr_q  <= in_addr;
      group_q <= in_group;
    end

    assign entry_data[k]  = data_q;
    assign entry_be[k]    = be_q;
    assign entry_addr[k]  = addr_q;
    assign entry_group[k] = group_q;
  end

  // head
  assign head_valid = entry_valid[read_pointer];
  assign head_data  = entry_data[read_pointer];
  assign head_be    = entry_be[read_pointer];
  assign head_addr  = entry_addr[read_pointer];
  assign head_group = entry_group[read_pointer];

endmodule
