// ============================================================
// mce_bank_rows.sv  per-row valid, age and source flops
// ============================================================

module mce_bank_rows (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [15:0] age_period,
  input  logic        age_restart,
  input  logic [7:0]  fence_mask,
  input  logic [7:0]  fence_evict,
  output logic        tick,

  input  logic        set_row,
  input  logic [5:0]  set_index,
  input  logic [7:0]  set_srcmask,
  input  logic [1:0]  set_age,
  input  logic        set_expired,

  input  logic        clear_fill,
  input  logic [5:0]  fill_index,
  output logic [1:0]  fill_age,
  output logic        fill_expired,

  input  logic        clear_pick,
  output logic [5:0]  pick_index,
  output logic        pick_ready,
  output logic [7:0]  pick_srcmask,

  input  logic [5:0]  lookup_index,
  output logic        lookup_valid,

  output logic [7:0]  rows_src
);

  logic [63:0]      valid;
  logic [63:0]      expired;
  logic [63:0][1:0] age;
  wire  [7:0]       srcmask [64];
  logic [63:0]      valid_next;
  logic [63:0]      expired_next;
  logic [63:0][1:0] age_next;
  logic [7:0]       srcmask_next [64];
  logic [63:0]      candidate;
  logic [63:0]      candidate_next;
  logic [63:0]      set_select;
  logic [63:0]      clear_select;
  logic [63:0]      candidate_below;
  logic [63:0]      candidate_first;
  logic [5:0]       first_candidate;
  logic [63:0]      pick_select;
  logic             restart_seen;
  logic             restart;
  logic [15:0]      tick_count;
  logic [1:0]       set_age_ticked;
  logic             set_expired_ticked;

  // age period restart
  // age_restart is decoded from cfg_clk flops, so it is high in both core
  // cycles of its cfg_clk cycle. Only the second is taken, and restart is
  // high for one core cycle from the edge that loads the new period. keep
  // holds a copy in each bank, as for the tick counter.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_seen <= 1'b0;
      restart      <= 1'b0;
    end else begin
      restart_seen <= age_restart & ~restart_seen;
      restart      <= age_restart & restart_seen;
    end
  end

  // age tick
  // keep holds one tick counter in each bank, as for the fence request.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= 16'd0;
      tick       <= 1'b0;
    end else if (restart || age_period == 16'd0) begin
      tick_count <= 16'd0;
      tick       <= 1'b0;
    end else if (tick_count >= age_period - 16'd1) begin
      tick_count <= 16'd0;
      tick       <= 1'b1;
    end else begin
      tick_count <= tick_count + 16'd1;
      tick       <= 1'b0;
    end
  end

  // written line takes this cycle's tick too
  always_comb begin
    set_age_ticked     = set_age;
    set_expired_ticked = set_expired;
    if (tick) begin
      if (set_age == 2'd3) begin
        set_expired_ticked = 1'b1;
      end else begin
        set_age_ticked = set_age + 2'd1;
      end
    end
  end

  // row selects
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      set_select[row]   = set_row && (set_index == row[5:0]);
      clear_select[row] = (clear_fill && (fill_index == row[5:0])) || (clear_pick && (pick_index == row[5:0]));
    end
  end

  // valid, age and expiry
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      valid_next[row]   = valid[row];
      expired_next[row] = expired[row];
      age_next[row]     = age[row];
      if (set_select[row]) begin
        valid_next[row]   = 1'b1;
        age_next[row]     = set_age_ticked;
        expired_next[row] = set_expired_ticked;
      end else begin
        if (clear_select[row]) begin
          valid_next[row] = 1'b0;
        end
        if (tick) begin
          if (age[row] == 2'd3) begin
            expired_next[row] = 1'b1;
          end else begin
            age_next[row] = age[row] + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid   <= 64'd0;
      expired <= 64'd0;
      age     <= '0;
    end else begin
      valid   <= valid_next;
      expired <= expired_next;
      age     <= age_next;
    end
  end

  // source mask copies, one clock gate per row
  for (genvar r = 0; r < 64; r++) begin : g_row
    logic       row_gclk;
    logic [7:0] row_srcmask;

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_select[r]),
      .test_enable (scan_en),
      .gclk        (row_gclk)
    );

    always_ff @(posedge row_gclk) begin
      row_srcmask <= set_srcmask;
    end

    assign srcmask[r]      = row_srcmask;
    assign srcmask_next[r] = set_select[r] ? set_srcmask : row_srcmask;
  end

  // eviction candidates, now and in the next cycle
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      candidate[row]      = valid[row] & (expired[row] | (|(srcmask[row] & fence_mask)));
      candidate_next[row] = valid_next[row] & (expired_next[row] | (|(srcmask_next[row] & fence_evict)));
    end
  end

  // lowest candidate, from a prefix OR and a one-hot encode to keep it shallow
  always_comb begin
    candidate_below = candidate << 1;
    for (int level = 0; level < 6; level++) begin
      candidate_below = candidate_below | (candidate_below << (1 << level));
    end
    candidate_first = candidate & ~candidate_below;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      first_candidate[bit_index] = 1'b0;
      for (int row = 0; row < 64; row++) begin
        if (row[bit_index]) begin
          first_candidate[bit_index] = first_candidate[bit_index] | candidate_first[row];
        end
      end
    end
  end

  // The pick is registered and checked again when it is used, so a row that
  // was combined or rewritten in between is not evicted by mistake.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_index <= 6'd0;
    end else begin
      pick_index <= first_candidate;
    end
  end

  // pick_ready is a flop loaded with the next value of candidate[pick_index],
  // so it equals candidate[pick_index] in every cycle after reset and the fence
  // mask compare stays off the line switch. The next row is taken one-hot from
  // candidate_first (row 0 when there is no candidate), which keeps the encode
  // and a 64:1 multiplexer off the flop's input.
  assign pick_select = {candidate_first[63:1], candidate_first[0] | ~(|candidate)};

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_ready <= 1'b0;
    end else begin
      pick_ready <= |(pick_select & candidate_next);
    end
  end

  assign pick_srcmask = srcmask[pick_index];

  // lookups
  assign lookup_valid = valid[lookup_index];
  assign fill_age     = age[fill_index];
  assign fill_expired = expired[fill_index];

  // sources held in valid rows
  always_comb begin
    rows_src = 8'd0;
    for (int row = 0; row < 64; row++) begin
      if (valid[row]) begin
        rows_src = rows_src | srcmask[row];
      end
    end
  end

endmodule
