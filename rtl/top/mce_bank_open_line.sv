// ============================================================
// mce_bank_open_line.sv  open line, identity compare and merge
// ============================================================

module mce_bank_open_line (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [1:0]        pair_valid,
  input  logic [1:0][2:0]   pair_port,
  input  logic [1:0][127:0] pair_data,
  input  logic [1:0][15:0]  pair_be,
  input  logic [1:0][1:0]   pair_beat,
  input  logic [46:7]       pair_line,
  input  logic [5:0]        pair_group,
  input  logic [46:7]       b1_line,
  input  logic [5:0]        b1_group,
  input  logic [46:7]       entry_line,
  input  logic [5:0]        entry_group,
  input  logic              use_entry,

  input  logic              take,
  input  logic              switch_line,
  input  logic              evict,
  input  logic              fill_return,
  input  logic              tick,
  input  logic [7:0]        fence_evict,

  input  logic [511:0]      rd_data,
  input  logic [33:0]       rd_tag,
  input  logic [63:0]       rd_be,
  input  logic [5:0]        rd_group,
  input  logic [7:0]        rd_srcmask,
  input  logic [1:0]        row_age,
  input  logic              row_expired,

  output logic              hit,
  output logic              same_index,
  output logic              fill_match,
  output logic              evict_want,

  output logic              line_valid,
  output logic [511:0]      line_data,
  output logic [63:0]       line_be,
  output logic [33:0]       line_tag,
  output logic [5:0]        line_index,
  output logic [5:0]        line_group,
  output logic [7:0]        line_srcmask,
  output logic [1:0]        line_age_ticked,
  output logic              line_expired_ticked
);

  logic        b1_index_equal;
  logic        b1_equal;
  logic        entry_index_equal;
  logic        entry_equal;
  logic        identity_equal;
  logic        index_equal;
  logic [63:0] write_0;
  logic [63:0] write_1;
  logic [63:0] pair_write;
  logic [63:0] merge_select;
  logic [63:0] byte_enable;
  logic [63:0] be_next;
  logic [7:0]  pair_src;
  logic [7:0]  srcmask_next;
  logic [1:0]  base_age;
  logic        base_expired;
  logic [1:0]  line_age;
  logic        line_expired;
  logic [1:0]  age_next;
  logic        expired_next;
  logic        valid_next;
  logic        identity_gclk;

  // identity compare of slot 0
  // This compare and the merge selects below sit on the bank's critical path.
  // B1 and the held pair are compared separately and the result is selected,
  // which keeps the pair multiplexer out of the compare. The open-line flops,
  // the compare and the 576 merge multiplexers are placed as one cluster, and
  // take fans out to them through a balanced buffer tree.
  assign b1_index_equal    = (b1_line[12:7] == line_index);
  assign b1_equal          = b1_index_equal
                           & (b1_line[46:13] == line_tag)
                           & (b1_group == line_group);
  assign entry_index_equal = (entry_line[12:7] == line_index);
  assign entry_equal       = entry_index_equal
                           & (entry_line[46:13] == line_tag)
                           & (entry_group == line_group);
  assign index_equal       = use_entry ? entry_index_equal : b1_index_equal;
  assign identity_equal    = use_entry ? entry_equal : b1_equal;
  assign hit               = pair_valid[0] & line_valid & identity_equal;
  assign same_index        = line_valid & index_equal;

  // resident copy compare
  assign fill_match = fill_return
                    & (rd_tag == line_tag)
                    & (rd_group == line_group);

  // bytes written by the pair
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      write_0[j] = pair_valid[0] & (pair_beat[0] == j[5:4]) & pair_be[0][j%16];
      write_1[j] = pair_valid[1] & (pair_beat[1] == j[5:4]) & pair_be[1][j%16];
    end
  end

  assign pair_write   = write_0 | write_1;
  assign merge_select = {64{take}} & pair_write;

  // resident bytes go under the bytes already open
  assign byte_enable = merge_select | ({64{fill_match}} & ~line_be & rd_be);

  // data bytes, one clock gate each
  for (genvar j = 0; j < 64; j++) begin : g_byte
    logic       byte_gclk;
    logic [7:0] byte_next;
    logic [7:0] byte_q;

    assign byte_next = merge_select[j] ? (write_1[j] ? pair_data[1][8*(j%16) +: 8]
                                                     : pair_data[0][8*(j%16) +: 8])
                                       : rd_data[8*j +: 8];

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (byte_enable[j]),
      .test_enable (scan_en),
      .gclk        (byte_gclk)
    );

    always_ff @(posedge byte_gclk) begin
      byte_q <= byte_next;
    end

    assign line_data[8*j +: 8] = byte_q;
  end

  // byte enables
  assign be_next = ({64{!switch_line}} & (line_be | ({64{fill_match}} & rd_be))) | merge_select;

  always_ff @(posedge clk) begin
    line_be <= be_next;
  end

  // identity, loaded on a line switch
  mce_clock_gate u_identity_gate (
    .clk         (clk),
    .enable      (switch_line),
    .test_enable (scan_en),
    .gclk        (identity_gclk)
  );

  always_ff @(posedge identity_gclk) begin
    line_tag   <= pair_line[46:13];
    line_index <= pair_line[12:7];
    line_group <= pair_group;
  end

  // source mask
  always_comb begin
    pair_src = 8'd0;
    for (int slot = 0; slot < 2; slot++) begin
      if (pair_valid[slot]) begin
        pair_src[pair_port[slot]] = 1'b1;
      end
    end
  end

  assign srcmask_next = switch_line ? pair_src
                                    : (line_srcmask
                                      | ({8{take}} & pair_src)
                                      | ({8{fill_match}} & rd_srcmask));

  always_ff @(posedge clk) begin
    line_srcmask <= srcmask_next;
  end

  // age, taken from the resident copy on a combine
  assign base_age     = fill_match ? row_age : line_age;
  assign base_expired = line_expired | (fill_match & row_expired);

  always_comb begin
    line_age_ticked     = base_age;
    line_expired_ticked = base_expired;
    if (tick) begin
      if (base_age == 2'd3) begin
        line_expired_ticked = 1'b1;
      end else begin
        line_age_ticked = base_age + 2'd1;
      end
    end
  end

  assign age_next     = switch_line ? 2'd0 : line_age_ticked;
  assign expired_next = !switch_line && line_expired_ticked;

  assign valid_next = switch_line | (line_valid & !evict);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid   <= 1'b0;
      line_age     <= 2'd0;
      line_expired <= 1'b0;
    end else begin
      line_valid   <= valid_next;
      line_age     <= age_next;
      line_expired <= expired_next;
    end
  end

  // Age or fence eviction request: line_valid & (line_expired | |(line_srcmask & fence_mask)),
  // where fence_mask is the bank control's register of fence_evict. It is kept in a flop of its own,
  // loaded with the same expression of those flops' next values, so that it holds that value in every
  // cycle after reset and the switch logic behind it starts from a flop: the compare had been the head
  // of the top's worst setup class (the fence mask into the open line's gated byte registers, run
  // record "Later ECO rounds on the release run's top").
  always_ff @(posedge clk) begin
    if (rst) begin
      evict_want <= 1'b0;
    end else begin
      evict_want <= valid_next & (expired_next | (|(srcmask_next & fence_evict)));
    end
  end

endmodule
