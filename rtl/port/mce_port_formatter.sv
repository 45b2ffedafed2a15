// ============================================================
// mce_port_formatter.sv  broadcast lines to posted write beats
// ============================================================

module mce_port_formatter
  import mce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  input  logic                          bus_valid,
  input  logic [DATA_WIDTH-1:0]         bus_data,
  input  logic [BE_WIDTH-1:0]           bus_be,
  input  logic [1:0]                    bus_beat,
  input  logic [ADDR_MSB:LINE_ADDR_LSB] bus_addr,
  input  logic [GROUP_WIDTH-1:0]        bus_group,

  output logic                          header_push,
  output logic [HEADER_WIDTH-1:0]       header_entry,
  output logic                          data_push,
  output logic [DATA_WIDTH:0]           data_entry,
  output logic                          line_done
);

  // a move follows its launch by the split latency
  localparam int LAUNCH_STAGES = LINE_SPLIT_LATENCY - 1;
  localparam int SLOT_WIDTH    = $clog2(LINE_CREDITS);

  // ============================================================
  // bus input register
  // ============================================================

  logic                     in_valid;
  logic [DATA_WIDTH-1:0]    in_data;
  logic [BE_WIDTH-1:0]      in_be;
  logic [1:0]               in_beat;
  logic [LINE_ID_WIDTH-1:0] in_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= bus_data;
    in_be   <= bus_be;
    in_beat <= bus_beat;
    in_line <= {bus_group, bus_addr};
  end

  // ============================================================
  // line buffers
  // ============================================================

  logic [SLOT_WIDTH-1:0]   write_slot;
  logic [LINE_CREDITS-1:0] slot_full;
  logic                    in_line_end;
  logic                    move_pending;
  logic [SLOT_WIDTH-1:0]   move_slot;

  assign in_line_end = in_valid & (in_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      slot_full  <= '0;
    end else begin
      if (in_line_end) begin
        write_slot <= write_slot + 1'b1;
      end
      for (int s = 0; s < LINE_CREDITS; s++) begin
        if (in_line_end & (write_slot == SLOT_WIDTH'(s))) begin
          slot_full[s] <= 1'b1;
        end else if (move_pending & (move_slot == SLOT_WIDTH'(s))) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  // slot storage, one clock gate per beat and one for the line identity
  logic [LINE_DATA_WIDTH-1:0] slot_data [LINE_CREDITS];
  logic [LINE_BE_WIDTH-1:0]   slot_be   [LINE_CREDITS];
  logic [LINE_ID_WIDTH-1:0]   slot_line [LINE_CREDITS];

  for (genvar s = 0; s < LINE_CREDITS; s++) begin : g_slot
    logic                     line_clock;
    logic [LINE_ID_WIDTH-1:0] line;

    mce_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (in_valid & (write_slot == SLOT_WIDTH'(s)) & (in_beat == 2'd0)),
      .test_enable (test_enable),
      .gclk        (line_clock)
    );

    always_ff @(posedge line_clock) begin
      line <= in_line;
    end

    assign slot_line[s] = line;

    for (genvar k = 0; k < LINE_BEATS; k++) begin : g_beat
      logic                  beat_clock;
      logic [DATA_WIDTH-1:0] data;
      logic [BE_WIDTH-1:0]   be;

      mce_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (in_valid & (write_slot == SLOT_WIDTH'(s)) & (in_beat == 2'(k))),
        .test_enable (test_enable),
        .gclk        (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        data <= in_data;
        be   <= in_be;
      end

      assign slot_data[s][DATA_WIDTH*k +: DATA_WIDTH] = data;
      assign slot_be[s][BE_WIDTH*k +: BE_WIDTH]       = be;
    end
  end

  // ============================================================
  // launch and split
  // ============================================================

  // A line is launched into the split when its last beat is in the input register
  // or in its buffer, and the line being issued will have issued its last beat by
  // the time the split result is ready. The line then moves to issue, reading its
  // beats straight from its buffer.
  logic [SLOT_WIDTH-1:0]         launch_slot;
  logic                          line_ready;
  logic                          launch;
  logic [LAUNCH_STAGES-1:0]      launch_stage;
  logic [SLOT_WIDTH-1:0]         launch_slot_stage [LAUNCH_STAGES];
  logic [LINE_BE_WIDTH-1:0]      split_be;
  logic                          first;
  logic [LINE_COUNT_WIDTH-1:0]   beats_left;
  logic [LINE_COUNT_WIDTH-1:0]   beats_pending;
  logic [LINE_DWORDS-1:0]        split_start;
  logic [LINE_DWORDS-1:0]        split_beat_start;
  logic [LINE_COUNT_WIDTH-1:0]   unused_split_nwrites;
  logic [LINE_COUNT_WIDTH-1:0]   split_nbeats;
  logic                          unused_split_fallback;

  assign line_ready = slot_full[launch_slot] | (in_line_end & (write_slot == launch_slot));
  assign launch     = line_ready & ~(|launch_stage) & (beats_pending <= LINE_COUNT_WIDTH'(LINE_SPLIT_LATENCY));

  assign split_be[3*BE_WIDTH-1:0]             = slot_be[launch_slot][3*BE_WIDTH-1:0];
  assign split_be[LINE_BE_WIDTH-1:3*BE_WIDTH] = slot_full[launch_slot] ? slot_be[launch_slot][LINE_BE_WIDTH-1:3*BE_WIDTH]
                                                                       : in_be;

  mce_line_split u_split (
    .clk        (clk),
    .be         (split_be),
    .start      (split_start),
    .beat_start (split_beat_start),
    .nwrites    (unused_split_nwrites),
    .nbeats     (split_nbeats),
    .fallback   (unused_split_fallback)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_slot  <= '0;
      launch_stage <= '0;
    end else begin
      launch_stage[0] <= launch;
      for (int i = 1; i < LAUNCH_STAGES; i++) begin
        launch_stage[i] <= launch_stage[i-1];
      end
      if (launch) begin
        launch_slot <= launch_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    launch_slot_stage[0] <= launch_slot;
    for (int i = 1; i < LAUNCH_STAGES; i++) begin
      launch_slot_stage[i] <= launch_slot_stage[i-1];
    end
  end

  assign move_pending = launch_stage[LAUNCH_STAGES-1];
  assign move_slot    = launch_slot_stage[LAUNCH_STAGES-1];

  // issue slot
  logic [SLOT_WIDTH-1:0]      read_slot;
  logic [LINE_DATA_WIDTH-1:0] issue_data;
  logic [LINE_BE_WIDTH-1:0]   issue_be;
  logic [LINE_ID_WIDTH-1:0]   issue_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= '0;
    end else if (move_pending) begin
      read_slot <= move_slot;
    end
  end

  assign issue_data = slot_data[read_slot];
  assign issue_be   = slot_be[read_slot];
  assign issue_line = slot_line[read_slot];

  // ============================================================
  // beat issue
  // ============================================================

  // In the first cycle after a move the split result is read straight from the
  // split outputs, and it is copied into the descriptor at the end of that cycle.
  logic [LINE_DWORDS-1:0] remaining;
  logic [LINE_DWORDS-1:0] descriptor_start;
  logic [LINE_DWORDS-1:0] pending;
  logic [LINE_DWORDS-1:0] write_start;
  logic [LINE_DWORDS-1:0] dword_used;
  logic [LINE_DWORDS-1:0] write_end;
  logic [LINE_DWORDS-1:0] below;
  logic [LINE_DWORDS-1:0] at_or_above;
  logic [LINE_DWORDS-1:0] beat_position;
  logic [LINE_DWORDS-1:0] end_candidates;
  logic [LINE_DWORDS-1:0] end_below;
  logic [LINE_DWORDS-1:0] end_position;
  logic                   issue;
  logic                   issue_last;

  assign pending       = first ? split_beat_start : remaining;
  assign write_start   = first ? split_start : descriptor_start;
  assign beats_pending = first ? split_nbeats : beats_left;
  assign issue         = |pending;
  assign issue_last    = ~|(pending & ~beat_position);

  // A line buffer is released on the edge that issues the line's last beat, or
  // after its first cycle if the line has no enabled byte, which the drain never
  // sends but which would otherwise hold the buffer for good.
  assign line_done = (first | issue) & issue_last;

  always_comb begin
    for (int i = 0; i < LINE_DWORDS; i++) begin
      dword_used[i] = |issue_be[4*i +: 4];
    end
    for (int i = 0; i < LINE_DWORDS; i++) begin
      if (i == LINE_DWORDS - 1) begin
        write_end[i] = dword_used[i];
      end else begin
        write_end[i] = dword_used[i] & (write_start[i+1] | ~dword_used[i+1]);
      end
    end

    // lowest pending beat start
    for (int i = 0; i < LINE_DWORDS; i++) begin
      below[i] = |(pending & ((LINE_DWORDS'(1) << i) - LINE_DWORDS'(1)));
    end
    beat_position = pending & ~below;
    at_or_above   = below | pending;

    // first write end at or after the beat start
    end_candidates = write_end & at_or_above;
    for (int i = 0; i < LINE_DWORDS; i++) begin
      end_below[i] = |(end_candidates & ((LINE_DWORDS'(1) << i) - LINE_DWORDS'(1)));
    end
    end_position = end_candidates & ~end_below;
  end

  // beat lanes
  logic [3:0]            end_in_lane;
  logic [3:0]            lane_used;
  logic [DATA_WIDTH-1:0] beat_data;
  logic                  beat_sop;
  logic                  beat_eop;
  logic [3:0]            beat_offset;
  logic [3:0]            end_offset;
  logic [3:0]            beat_first_be;
  logic [3:0]            beat_last_be;

  always_comb begin
    end_in_lane = '0;
    beat_data   = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i + k < LINE_DWORDS; i++) begin
        end_in_lane[k]        = end_in_lane[k] | (beat_position[i] & write_end[i+k]);
        beat_data[32*k +: 32] = beat_data[32*k +: 32] | (issue_data[32*(i+k) +: 32] & {32{beat_position[i]}});
      end
    end

    lane_used[0] = 1'b1;
    lane_used[1] = ~end_in_lane[0];
    lane_used[2] = ~end_in_lane[0] & ~end_in_lane[1];
    lane_used[3] = ~end_in_lane[0] & ~end_in_lane[1] & ~end_in_lane[2];

    for (int k = 0; k < 4; k++) begin
      beat_data[32*k +: 32] = beat_data[32*k +: 32] & {32{lane_used[k]}};
    end

    beat_sop = |(beat_position & write_start);
    beat_eop = |end_in_lane;

    beat_offset   = '0;
    end_offset    = '0;
    beat_first_be = '0;
    beat_last_be  = '0;
    for (int i = 0; i < LINE_DWORDS; i++) begin
      beat_offset   = beat_offset | (4'(i) & {4{beat_position[i]}});
      end_offset    = end_offset | (4'(i) & {4{end_position[i]}});
      beat_first_be = beat_first_be | (issue_be[4*i +: 4] & {4{beat_position[i]}});
      beat_last_be  = beat_last_be | (issue_be[4*i +: 4] & {4{end_position[i]}});
    end
  end

  // issue state
  always_ff @(posedge clk) begin
    if (rst) begin
      first      <= 1'b0;
      remaining  <= '0;
      beats_left <= '0;
    end else begin
      first      <= move_pending;
      remaining  <= pending & ~beat_position;
      beats_left <= beats_pending - LINE_COUNT_WIDTH'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      descriptor_start <= split_start;
    end
  end

  // ============================================================
  // queue write stage
  // ============================================================

  logic                     stage_valid;
  logic [DATA_WIDTH-1:0]    stage_data;
  logic                     stage_sop;
  logic                     stage_eop;
  logic [3:0]               stage_offset;
  logic [3:0]               stage_end_offset;
  logic [3:0]               stage_first_be;
  logic [3:0]               stage_last_be;
  logic [LINE_ID_WIDTH-1:0] stage_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    stage_data       <= beat_data;
    stage_sop        <= beat_sop;
    stage_eop        <= beat_eop;
    stage_offset     <= beat_offset;
    stage_end_offset <= end_offset;
    stage_first_be   <= beat_first_be;
    stage_last_be    <= beat_last_be;
    stage_line       <= issue_line;
  end

  // header: dword address, length, first and last byte enables, group
  logic [LENGTH_WIDTH-1:0]    stage_length;
  logic [DWORD_BE_WIDTH-1:0]  stage_header_last_be;
  logic [GROUP_WIDTH-1:0]     stage_group;
  logic [LINE_ADDR_WIDTH-1:0] stage_line_addr;

  assign {stage_group, stage_line_addr} = stage_line;

  assign stage_length         = {1'b0, stage_end_offset} - {1'b0, stage_offset} + LENGTH_WIDTH'(1);
  assign stage_header_last_be = (stage_end_offset == stage_offset) ? '0 : stage_last_be;

  assign header_push  = stage_valid & stage_sop;
  assign header_entry = {stage_group, stage_header_last_be, stage_first_be, stage_length,
                         stage_line_addr, stage_offset};
  assign data_push    = stage_valid;
  assign data_entry   = {stage_eop, stage_data};

endmodule
