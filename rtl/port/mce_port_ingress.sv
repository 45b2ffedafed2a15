// ============================================================
// mce_port_ingress.sv  ingress FIFO, head register and fence limit
// ============================================================

module mce_port_ingress
  import mce_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                          test_enable,

  input  logic                          lnk_clk,
  input  logic                          lnk_rst,
  input  logic                          lnk_rst_next,
  input  logic                          rx_valid,
  output logic                          rx_ready,
  input  logic [DATA_WIDTH-1:0]         rx_data,
  input  logic [BE_WIDTH-1:0]           rx_be,
  input  logic [ADDR_MSB:BEAT_ADDR_LSB] rx_addr,
  input  logic [GROUP_WIDTH-1:0]        rx_group,

  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic                          core_rst_next,
  output logic                          ingress_valid,
  input  logic                          ingress_ready,
  output logic [DATA_WIDTH-1:0]         ingress_data,
  output logic [BE_WIDTH-1:0]           ingress_be,
  output logic [ADDR_MSB:BEAT_ADDR_LSB] ingress_addr,
  output logic [GROUP_WIDTH-1:0]        ingress_group,

  input  logic                          fence_hold,
  input  logic                          fence_wait,
  output logic                          fence_reply
);

  localparam int PTR_WIDTH = $clog2(2 * DEPTH);
  localparam int SPAN      = 2 * DEPTH;

  // ============================================================
  // link side
  // ============================================================

  // Each beat is written into the FIFO on the edge that accepts it, so no beat
  // waits outside the FIFO where the fence limit, taken from the write pointer,
  // would miss it. rx_ready is the write side's not-full term, decoded from the
  // pointer flops with no register between the synchronizer and the pin.
  logic [INGRESS_WIDTH-1:0] rx_entry;
  logic                     write_full;
  logic                     write_push;

  assign rx_entry   = {rx_group, rx_addr, rx_be, rx_data};
  assign rx_ready   = ~write_full & ~lnk_rst_next;
  assign write_push = rx_valid & rx_ready & (|rx_be);

  // ============================================================
  // FIFO
  // ============================================================

  logic                     read_pop;
  logic [INGRESS_WIDTH-1:0] read_entry;
  logic                     read_empty;
  logic [PTR_WIDTH-1:0]     unused_fifo_read_pointer;
  logic [PTR_WIDTH-1:0]     write_pointer_seen;
  logic [PTR_WIDTH-1:0]     unused_write_read_pointer;

  mce_async_fifo #(
    .WIDTH (INGRESS_WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .test_enable        (test_enable),
    .write_clk          (lnk_clk),
    .write_rst          (lnk_rst),
    .write_push         (write_push),
    .write_data         (rx_entry),
    .write_full         (write_full),
    .write_read_pointer (unused_write_read_pointer),
    .read_clk           (core_clk),
    .read_rst           (core_rst),
    .read_pop           (read_pop),
    .read_data          (read_entry),
    .read_empty         (read_empty),
    .read_pointer       (unused_fifo_read_pointer),
    .read_write_pointer (write_pointer_seen)
  );

  // ============================================================
  // core side
  // ============================================================

  // head register
  logic                     head_valid;
  logic [INGRESS_WIDTH-1:0] head_entry;
  logic                     pop;
  logic                     load;
  logic                     head_valid_next;

  assign pop             = ingress_valid & ingress_ready;
  assign load            = ~head_valid | pop;
  assign read_pop        = load & ~read_empty;
  assign head_valid_next = load ? ~read_empty : head_valid;

  // The head is refilled in the cycle it is popped. The data multiplexer select is
  // the late load term only; whether the new entry is valid comes from read_empty.
  always_ff @(posedge core_clk) begin
    if (load) begin
      head_entry <= read_entry;
    end
  end

  // fence limit
  // ingress_valid falls at the edge that raises link_reset, and rx_ready at the edge
  // that starts the link side flush, so no transfer is offered while in reset.
  logic [PTR_WIDTH-1:0] pop_pointer;
  logic [PTR_WIDTH-1:0] pop_pointer_next;
  logic [PTR_WIDTH-1:0] limit;
  logic [PTR_WIDTH-1:0] limit_next;
  logic [PTR_WIDTH-1:0] wait_limit;
  logic                 limit_active;
  logic                 wait_seen;
  logic                 fence_any;
  logic                 handover;
  logic                 pointer_zero;
  logic [PTR_WIDTH-1:0] pop_index;
  logic                 match_hold;
  logic                 match_pop;
  logic                 at_limit;
  logic                 flushing;
  logic                 restart_seen;
  logic                 restarted;
  logic                 stale;

  assign fence_any        = fence_hold | fence_wait;
  assign handover         = fence_wait & ~fence_hold;
  assign pointer_zero     = (write_pointer_seen == '0);
  assign pop_pointer_next = (pop_pointer == PTR_WIDTH'(SPAN - 1)) ? '0 : pop_pointer + 1'b1;
  // A flush drops every beat that the write pointer counted before its restart,
  // so until the restarted pointer has been seen at 0 the hold is at its limit,
  // and after that the flush's index 0 is compared with the limit.
  assign flushing         = core_rst | core_rst_next;
  assign restarted        = flushing & (restart_seen | pointer_zero);
  assign stale            = flushing & ~restarted;
  assign limit_next       = (limit_active & ~(flushing & ~restart_seen)) ? limit : write_pointer_seen;
  assign pop_index        = core_rst ? '0 : pop_pointer;
  assign match_hold       = (pop_index == limit_next);
  assign match_pop        = (pop_pointer_next == limit_next);
  assign at_limit         = flushing ? (stale | (limit_next == '0)) : (pop ? match_pop : match_hold);

  // The flag ends with the flush's last cycle, so a flush that follows after a
  // single cycle out of it waits for its own restart.
  always_ff @(posedge core_clk) begin
    restart_seen <= restarted & core_rst_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_valid    <= 1'b0;
      ingress_valid <= 1'b0;
      pop_pointer   <= '0;
    end else begin
      head_valid    <= head_valid_next;
      ingress_valid <= head_valid_next & ~(fence_any & at_limit) & ~core_rst_next;
      if (pop) begin
        pop_pointer <= pop_pointer_next;
      end
    end
  end

  // Each limit is the write pointer synchronized on the accept edge of its fence.
  // A fence that waits behind the held one takes its limit when fence_wait rises
  // and keeps it through the hand-over, in which fence_hold is low for one cycle.
  always_ff @(posedge core_clk) begin
    limit_active <= fence_any;
    wait_seen    <= fence_wait;
    fence_reply  <= fence_hold & at_limit;

    if (handover) begin
      limit <= wait_seen ? wait_limit : write_pointer_seen;
    end else if (fence_hold & ~limit_active) begin
      limit <= write_pointer_seen;
    end

    if (fence_wait & ~wait_seen) begin
      wait_limit <= write_pointer_seen;
    end

    // A limit taken in a flush before the restarted write pointer has been seen
    // counts dropped beats only, and is cleared.
    if (flushing & ~restart_seen) begin
      limit      <= '0;
      wait_limit <= '0;
    end
  end

  assign {ingress_group, ingress_addr, ingress_be, ingress_data} = head_entry;

endmodule
