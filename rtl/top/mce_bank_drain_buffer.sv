// ============================================================
// mce_bank_drain_buffer.sv  one line buffer toward the drain
// ============================================================

module mce_bank_drain_buffer
  import mce_pkg::LINE_SPLIT_LATENCY;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         reserve,
  input  logic         load_rd,
  input  logic         load_line,
  input  logic         keep,
  input  logic         release_line,

  input  logic [511:0] rd_data,
  input  logic [33:0]  rd_tag,
  input  logic [63:0]  rd_be,
  input  logic [5:0]   rd_group,
  input  logic [7:0]   rd_srcmask,
  input  logic [5:0]   rd_index,

  input  logic [511:0] line_data,
  input  logic [63:0]  line_be,
  input  logic [33:0]  line_tag,
  input  logic [5:0]   line_index,
  input  logic [5:0]   line_group,
  input  logic [7:0]   line_srcmask,

  input  logic [1:0]   read_beat,
  output logic [127:0] read_data,
  output logic [15:0]  read_be,

  output logic         is_free,
  output logic         offer,
  output logic [33:0]  buffer_tag,
  output logic [5:0]   buffer_index,
  output logic [5:0]   buffer_group,
  output logic [7:0]   buffer_srcmask,
  output logic [3:0]   buffer_nwrites,
  output logic [3:0]   buffer_nbeats,
  output logic [7:0]   buffer_src
);

  localparam int COUNT_WIDTH = $clog2(LINE_SPLIT_LATENCY + 2);

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    RESERVED = 2'd1,
    SPLIT    = 2'd2,
    HELD     = 2'd3
  } state_t;

  state_t                 state;
  logic [COUNT_WIDTH-1:0] split_count;
  logic                   split_done;
  logic                   load;
  logic                   from_sram;
  logic                   data_gclk;
  logic                   count_gclk;
  logic [511:0]           buffer_data;
  logic [63:0]            buffer_be;
  logic [3:0]             split_nwrites;
  logic [3:0]             split_nbeats;

  // the write list is the formatter's concern, only the counts are used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]            split_start;
  logic [15:0]            split_beat_start;
  logic                   split_fallback;
  /* verilator lint_on UNUSEDSIGNAL */

  assign load       = load_rd | load_line;
  assign split_done = (state == SPLIT) && (split_count == '0);

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= FREE;
      split_count <= '0;
      offer       <= 1'b0;
    end else begin
      offer <= split_done;
      case (state)
        FREE: begin
          if (load_line) begin
            state       <= SPLIT;
            split_count <= COUNT_WIDTH'(LINE_SPLIT_LATENCY);
          end else if (reserve) begin
            state <= RESERVED;
          end
        end
        RESERVED: begin
          if (load_rd && keep) begin
            state       <= SPLIT;
            split_count <= COUNT_WIDTH'(LINE_SPLIT_LATENCY);
          end else if (load_rd) begin
            state <= FREE;
          end
        end
        SPLIT: begin
          if (split_done) begin
            state <= HELD;
          end else begin
            split_count <= split_count - 1'b1;
          end
        end
        default: begin
          if (release_line) begin
            state <= FREE;
          end
        end
      endcase
    end
  end

  // line storage
  mce_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  // The source select comes from this buffer's own state, which is RESERVED
  // only while an SRAM read is on its way, to keep the 630-bit select off the
  // shared control flops.
  assign from_sram = (state == RESERVED);

  always_ff @(posedge data_gclk) begin
    if (from_sram) begin
      buffer_data    <= rd_data;
      buffer_be      <= rd_be;
      buffer_tag     <= rd_tag;
      buffer_index   <= rd_index;
      buffer_group   <= rd_group;
      buffer_srcmask <= rd_srcmask;
    end else begin
      buffer_data    <= line_data;
      buffer_be      <= line_be;
      buffer_tag     <= line_tag;
      buffer_index   <= line_index;
      buffer_group   <= line_group;
      buffer_srcmask <= line_srcmask;
    end
  end

  // write and beat counts
  // The split sees the stored byte enables, which stay constant until the
  // buffer is released, so its output is taken once after its latency.
  mce_line_split u_split (
    .clk        (clk),
    .be         (buffer_be),
    .start      (split_start),
    .beat_start (split_beat_start),
    .nwrites    (split_nwrites),
    .nbeats     (split_nbeats),
    .fallback   (split_fallback)
  );

  mce_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (split_done),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    buffer_nwrites <= split_nwrites;
    buffer_nbeats  <= split_nbeats;
  end

  // beat read
  assign read_data = buffer_data[128*read_beat +: 128];
  assign read_be   = buffer_be[16*read_beat +: 16];

  assign is_free    = (state == FREE);
  assign buffer_src = ((state == SPLIT) || (state == HELD)) ? buffer_srcmask : 8'd0;

endmodule
