// ============================================================
// mce_async_fifo_read.sv  asynchronous FIFO read pointer side
// ============================================================

module mce_async_fifo_read #(
  parameter int DEPTH = 8,
  parameter int PTR_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pop,
  input  logic [PTR_WIDTH-1:0] write_gray,
  output logic [PTR_WIDTH-1:0] read_gray,
  output logic [DEPTH-1:0]     select,
  output logic                 empty,
  output logic [PTR_WIDTH-1:0] read_pointer,
  output logic [PTR_WIDTH-1:0] write_pointer
);

  localparam int SPAN   = 2 * DEPTH;
  localparam int OFFSET = ((1 << PTR_WIDTH) - SPAN) / 2;

  function automatic logic [PTR_WIDTH-1:0] encode(input logic [PTR_WIDTH-1:0] pointer);
    logic [PTR_WIDTH-1:0] shifted;
    shifted = pointer + PTR_WIDTH'(OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] decode(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] binary;
    binary[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary - PTR_WIDTH'(OFFSET);
  endfunction

  // write pointer synchronizer
  logic [PTR_WIDTH-1:0] write_gray_sync;

  mce_sync #(
    .WIDTH  (PTR_WIDTH),
    .STAGES (2)
  ) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // The write pointer is not held at 0 in reset, so the reader can count the
  // entries written while its own side is still flushed.
  assign write_pointer = decode(write_gray_sync);

  // read pointer
  logic [PTR_WIDTH-1:0] pointer_next;
  logic [PTR_WIDTH-1:0] gray_next;

  assign pointer_next = (read_pointer == PTR_WIDTH'(SPAN - 1)) ? '0 : read_pointer + 1'b1;
  assign gray_next    = encode(pointer_next);

  // The pop select arrives late, so the advanced pointer and its code are formed
  // from the flops and pop only chooses between them.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      read_gray    <= encode('0);
      select       <= DEPTH'(1);
    end else if (pop) begin
      read_pointer <= pointer_next;
      read_gray    <= gray_next;
      select       <= {select[DEPTH-2:0], select[DEPTH-1]};
    end
  end

  // A side in reset reports empty, so it never reads.
  assign empty = rst | (write_gray_sync == read_gray);

endmodule
