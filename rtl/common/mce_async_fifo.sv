// ============================================================
// mce_async_fifo.sv  asynchronous FIFO with Gray pointers
// ============================================================

module mce_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int PTR_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                 test_enable,

  input  logic                 write_clk,
  input  logic                 write_rst,
  input  logic                 write_push,
  input  logic [WIDTH-1:0]     write_data,
  output logic                 write_full,
  output logic [PTR_WIDTH-1:0] write_read_pointer,

  input  logic                 read_clk,
  input  logic                 read_rst,
  input  logic                 read_pop,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_empty,
  output logic [PTR_WIDTH-1:0] read_pointer,
  output logic [PTR_WIDTH-1:0] read_write_pointer
);

  logic [PTR_WIDTH-1:0] write_gray;
  logic [PTR_WIDTH-1:0] read_gray;
  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;

  // write side
  mce_async_fifo_write #(
    .DEPTH     (DEPTH),
    .PTR_WIDTH (PTR_WIDTH)
  ) u_write (
    .clk          (write_clk),
    .rst          (write_rst),
    .push         (write_push),
    .read_gray    (read_gray),
    .write_gray   (write_gray),
    .select       (write_select),
    .full         (write_full),
    .read_pointer (write_read_pointer)
  );

  // read side
  mce_async_fifo_read #(
    .DEPTH     (DEPTH),
    .PTR_WIDTH (PTR_WIDTH)
  ) u_read (
    .clk           (read_clk),
    .rst           (read_rst),
    .pop           (read_pop),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .select        (read_select),
    .empty         (read_empty),
    .read_pointer  (read_pointer),
    .write_pointer (read_write_pointer)
  );

  // storage, one clock gate per entry, no reset
  logic [WIDTH-1:0] selected [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    mce_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_push & write_select[i]),
      .test_enable (test_enable),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_data;
    end

    assign selected[i] = entry & {WIDTH{read_select[i]}};
  end

  // one-hot read multiplexer
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | selected[i];
    end
  end

endmodule
