// ============================================================
// mce_bank_hold.sv  two-pair hold FIFO ahead of the merge
// ============================================================

module mce_bank_hold (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [1:0]        b1_valid,
  input  logic [1:0][2:0]   b1_port,
  input  logic [1:0][127:0] b1_data,
  input  logic [1:0][15:0]  b1_be,
  input  logic [1:0][46:4]  b1_addr,
  input  logic [1:0][5:0]   b1_group,

  input  logic              take,

  output logic [1:0]        pair_valid,
  output logic [1:0][2:0]   pair_port,
  output logic [1:0][127:0] pair_data,
  output logic [1:0][15:0]  pair_be,
  output logic [1:0][46:4]  pair_addr,
  output logic [1:0][5:0]   pair_group,

  output logic [46:7]       entry_line,
  output logic [5:0]        entry_group,

  output logic              bank_hold,
  output logic [7:0]        pair_src
);

  localparam int PAIR_WIDTH = 2 + 2 * (3 + 128 + 16 + 43 + 6);

  logic [PAIR_WIDTH-1:0] b1_pair;
  logic [PAIR_WIDTH-1:0] entry_0;
  logic [PAIR_WIDTH-1:0] entry_1;
  logic [PAIR_WIDTH-1:0] entry_0_next;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  load_0;
  logic                  load_1;
  logic                  gclk_0;
  logic                  gclk_1;
  logic [1:0]            entry_0_valid;
  logic [1:0][2:0]       entry_0_port;
  logic [1:0][127:0]     entry_0_data;
  logic [1:0][15:0]      entry_0_be;
  logic [1:0][46:4]      entry_0_addr;
  logic [1:0][5:0]       entry_0_group;
  logic [1:0]            entry_1_valid;
  logic [1:0][2:0]       entry_1_port;

  assign b1_pair = {b1_valid, b1_port, b1_data, b1_be, b1_addr, b1_group};

  // occupancy
  always_comb begin
    count_next = count;
    case (count)
      2'd0: begin
        if (b1_valid[0] && !take) begin
          count_next = 2'd1;
        end
      end
      2'd1: begin
        if (take && !b1_valid[0]) begin
          count_next = 2'd0;
        end
        if (!take && b1_valid[0]) begin
          count_next = 2'd2;
        end
      end
      default: begin
        if (take) begin
          count_next = 2'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= 2'd0;
      bank_hold <= 1'b0;
    end else begin
      count     <= count_next;
      bank_hold <= (count_next != 2'd0);
    end
  end

  // entry loads
  // An empty entry is loaded whenever B1 is valid, because its contents only
  // count once the occupancy says so; this keeps those gate enables off the
  // compare path.
  assign load_0       = (b1_valid[0] && (count == 2'd0))
                      | (b1_valid[0] && (count == 2'd1) && take)
                      | ((count == 2'd2) && take);
  assign load_1       = b1_valid[0] && (count == 2'd1);
  assign entry_0_next = count[1] ? entry_1 : b1_pair;

  mce_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (load_0),
    .test_enable (scan_en),
    .gclk        (gclk_0)
  );

  mce_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (load_1),
    .test_enable (scan_en),
    .gclk        (gclk_1)
  );

  always_ff @(posedge gclk_0) begin
    entry_0 <= entry_0_next;
  end

  always_ff @(posedge gclk_1) begin
    entry_1 <= b1_pair;
  end

  assign {entry_0_valid, entry_0_port, entry_0_data, entry_0_be, entry_0_addr, entry_0_group} = entry_0;
  assign entry_1_valid = entry_1[PAIR_WIDTH-1 -: 2];
  assign entry_1_port  = entry_1[PAIR_WIDTH-3 -: 6];

  // pair to the merge
  assign pair_valid = bank_hold ? entry_0_valid : b1_valid;
  assign pair_port  = bank_hold ? entry_0_port  : b1_port;
  assign pair_data  = bank_hold ? entry_0_data  : b1_data;
  assign pair_be    = bank_hold ? entry_0_be    : b1_be;
  assign pair_addr  = bank_hold ? entry_0_addr  : b1_addr;
  assign pair_group = bank_hold ? entry_0_group : b1_group;

  // slot 0 identity of the held pair, compared apart from B1's
  assign entry_line  = entry_0_addr[0][46:7];
  assign entry_group = entry_0_group[0];

  // sources held here or in B1

  always_comb begin
    pair_src = 8'd0;
    for (int slot = 0; slot < 2; slot++) begin
      if (b1_valid[slot]) begin
        pair_src[b1_port[slot]] = 1'b1;
      end
      if ((count != 2'd0) && entry_0_valid[slot]) begin
        pair_src[entry_0_port[slot]] = 1'b1;
      end
      if ((count == 2'd2) && entry_1_valid[slot]) begin
        pair_src[entry_1_port[slot]] = 1'b1;
      end
    end
  end

endmodule
