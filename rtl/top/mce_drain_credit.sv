// ============================================================
// mce_drain_credit.sv  egress credit counters of one destination
// ============================================================

module mce_drain_credit
  import mce_pkg::HEADER_QUEUE_DEPTH;
  import mce_pkg::LINE_CREDITS;
  import mce_pkg::CREDIT_LINE_WIDTH;
#(
  parameter int BUFFERS = 8
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         link_reset,
  input  logic [4:0]                   credit_header,
  input  logic [5:0]                   credit_data,
  input  logic [CREDIT_LINE_WIDTH-1:0] credit_line,

  input  logic                         spend,
  input  logic [3:0]                   spend_writes,
  input  logic [3:0]                   spend_beats,

  input  logic [BUFFERS-1:0][3:0]      buffer_writes,
  input  logic [BUFFERS-1:0][3:0]      buffer_beats,

  output logic [BUFFERS-1:0]           credit_ok,
  output logic [4:0]                   data_outstanding
);

  localparam int HEADER_DEPTH   = HEADER_QUEUE_DEPTH;
  localparam int HEADER_MODULUS = 2 * HEADER_DEPTH;
  localparam int DATA_DEPTH     = 24;
  localparam int DATA_MODULUS   = 2 * DATA_DEPTH;

  logic [4:0]                   header_sent;
  logic [5:0]                   data_sent;
  logic [CREDIT_LINE_WIDTH-1:0] line_sent;
  logic [5:0]                   header_sum;
  logic [4:0]                   header_sent_next;
  logic [5:0]                   header_difference;
  logic [6:0]                   data_sum;
  logic [5:0]                   data_sent_next;
  logic [6:0]                   data_difference;
  logic [4:0]                   header_used;
  logic [4:0]                   data_used;
  logic [CREDIT_LINE_WIDTH-1:0] line_used;
  logic [4:0]                   header_free;
  logic [4:0]                   data_free;
  logic                         line_free;
  logic [BUFFERS-1:0]           credit_ok_next;

  // counts after this spend, mod 22 and mod 48
  assign header_sum       = 6'(header_sent) + 6'(spend_writes);
  assign header_sent_next = (header_sum >= 6'(HEADER_MODULUS)) ? 5'(header_sum - 6'(HEADER_MODULUS))
                                                               : 5'(header_sum);
  assign data_sum         = 7'(data_sent) + 7'(spend_beats);
  assign data_sent_next   = (data_sum >= 7'(DATA_MODULUS)) ? 6'(data_sum - 7'(DATA_MODULUS))
                                                           : 6'(data_sum);

  // sent counters
  // A link reset copies the partition's pointers, so the credits are full
  // when the reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      header_sent <= 5'd0;
      data_sent   <= 6'd0;
      line_sent   <= '0;
    end else if (link_reset) begin
      header_sent <= credit_header;
      data_sent   <= credit_data;
      line_sent   <= credit_line;
    end else if (spend) begin
      header_sent <= header_sent_next;
      data_sent   <= data_sent_next;
      line_sent   <= line_sent + 1'b1;
    end
  end

  // entries in use and free
  assign header_difference = 6'(header_sent) - 6'(credit_header);
  assign header_used       = header_difference[5] ? 5'(header_difference + 6'(HEADER_MODULUS))
                                                  : 5'(header_difference);
  assign data_difference   = 7'(data_sent) - 7'(credit_data);
  assign data_used         = data_difference[6] ? 5'(data_difference + 7'(DATA_MODULUS))
                                                : 5'(data_difference);
  assign line_used         = line_sent - credit_line;
  assign header_free       = 5'(HEADER_DEPTH) - header_used;
  assign data_free         = 5'(DATA_DEPTH) - data_used;
  assign line_free         = (line_used < CREDIT_LINE_WIDTH'(LINE_CREDITS));

  // beats still queued once this line is in, for the egress record
  assign data_outstanding = data_used + 5'(spend_beats);

  // room for each buffered line
  always_comb begin
    for (int n = 0; n < BUFFERS; n++) begin
      credit_ok_next[n] = (5'(buffer_writes[n]) <= header_free)
                        & (5'(buffer_beats[n]) <= data_free)
                        & line_free
                        & ~link_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_ok <= '0;
    end else begin
      credit_ok <= credit_ok_next;
    end
  end

endmodule
