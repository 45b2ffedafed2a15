// ============================================================
// mce_bank_store.sv  line SRAMs and write-back register
// ============================================================

module mce_bank_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         command_ce,
  input  logic         command_we,
  input  logic [5:0]   command_index,

  input  logic         wb_load,
  input  logic [511:0] line_data,
  input  logic [63:0]  line_be,
  input  logic [33:0]  line_tag,
  input  logic [5:0]   line_index,
  input  logic [5:0]   line_group,
  input  logic [7:0]   line_srcmask,
  input  logic [1:0]   line_age,
  input  logic         line_expired,
  output logic [5:0]   wb_index,
  output logic [7:0]   wb_srcmask,
  output logic [1:0]   wb_age,
  output logic         wb_expired,

  output logic [511:0] rd_data,
  output logic [33:0]  rd_tag,
  output logic [63:0]  rd_be,
  output logic [5:0]   rd_group,
  output logic [7:0]   rd_srcmask,
  output logic [5:0]   rd_index
);

  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [511:0] wb_data;
  logic [111:0] wb_record;
  logic [111:0] line_record;
  logic [111:0] rd_record;
  logic [5:0]   wb_gclk;

  // SRAM command flops
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= command_ce;
      sram_we <= command_we;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= command_index;
    rd_index  <= sram_addr;
  end

  // record layout
  assign line_record = {line_srcmask, line_group, line_be, line_tag};
  assign {rd_srcmask, rd_group, rd_be, rd_tag} = rd_record;

  // write-back register, one clock gate per macro
  // These flops drive the macros' write data pins directly. A line stays here
  // from its switch to the write two edges later, and no switch reloads the
  // register before that write.
  for (genvar m = 0; m < 6; m++) begin : g_wb_gate
    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (wb_load),
      .test_enable (scan_en),
      .gclk        (wb_gclk[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_wb_data
    logic [255:0] data_q;

    always_ff @(posedge wb_gclk[m]) begin
      data_q <= line_data[256*m +: 256];
    end

    assign wb_data[256*m +: 256] = data_q;
  end

  for (genvar m = 0; m < 4; m++) begin : g_wb_record
    logic [27:0] record_q;

    always_ff @(posedge wb_gclk[2+m]) begin
      record_q <= line_record[28*m +: 28];
    end

    assign wb_record[28*m +: 28] = record_q;
  end

  always_ff @(posedge wb_gclk[2]) begin
    wb_index   <= line_index;
    wb_age     <= line_age;
    wb_expired <= line_expired;
  end

  assign wb_srcmask = wb_record[111:104];

  // data macros, beats 0-1 and 2-3
  for (genvar m = 0; m < 2; m++) begin : g_data
    mce_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (wb_data[256*m +: 256]),
      .rdata (rd_data[256*m +: 256])
    );
  end

  // record macros
  for (genvar m = 0; m < 4; m++) begin : g_record
    mce_sram_64x28 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (wb_record[28*m +: 28]),
      .rdata (rd_record[28*m +: 28])
    );
  end

endmodule
