// ============================================================
// mce_async_fifo_write.sv  asynchronous FIFO write pointer side
// ============================================================

module mce_async_fifo_write #(
  parameter int DEPTH = 8,
  parameter int PTR_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 push,
  input  logic [PTR_WIDTH-1:0] read_gray,
  output logic [PTR_WIDTH-1:0] write_gray,
  output logic [DEPTH-1:0]     select,
  output logic                 full,
  output logic [PTR_WIDTH-1:0] read_pointer
);

  // Pointers count modulo 2*DEPTH and are sent as the reflected Gray code words
  // OFFSET .. OFFSET+2*DEPTH-1, so the wrap changes one bit for any depth.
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

  function automatic logic [PTR_WIDTH-1:0] advance(input logic [PTR_WIDTH-1:0] pointer, input logic [PTR_WIDTH-1:0] step);
    logic [PTR_WIDTH:0] sum;
    sum = {1'b0, pointer} + {1'b0, step};
    if (sum >= (PTR_WIDTH+1)'(SPAN)) begin
      sum = sum - (PTR_WIDTH+1)'(SPAN);
    end
    return sum[PTR_WIDTH-1:0];
  endfunction

  // read pointer synchronizer
  logic [PTR_WIDTH-1:0] read_gray_sync;
  logic [PTR_WIDTH-1:0] read_gray_seen;

  mce_sync #(
    .WIDTH  (PTR_WIDTH),
    .STAGES (2)
  ) u_read_sync (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign read_gray_seen = rst ? encode('0) : read_gray_sync;
  assign read_pointer   = decode(read_gray_seen);

  // write pointer
  logic [PTR_WIDTH-1:0] pointer;
  logic [PTR_WIDTH-1:0] pointer_next;
  logic [PTR_WIDTH-1:0] full_gray;

  assign pointer_next = advance(pointer, PTR_WIDTH'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer    <= '0;
      write_gray <= encode('0);
      full_gray  <= encode(PTR_WIDTH'(DEPTH));
      select     <= DEPTH'(1);
    end else if (push) begin
      pointer    <= pointer_next;
      write_gray <= encode(pointer_next);
      full_gray  <= encode(advance(pointer_next, PTR_WIDTH'(DEPTH)));
      select     <= {select[DEPTH-2:0], select[DEPTH-1]};
    end
  end

  // A side in reset reports full, so it never writes. The compare of the codes is
  // the compare of the binary indices modulo 2*DEPTH, because every index has its
  // own code; it takes the synchronizer output directly to keep rx_ready shallow.
  assign full = rst | (read_gray_sync == full_gray);

endmodule
