// ============================================================
// mce_bank_control.sv  line switch, fill and eviction schedule
// ============================================================

module mce_bank_control #(
  parameter int BUFFERS = 4
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               pair_valid,
  input  logic [5:0]         pair_index,
  input  logic               hit,
  input  logic               same_index,
  input  logic               line_valid,
  input  logic               line_evict_want,
  input  logic               lookup_valid,
  input  logic               fill_match,

  input  logic               pick_ready,
  input  logic [5:0]         pick_index,
  input  logic [7:0]         pick_srcmask,
  input  logic [5:0]         wb_index,
  input  logic [7:0]         wb_srcmask,

  input  logic [BUFFERS-1:0] buffer_free,
  input  logic [7:0]         fence_evict,
  output logic [7:0]         fence_mask,

  output logic               take,
  output logic               switch_line,
  output logic               switch_wb,
  output logic               write_slot,
  output logic               line_evict,
  output logic               pick_issue,
  output logic               fill_return,

  output logic [BUFFERS-1:0] reserve,
  output logic [BUFFERS-1:0] load_rd,
  output logic [BUFFERS-1:0] load_line,
  output logic               keep,

  output logic               command_ce,
  output logic               command_we,
  output logic [5:0]         command_index,

  input  logic [7:0]         pair_src,
  input  logic [7:0]         line_src,
  input  logic [7:0]         rows_src,
  input  logic [7:0]         buffer_src,
  output logic [7:0]         bank_busy_src
);

  localparam int BUFFER_WIDTH = $clog2(BUFFERS);

  logic                    read_1_valid;
  logic                    read_1_fill;
  logic [BUFFER_WIDTH-1:0] read_1_buffer;
  logic [7:0]              read_1_srcmask;
  logic                    read_2_valid;
  logic                    read_2_fill;
  logic [BUFFER_WIDTH-1:0] read_2_buffer;
  logic [7:0]              read_2_srcmask;
  logic                    fill_pending;
  logic                    buffer_available;
  logic [BUFFER_WIDTH-1:0] allocate;
  logic                    switch_last;
  logic                    can_switch;
  logic                    can_move;
  logic                    can_change;
  logic                    switch_read;
  logic                    switch_same;
  logic [7:0]              evict_src;
  logic [7:0]              wb_src;

  // fence request, registered at the bank
  // Both banks register the same request, and flat synthesis would merge the
  // two copies into one flop driving both banks across the die. keep holds one
  // copy in each bank.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_mask <= 8'd0;
    end else begin
      fence_mask <= fence_evict;
    end
  end

  // drain buffer allocation, lowest free buffer first
  assign buffer_available = |buffer_free;

  always_comb begin
    allocate = '0;
    for (int k = BUFFERS - 1; k >= 0; k--) begin
      if (buffer_free[k]) begin
        allocate = BUFFER_WIDTH'(k);
      end
    end
  end

  // stall conditions
  // A switch is never decided in the cycle after a switch, even one that
  // neither writes back nor reads, so switches stay at least two cycles apart.
  assign fill_pending = (read_1_valid && read_1_fill) || (read_2_valid && read_2_fill);
  assign line_evict   = line_evict_want && !fill_pending && !read_2_valid && buffer_available;
  assign can_switch   = !fill_pending && !write_slot && !switch_last && buffer_available && !line_evict;

  // The open line never enters a drain buffer in the cycle that an eviction read
  // returns. An evicted row can be reopened in the cycle after its eviction is
  // issued, and the two copies of that line must be offered in different cycles,
  // older first.
  assign can_move = !read_2_valid || !same_index;

  // resident line eviction
  // An eviction read takes an SRAM cycle that no line switch owns: a switch
  // owns its own cycle (read) and the next one (write-back). No eviction is
  // issued while a fill is outstanding, so the fill row cannot be taken twice.
  // The eviction is decided from flops and goes ahead of a line switch in the
  // same cycle, which keeps the compare off the row and SRAM command logic.
  // A switch and a read-out need the same free cycle and the same free
  // buffer, so a read-out that is ready and has a free buffer waits at most
  // three cycles: two that an earlier switch holds and one behind an
  // open-line eviction.
  assign pick_issue = pick_ready && !line_evict && !write_slot && !fill_pending && buffer_available;

  // merge or line switch
  assign can_change  = can_switch && can_move && !pick_issue;
  assign take        = pair_valid && ((hit && !line_evict) || (!hit && can_change));
  assign switch_line = pair_valid && !hit && can_change;
  assign switch_same = switch_line && same_index;
  assign switch_wb   = switch_line && line_valid && !same_index;

  // A switch reads the new row only if it holds a valid line. An empty row has
  // nothing to combine, so such a switch leaves no fill outstanding.
  assign switch_read = switch_line && lookup_valid && !same_index;

  // SRAM command
  assign command_ce    = switch_read || write_slot || pick_issue;
  assign command_we    = write_slot;
  assign command_index = write_slot ? wb_index : (pick_issue ? pick_index : pair_index);

  // read return pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot   <= 1'b0;
      switch_last  <= 1'b0;
      read_1_valid <= 1'b0;
      read_2_valid <= 1'b0;
    end else begin
      write_slot   <= switch_wb;
      switch_last  <= switch_line;
      read_1_valid <= switch_read || pick_issue;
      read_2_valid <= read_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_1_fill    <= switch_read;
    read_1_buffer  <= allocate;
    read_1_srcmask <= pick_srcmask;
    read_2_fill    <= read_1_fill;
    read_2_buffer  <= read_1_buffer;
    read_2_srcmask <= read_1_srcmask;
  end

  assign fill_return = read_2_valid && read_2_fill;
  assign keep        = !read_2_fill || !fill_match;

  // buffer commands
  always_comb begin
    for (int k = 0; k < BUFFERS; k++) begin
      reserve[k]   = (switch_read || pick_issue) && (allocate == BUFFER_WIDTH'(k));
      load_line[k] = (switch_same || line_evict) && (allocate == BUFFER_WIDTH'(k));
      load_rd[k]   = read_2_valid && (read_2_buffer == BUFFER_WIDTH'(k));
    end
  end

  // sources held after B1
  // The flag is registered from this cycle's holders and B1. A beat moves only
  // at a clock edge, from B1 or one holder to the next, so the flag covers it in
  // every cycle, and it clears one cycle after the last holder empties.
  assign evict_src = ({8{read_1_valid && !read_1_fill}} & read_1_srcmask)
                   | ({8{read_2_valid && !read_2_fill}} & read_2_srcmask);
  assign wb_src    = {8{write_slot}} & wb_srcmask;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy_src <= 8'd0;
    end else begin
      bank_busy_src <= pair_src | line_src | wb_src | rows_src | buffer_src | evict_src;
    end
  end

endmodule
