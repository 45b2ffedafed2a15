// ============================================================
// mce_line_split.sv  line byte enables to posted write runs
// ============================================================

module mce_line_split
  import mce_pkg::*;
(
  input  logic                        clk,
  input  logic [LINE_BE_WIDTH-1:0]    be,
  output logic [LINE_DWORDS-1:0]      start,
  output logic [LINE_DWORDS-1:0]      beat_start,
  output logic [LINE_COUNT_WIDTH-1:0] nwrites,
  output logic [LINE_COUNT_WIDTH-1:0] nbeats,
  output logic                        fallback
);

  localparam int QWORDS = LINE_DWORDS / 2;

  // dword classes
  logic [LINE_DWORDS-1:0] dword_empty;
  logic [LINE_DWORDS-1:0] dword_full;
  logic [LINE_DWORDS-1:0] dword_head;
  logic [LINE_DWORDS-1:0] dword_tail;
  logic [LINE_DWORDS-1:0] dword_other;

  always_comb begin
    for (int i = 0; i < LINE_DWORDS; i++) begin
      dword_empty[i] = (be[4*i +: 4] == 4'b0000);
      dword_full[i]  = (be[4*i +: 4] == 4'b1111);
      dword_head[i]  = (be[4*i +: 4] == 4'b1000) | (be[4*i +: 4] == 4'b1100) | (be[4*i +: 4] == 4'b1110);
      dword_tail[i]  = (be[4*i +: 4] == 4'b0001) | (be[4*i +: 4] == 4'b0011) | (be[4*i +: 4] == 4'b0111);
      dword_other[i] = ~dword_empty[i] & ~dword_full[i] & ~dword_head[i] & ~dword_tail[i];
    end
  end

  // Quadword pairs. A T or O dword at an even position begins a pair unless it is the
  // T that closes the write left open by the dword before it. Whether that write is
  // open depends on the previous pair, so the pair flags form a carry chain, which is
  // resolved here as a parallel prefix to keep it short.
  logic [QWORDS-1:0] pair_generate;
  logic [QWORDS-1:0] pair_propagate;
  logic [QWORDS-1:0] prefix_generate  [4];
  logic [QWORDS-1:0] prefix_propagate [4];
  logic [QWORDS-1:0] pair;

  always_comb begin
    for (int k = 0; k < QWORDS; k++) begin
      if (k == 0) begin
        pair_generate[k]  = ~dword_empty[1] & (dword_other[0] | dword_tail[0]);
        pair_propagate[k] = 1'b0;
      end else begin
        pair_generate[k]  = ~dword_empty[2*k+1]
                          & (dword_other[2*k] | (dword_tail[2*k] & ~(dword_full[2*k-1] | dword_head[2*k-1])));
        pair_propagate[k] = ~dword_empty[2*k+1] & dword_tail[2*k] & (dword_full[2*k-1] | dword_head[2*k-1]);
      end
    end

    prefix_generate[0]  = pair_generate;
    prefix_propagate[0] = pair_propagate;
    for (int level = 1; level < 4; level++) begin
      for (int k = 0; k < QWORDS; k++) begin
        if (k >= (1 << (level - 1))) begin
          prefix_generate[level][k]  = prefix_generate[level-1][k]
                                     | (prefix_propagate[level-1][k] & prefix_generate[level-1][k - (1 << (level - 1))]);
          prefix_propagate[level][k] = prefix_propagate[level-1][k] & prefix_propagate[level-1][k - (1 << (level - 1))];
        end else begin
          prefix_generate[level][k]  = prefix_generate[level-1][k];
          prefix_propagate[level][k] = prefix_propagate[level-1][k];
        end
      end
    end
    pair = prefix_generate[3];
  end

  // greedy writes
  logic [LINE_DWORDS-1:0] open_after;
  logic [LINE_DWORDS-1:0] continued;
  logic [LINE_DWORDS-1:0] greedy_start;
  logic [LINE_DWORDS-1:0] greedy_beat_start;

  always_comb begin
    for (int i = 0; i < LINE_DWORDS; i++) begin
      if (i % 2 == 0) begin
        open_after[i] = dword_full[i] | dword_head[i];
      end else begin
        open_after[i] = (dword_full[i] | dword_head[i]) & ~pair[i/2];
      end
    end

    for (int i = 0; i < LINE_DWORDS; i++) begin
      if (i == 0) begin
        continued[i] = 1'b0;
      end else if (i % 2 == 0) begin
        continued[i] = open_after[i-1] & (dword_full[i] | dword_tail[i]);
      end else begin
        continued[i] = pair[i/2] | (open_after[i-1] & (dword_full[i] | dword_tail[i]));
      end
      greedy_start[i] = ~dword_empty[i] & ~continued[i];
    end

    for (int i = 0; i < LINE_DWORDS; i++) begin
      if (i < 4) begin
        greedy_beat_start[i] = greedy_start[i];
      end else begin
        greedy_beat_start[i] = greedy_start[i]
                             | (continued[i] & continued[i-1] & continued[i-2] & continued[i-3]
                                & greedy_beat_start[i-4]);
      end
    end
  end

  // one write per non-empty quadword
  logic [LINE_DWORDS-1:0] quad_start;

  always_comb begin
    for (int k = 0; k < QWORDS; k++) begin
      quad_start[2*k]   = ~dword_empty[2*k];
      quad_start[2*k+1] = dword_empty[2*k] & ~dword_empty[2*k+1];
    end
  end

  // stage 1
  logic [LINE_DWORDS-1:0] greedy_start_q;
  logic [LINE_DWORDS-1:0] greedy_beat_start_q;
  logic [LINE_DWORDS-1:0] quad_start_q;
  logic [QWORDS-1:0]      quad_used_q;

  always_ff @(posedge clk) begin
    greedy_start_q      <= greedy_start;
    greedy_beat_start_q <= greedy_beat_start;
    quad_start_q        <= quad_start;
    for (int k = 0; k < QWORDS; k++) begin
      quad_used_q[k] <= ~dword_empty[2*k] | ~dword_empty[2*k+1];
    end
  end

  // counts
  function automatic logic [4:0] count_ones(input logic [LINE_DWORDS-1:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < LINE_DWORDS; i++) begin
      total = total + {4'b0000, bits[i]};
    end
    return total;
  endfunction

  function automatic logic [3:0] count_quads(input logic [QWORDS-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int k = 0; k < QWORDS; k++) begin
      total = total + {3'b000, bits[k]};
    end
    return total;
  endfunction

  logic [4:0] greedy_writes;
  logic [4:0] greedy_beats;
  logic [3:0] quad_writes;
  logic       use_quad;

  assign greedy_writes = count_ones(greedy_start_q);
  assign greedy_beats  = count_ones(greedy_beat_start_q);
  assign quad_writes   = count_quads(quad_used_q);
  assign use_quad      = (greedy_writes > 5'(LINE_MAX_WRITES)) | (greedy_beats > 5'(LINE_MAX_BEATS));

  // stage 2
  always_ff @(posedge clk) begin
    start      <= use_quad ? quad_start_q : greedy_start_q;
    beat_start <= use_quad ? quad_start_q : greedy_beat_start_q;
    nwrites    <= use_quad ? quad_writes : greedy_writes[3:0];
    nbeats     <= use_quad ? quad_writes : greedy_beats[3:0];
    fallback   <= use_quad;
  end

endmodule
