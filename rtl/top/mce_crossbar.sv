// ============================================================
// mce_crossbar.sv  ingress buffers to the two banks' B1 slots
// ============================================================

module mce_crossbar (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [7:0]             ingress_valid,
  input  logic [7:0][127:0]      ingress_data,
  input  logic [7:0][15:0]       ingress_be,
  input  logic [7:0][46:4]       ingress_addr,
  input  logic [7:0][5:0]        ingress_group,
  output logic [7:0]             ingress_ready,

  input  logic [1:0]             bank_hold,

  output logic [1:0][1:0]        b1_valid,
  output logic [1:0][1:0][2:0]   b1_port,
  output logic [1:0][1:0][127:0] b1_data,
  output logic [1:0][1:0][15:0]  b1_be,
  output logic [1:0][1:0][46:4]  b1_addr,
  output logic [1:0][1:0][5:0]   b1_group,

  output logic [7:0]             xbar_busy_src
);

  localparam int IDENTITY_WIDTH = 6 + 41;

  logic [7:0]                     head_valid;
  logic [7:0][127:0]              head_data;
  logic [7:0][15:0]               head_be;
  logic [7:0][46:4]               head_addr;
  logic [7:0][5:0]                head_group;
  logic [7:0]                     head_pop;
  logic [7:0]                     held_next;
  logic [7:0][IDENTITY_WIDTH-1:0] identity;
  logic [7:0][7:0]                same_line;
  logic [1:0][7:0]                candidate;
  logic [1:0][7:0]                rr_mask;
  logic [1:0][7:0][7:0]           ahead;
  logic [1:0][7:0]                first;
  logic [1:0][7:0][7:0]           partner;
  logic [1:0][7:0]                second;
  logic [1:0][7:0]                grant_0;
  logic [1:0][7:0]                grant_1;
  logic [1:0]                     load;
  logic [1:0]                     gclk;
  logic [1:0][1:0][2:0]           port_next;
  logic [1:0][1:0][127:0]         data_next;
  logic [1:0][1:0][15:0]          be_next;
  logic [1:0][46:4]               addr_next;
  logic [1:0][5:0]                group_next;
  logic [1:0][5:4]                beat_next;

  // lowest set bit, one-hot
  // Each bit looks at all lower bits at once rather than through a ripple.
  function automatic logic [7:0] lowest(input logic [7:0] request);
    logic [7:0] below;
    for (int i = 0; i < 8; i++) begin
      below[i] = |(request & 8'((1 << i) - 1));
    end
    return request & ~below;
  endfunction

  // one-hot to index
  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // ingress buffers
  // Each port's beat lands in a local two-entry buffer and the grant works
  // on the buffer heads only, because the loop from the partition's head
  // register through this arbitration and back does not fit one cycle.
  for (genvar i = 0; i < 8; i++) begin : g_port
    mce_ingress_skid u_skid (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_valid   (ingress_valid[i]),
      .in_ready   (ingress_ready[i]),
      .in_data    (ingress_data[i]),
      .in_be      (ingress_be[i]),
      .in_addr    (ingress_addr[i]),
      .in_group   (ingress_group[i]),
      .head_valid (head_valid[i]),
      .head_data  (head_data[i]),
      .head_be    (head_be[i]),
      .head_addr  (head_addr[i]),
      .head_group (head_group[i]),
      .head_pop   (head_pop[i]),
      .held_next  (held_next[i])
    );
  end

  // line identity equalities
  // All 28 pairs are compared in parallel from the buffer heads, so the
  // grant path only adds the partner select after the round-robin pick.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      identity[i] = {head_group[i], head_addr[i][46:6]};
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      same_line[i][i] = 1'b0;
      for (int j = i + 1; j < 8; j++) begin
        same_line[i][j] = (identity[i] == identity[j]);
        same_line[j][i] = same_line[i][j];
      end
    end
  end

  // round-robin order
  // ahead[b][i][j] is set when port j goes before port i in bank b. It
  // depends on the pointer only, so it settles while the heads arrive.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (rr_mask[b][j] != rr_mask[b][i]) begin
            ahead[b][i][j] = rr_mask[b][j];
          end else begin
            ahead[b][i][j] = (j < i);
          end
        end
      end
    end
  end

  // per-bank grant
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 8; i++) begin
        candidate[b][i] = head_valid[i] & (head_addr[i][6] == 1'(b));
      end

      for (int i = 0; i < 8; i++) begin
        first[b][i] = candidate[b][i] & ~|(candidate[b] & ahead[b][i]);
      end

      for (int f = 0; f < 8; f++) begin
        partner[b][f] = lowest(candidate[b] & same_line[f]);
      end

      second[b] = 8'd0;
      for (int f = 0; f < 8; f++) begin
        if (first[b][f]) begin
          second[b] = second[b] | partner[b][f];
        end
      end

      grant_0[b] = first[b] & {8{~bank_hold[b]}};
      grant_1[b] = second[b] & {8{~bank_hold[b]}};
    end
  end

  always_comb begin
    head_pop = grant_0[0] | grant_1[0] | grant_0[1] | grant_1[1];
  end

  // round-robin pointer
  // rr_mask holds the ports above the last slot-0 winner.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        rr_mask[b] <= 8'hff;
      end else if (grant_0[b] != 8'd0) begin
        for (int i = 0; i < 8; i++) begin
          rr_mask[b][i] <= |(grant_0[b] & 8'((1 << i) - 1));
        end
      end
    end
  end

  // B1 valid and busy sources
  // A source is busy while a beat of it is in its buffer or a B1 slot after
  // this edge. A beat pushed in this cycle is therefore flagged on the same
  // edge at which the partition's reply can first count it as gone.
  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid      <= '0;
      xbar_busy_src <= 8'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        b1_valid[b][0] <= |grant_0[b];
        b1_valid[b][1] <= |grant_1[b];
      end
      xbar_busy_src <= held_next | head_pop;
    end
  end

  // B1 payload select
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      port_next[b][0] = encode(first[b]);
      port_next[b][1] = encode(second[b]);
      data_next[b]  = '0;
      be_next[b]    = '0;
      addr_next[b]  = '0;
      group_next[b] = '0;
      beat_next[b]  = '0;
      for (int i = 0; i < 8; i++) begin
        if (first[b][i]) begin
          data_next[b][0] = data_next[b][0] | head_data[i];
          be_next[b][0]   = be_next[b][0]   | head_be[i];
          addr_next[b]    = addr_next[b]    | head_addr[i];
          group_next[b]   = group_next[b]   | head_group[i];
        end
        if (second[b][i]) begin
          data_next[b][1] = data_next[b][1] | head_data[i];
          be_next[b][1]   = be_next[b][1]   | head_be[i];
          beat_next[b]    = beat_next[b]    | head_addr[i][5:4];
        end
      end
    end
  end

  // B1 payload registers
  // The gate opens on any candidate for the bank, ahead of the grant, to keep
  // the enable off the arbitration path. A loaded slot counts only with its
  // valid bit. Slot 1 is always in slot 0's line, so it keeps only its own
  // beat number and takes group and line address from slot 0.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign load[b] = |candidate[b];

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[b]),
      .test_enable (scan_en),
      .gclk        (gclk[b])
    );

    logic [1:0][2:0]   port_q;
    logic [1:0][127:0] data_q;
    logic [1:0][15:0]  be_q;
    logic [46:4]       addr_q;
    logic [5:0]        group_q;
    logic [5:4]        beat_q;

    always_ff @(posedge gclk[b]) begin
      port_q  <= port_next[b];
      data_q  <= data_next[b];
      be_q    <= be_next[b];
      addr_q  <= addr_next[b];
      group_q <= group_next[b];
      beat_q  <= beat_next[b];
    end

    assign b1_port[b]     = port_q;
    assign b1_data[b]     = data_q;
    assign b1_be[b]       = be_q;
    assign b1_addr[b][0]  = addr_q;
    assign b1_addr[b][1]  = {addr_q[46:6], beat_q};
    assign b1_group[b][0] = group_q;
    assign b1_group[b][1] = group_q;
  end

endmodule
