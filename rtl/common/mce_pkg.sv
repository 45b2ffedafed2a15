// ============================================================
// mce_pkg.sv  shared widths and address fields
// ============================================================

package mce_pkg;

  // beat and line sizes
  localparam int DATA_WIDTH          = 128;
  localparam int BE_WIDTH            = 16;
  localparam int LINE_BEATS          = 4;
  localparam int LINE_DWORDS         = 16;
  localparam int LINE_DATA_WIDTH     = 512;
  localparam int LINE_BE_WIDTH       = 64;

  // address fields
  localparam int ADDR_MSB            = 46;
  localparam int DWORD_ADDR_LSB      = 2;
  localparam int BEAT_ADDR_LSB       = 4;
  localparam int LINE_ADDR_LSB       = 6;
  localparam int BYTE_IN_LINE_MSB    = 5;
  localparam int BYTE_IN_LINE_LSB    = 0;
  localparam int BEAT_IN_LINE_MSB    = 5;
  localparam int BEAT_IN_LINE_LSB    = 4;
  localparam int BANK_BIT            = 6;
  localparam int INDEX_MSB           = 12;
  localparam int INDEX_LSB           = 7;
  localparam int TAG_MSB             = 46;
  localparam int TAG_LSB             = 13;
  localparam int INDEX_WIDTH         = INDEX_MSB - INDEX_LSB + 1;
  localparam int TAG_WIDTH           = TAG_MSB - TAG_LSB + 1;
  localparam int BEAT_ADDR_WIDTH     = ADDR_MSB - BEAT_ADDR_LSB + 1;
  localparam int LINE_ADDR_WIDTH     = ADDR_MSB - LINE_ADDR_LSB + 1;
  localparam int DWORD_ADDR_WIDTH    = ADDR_MSB - DWORD_ADDR_LSB + 1;

  // line identity is group and line address
  localparam int GROUP_WIDTH         = 6;
  localparam int LINE_ID_WIDTH       = GROUP_WIDTH + LINE_ADDR_WIDTH;

  // ports and sources
  localparam int PORT_COUNT          = 8;
  localparam int SOURCE_WIDTH        = 3;

  // ingress entry: data, byte enables, beat address, group
  localparam int INGRESS_WIDTH       = DATA_WIDTH + BE_WIDTH + BEAT_ADDR_WIDTH + GROUP_WIDTH;

  // posted write header
  localparam int LENGTH_WIDTH        = 5;
  localparam int DWORD_BE_WIDTH      = 4;
  localparam int HEADER_WIDTH        = DWORD_ADDR_WIDTH + LENGTH_WIDTH + 2 * DWORD_BE_WIDTH + GROUP_WIDTH;

  // egress queues and formatter line buffers, one line credit per buffer
  // Eleven headers carry lines of two writes at the bus rate over the 18-cycle
  // credit loop.
  localparam int HEADER_QUEUE_DEPTH  = 11;
  localparam int DATA_QUEUE_DEPTH    = 24;
  localparam int LINE_CREDITS        = 4;
  localparam int CREDIT_HEADER_WIDTH = 5;
  localparam int CREDIT_DATA_WIDTH   = 6;
  localparam int CREDIT_LINE_WIDTH   = 3;

  // writes and beats of one line
  localparam int LINE_MAX_WRITES     = 8;
  localparam int LINE_MAX_BEATS      = 8;
  localparam int LINE_COUNT_WIDTH    = 4;

  // cycles from be presented to mce_line_split until its outputs hold the result
  localparam int LINE_SPLIT_LATENCY  = 2;

  // ingress FIFO depth range
  localparam int PORT_FIFO_DEPTH_MIN = 6;
  localparam int PORT_FIFO_DEPTH_MAX = 10;

endpackage
