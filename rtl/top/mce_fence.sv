// ============================================================
// mce_fence.sv  fence capture, per-source holds and answers
// ============================================================

module mce_fence (
  input  logic       clk,
  input  logic       rst,
  input  logic       core_rst_n,
  input  logic       scan_en,

  input  logic       fence_req_valid,
  input  logic [2:0] fence_req_source,
  output logic       fence_req_ready,
  output logic       fence_ack_valid,
  output logic [2:0] fence_ack_source,

  output logic [7:0] fence_hold,
  output logic [7:0] fence_wait,
  output logic [7:0] fence_evict,
  output logic [7:0] fence_pending,

  input  logic [7:0] fence_reply,
  input  logic [7:0] xbar_busy_src,
  input  logic [7:0] bank_0_busy_src,
  input  logic [7:0] bank_1_busy_src,
  input  logic [7:0] drain_busy_src
);

  logic       reset_pin_sync;
  logic       reset_coming;
  logic       capture_valid;
  logic [2:0] capture_source;
  logic       capture_load;
  logic       capture_gclk;
  logic       capture_move;
  logic       capture_valid_next;
  logic [7:0] capture_onehot;
  logic [7:0] hold_last;
  logic [7:0] hold_earlier;
  logic [7:0] hold_settled;
  logic [7:0] hold_first;
  logic [7:0] answer_ready;
  logic [7:0] answer_due;
  logic [7:0] answer_lowest;
  logic [7:0] answer_due_lowest;
  logic [7:0] answer;
  logic [2:0] answer_source;

  // lowest set bit, one-hot
  function automatic logic [7:0] lowest(input logic [7:0] request);
    logic [7:0] below;
    for (int s = 0; s < 8; s++) begin
      below[s] = |(request & 8'((1 << s) - 1));
    end
    return request & ~below;
  endfunction

  // reset ahead of rst
  // This synchronizer and the core reset synchronizer see the reset pin
  // within one edge of each other, and rst follows the other one by two more
  // flops. fence_req_ready is then low on the first edge of rst, so no request
  // is taken on an edge that resets the capture register. Only the release
  // of rst raises it again.
  mce_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (reset_pin_sync)
  );

  assign reset_coming = ~reset_pin_sync;

  // capture register
  // The interface leaves about 320 ps for wire and the first flop, so no more
  // than three gates sit between the request pins and these flops.
  assign capture_load = fence_req_valid & fence_req_ready;

  always_comb begin
    capture_onehot = 8'd0;
    capture_onehot[capture_source] = capture_valid;
  end

  assign capture_move       = |(capture_onehot & ~fence_hold);
  assign capture_valid_next = (capture_valid & ~capture_move) | capture_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || reset_coming) begin
      fence_req_ready <= 1'b0;
    end else begin
      fence_req_ready <= ~capture_valid_next;
    end
  end

  // The source field follows the pins whenever the register is empty, so
  // its gate enable is the ready flop and no logic sits after the pins.
  mce_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fence_req_ready),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    capture_source <= fence_req_source;
  end

  // hold age
  // hold_last and hold_earlier hold the hold bits of the last two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_last    <= 8'd0;
      hold_earlier <= 8'd0;
    end else begin
      hold_last    <= fence_hold;
      hold_earlier <= hold_last;
    end
  end

  // A reply counts only once the hold has been high on the edge that raised
  // it and on the edge at which the partition sampled it. A reply flop left
  // high by an earlier fence of the source can then never answer a later one.
  assign hold_settled = fence_hold & hold_last;
  assign hold_first   = hold_settled & ~hold_earlier;

  // answer rule
  // The partition replies and every busy flag come straight from their own
  // flops, all one register after the state that they describe.
  assign answer_ready = hold_settled
                      & fence_reply
                      & ~xbar_busy_src
                      & ~bank_0_busy_src
                      & ~bank_1_busy_src
                      & ~drain_busy_src;

  // answer order
  // A fence at its earliest answer edge goes first, which keeps the
  // four-cycle answer for a source that holds nothing. Holds rise at least
  // two edges apart, so at most one fence is at that edge. The others go
  // lowest source first.
  assign answer_due        = answer_ready & hold_first;
  assign answer_lowest     = lowest(answer_ready);
  assign answer_due_lowest = lowest(answer_due);
  assign answer            = (|answer_due) ? answer_due_lowest : answer_lowest;

  always_comb begin
    answer_source = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (answer[s]) begin
        answer_source = answer_source | 3'(s);
      end
    end
  end

  // per-source table
  // A source answered in this cycle takes a new fence one cycle later at the
  // earliest, so its partition sees the hold low for one cycle and drops its
  // reply before the next hold.
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_hold <= 8'd0;
    end else begin
      fence_hold <= (fence_hold & ~answer) | (capture_onehot & ~fence_hold);
    end
  end

  assign fence_evict = fence_hold;

  // A fence is outstanding from its accept edge to its answer, so the request in
  // the capture register counts as well as the table.
  assign fence_pending = fence_hold | capture_onehot;

  // waiting request
  // fence_wait rises on the edge after the accept edge of a request that waits
  // behind the held fence of its source, as fence_hold does for any other, and
  // falls when the request enters the table.
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_wait <= 8'd0;
    end else begin
      fence_wait <= capture_onehot & fence_hold;
    end
  end

  // answer register
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_ack_valid <= 1'b0;
    end else begin
      fence_ack_valid <= |answer_ready;
    end
  end

  always_ff @(posedge clk) begin
    fence_ack_source <= answer_source;
  end

endmodule
