// ============================================================
// mce_port_credit.sv  egress credit return registers
// ============================================================

module mce_port_credit
  import mce_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic [CREDIT_HEADER_WIDTH-1:0] header_read_pointer,
  input  logic [CREDIT_DATA_WIDTH-1:0]   data_read_pointer,
  input  logic                           line_done,
  output logic [CREDIT_HEADER_WIDTH-1:0] credit_header,
  output logic [CREDIT_DATA_WIDTH-1:0]   credit_data,
  output logic [CREDIT_LINE_WIDTH-1:0]   credit_line
);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_header <= '0;
      credit_data   <= '0;
      credit_line   <= '0;
    end else begin
      credit_header <= header_read_pointer;
      credit_data   <= data_read_pointer;
      if (line_done) begin
        credit_line <= credit_line + 1'b1;
      end
    end
  end

endmodule
