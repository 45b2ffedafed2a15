// ============================================================
// mce_drain_record.sv  per-source egress record of one destination
// ============================================================

module mce_drain_record (
  input  logic       clk,
  input  logic       rst,

  input  logic       link_reset,
  input  logic [5:0] credit_data,

  input  logic       set,
  input  logic [7:0] set_sources,
  input  logic [4:0] set_outstanding,

  output logic [7:0] mark
);

  localparam int DATA_DEPTH   = 24;
  localparam int DATA_MODULUS = 2 * DATA_DEPTH;

  logic [5:0]      credit_last;
  logic [6:0]      step_difference;
  logic [5:0]      step;
  logic [7:0][4:0] remaining;
  logic [7:0][6:0] remaining_difference;

  // read pointer advance in the last cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_last <= 6'd0;
    end else begin
      credit_last <= credit_data;
    end
  end

  assign step_difference = 7'(credit_data) - 7'(credit_last);
  assign step            = step_difference[6] ? 6'(step_difference + 7'(DATA_MODULUS))
                                              : 6'(step_difference);

  // beats left before each source's last line here has been read
  // Each count starts at the queue's fill level after the source's latest
  // line and follows the read pointer down to 0. This equals the distance
  // from the read pointer to the data count recorded at that line, and a
  // count at 0 is a cleared mark.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst || link_reset) begin
        remaining[s] <= 5'd0;
      end else if (set && set_sources[s]) begin
        remaining[s] <= set_outstanding;
      end else if (remaining_difference[s][6]) begin
        remaining[s] <= 5'd0;
      end else begin
        remaining[s] <= 5'(remaining_difference[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      remaining_difference[s] = 7'(remaining[s]) - 7'(step);
      mark[s]                 = (remaining[s] != 5'd0);
    end
  end

endmodule
