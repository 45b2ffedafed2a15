// ============================================================
// mce_port_egress.sv  transmit register on the link clock
// ============================================================

module mce_port_egress
  import mce_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           rst_next,

  input  logic                           header_empty,
  input  logic [HEADER_WIDTH-1:0]        header_entry,
  output logic                           header_pop,
  input  logic                           data_empty,
  input  logic [DATA_WIDTH:0]            data_entry,
  output logic                           data_pop,

  output logic                           tx_valid,
  input  logic                           tx_ready,
  output logic [DATA_WIDTH-1:0]          tx_data,
  output logic [ADDR_MSB:DWORD_ADDR_LSB] tx_addr,
  output logic [LENGTH_WIDTH-1:0]        tx_length,
  output logic [DWORD_BE_WIDTH-1:0]      tx_first_be,
  output logic [DWORD_BE_WIDTH-1:0]      tx_last_be,
  output logic [GROUP_WIDTH-1:0]         tx_group,
  output logic                           tx_sop,
  output logic                           tx_eop
);

  logic load;
  logic available;
  logic take;
  logic data_eop;
  logic write_start;

  assign load      = ~tx_valid | tx_ready;
  assign available = ~data_empty & (~header_empty | ~write_start);
  assign take      = load & available;
  assign data_eop  = data_entry[DATA_WIDTH];

  // A header leaves its queue with the first beat of its write, and the tx register
  // holds its fields for the later beats.
  assign data_pop   = take;
  assign header_pop = take & write_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid    <= 1'b0;
      write_start <= 1'b1;
    end else begin
      if (rst_next) begin
        tx_valid <= 1'b0;
      end else if (load) begin
        tx_valid <= available;
      end
      if (take) begin
        write_start <= data_eop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tx_data <= data_entry[DATA_WIDTH-1:0];
      tx_eop  <= data_eop & available;
      tx_sop  <= write_start & available;
    end
    if (load & write_start) begin
      {tx_group, tx_last_be, tx_first_be, tx_length, tx_addr} <= header_entry;
    end
  end

endmodule
