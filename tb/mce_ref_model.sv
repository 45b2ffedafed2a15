// ============================================================
// mce_ref_model.sv  transaction-level reference model of the engine
// ============================================================

package mce_ref_pkg;

  localparam int PORTS  = 8;
  localparam int GROUPS = 64;

  // dword classes of the run rule
  localparam int CLASS_E = 0;
  localparam int CLASS_F = 1;
  localparam int CLASS_H = 2;
  localparam int CLASS_T = 3;
  localparam int CLASS_O = 4;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  be;
    logic [46:4]  addr;
    logic [5:0]   group;
  } rx_beat_t;

  typedef struct {
    logic [127:0] data;
    logic [46:2]  addr;
    logic [4:0]   length;
    logic [3:0]   first_be;
    logic [3:0]   last_be;
    logic [5:0]   group;
    logic         sop;
    logic         eop;
  } tx_beat_t;

  typedef struct {
    int       start;
    int       length;
    logic [3:0] first_be;
    logic [3:0] last_be;
  } write_t;

  typedef write_t write_list_t[$];

  typedef struct {
    logic [7:0] value;
    int         source;
    realtime    t;
  } candidate_t;

  typedef struct {
    bit [46:0]  key;
    int         x;
    int         source;
    realtime    t;
  } delivery_check_t;

  typedef struct {
    realtime    t;
    logic [7:0] mask;
  } mask_change_t;

  typedef struct {
    realtime t_assert;
    realtime t_release;
  } window_t;

  typedef struct {
    realtime t_request;
    realtime t_cover;
  } fence_request_t;

  typedef struct {
    realtime t_cover;
    realtime t_ack;
  } fence_done_t;

  typedef struct {
    realtime t_request;
    realtime t_ack;
  } fence_span_t;

  typedef struct {
    int         source;
    realtime    t;
    logic [7:0] value;
  } writer_t;

  localparam realtime NEVER = 1.0e18;

  // ============================================================
  // run rule
  // ============================================================

  function automatic int dword_class(logic [3:0] enables);
    case (enables)
      4'b0000:                   return CLASS_E;
      4'b1111:                   return CLASS_F;
      4'b1000, 4'b1100, 4'b1110: return CLASS_H;
      4'b0001, 4'b0011, 4'b0111: return CLASS_T;
      default:                   return CLASS_O;
    endcase
  endfunction

  function automatic write_t make_write(logic [63:0] be, int start, int length);
    write_t write;
    write.start    = start;
    write.length   = length;
    write.first_be = be[4*start +: 4];
    write.last_be  = (length == 1) ? 4'b0000 : be[4*(start+length-1) +: 4];
    return write;
  endfunction

  function automatic int beats_of(int length);
    return (length + 3) / 4;
  endfunction

  // Greedy scan of the line's dwords, with the quadword fallback past 8 writes or 8 beats.
  function automatic write_list_t line_split(logic [63:0] be, output bit fallback);
    write_list_t writes;
    int          index;
    int          last;
    int          beats;
    int          kind;
    fallback = 0;
    index    = 0;
    while (index < 16) begin
      kind = dword_class(be[4*index +: 4]);
      if (kind == CLASS_E) begin
        index++;
      end else if (kind == CLASS_F || kind == CLASS_H) begin
        last = index;
        while (last + 1 < 16 && dword_class(be[4*(last+1) +: 4]) == CLASS_F)
          last++;
        if (last + 1 < 16 && dword_class(be[4*(last+1) +: 4]) == CLASS_T)
          last++;
        writes.push_back(make_write(be, index, last - index + 1));
        index = last + 1;
      end else if (index % 2 == 0 && index + 1 < 16 && be[4*(index+1) +: 4] != 4'b0000) begin
        writes.push_back(make_write(be, index, 2));
        index += 2;
      end else begin
        writes.push_back(make_write(be, index, 1));
        index++;
      end
    end

    beats = 0;
    foreach (writes[i])
      beats += beats_of(writes[i].length);

    if (writes.size() > 8 || beats > 8) begin
      fallback = 1;
      writes.delete();
      for (int quad = 0; quad < 8; quad++) begin
        bit low_used;
        bit high_used;
        low_used  = (be[8*quad +: 4] != 4'b0000);
        high_used = (be[8*quad+4 +: 4] != 4'b0000);
        if (low_used && high_used)
          writes.push_back(make_write(be, 2*quad, 2));
        else if (low_used)
          writes.push_back(make_write(be, 2*quad, 1));
        else if (high_used)
          writes.push_back(make_write(be, 2*quad+1, 1));
      end
    end
    return writes;
  endfunction

  function automatic logic [63:0] write_enables(write_t write);
    logic [63:0] be;
    be = '0;
    for (int m = 0; m < write.length; m++) begin
      logic [3:0] enables;
      if (m == 0)
        enables = write.first_be;
      else if (m == write.length - 1)
        enables = write.last_be;
      else
        enables = 4'b1111;
      be[4*(write.start+m) +: 4] = enables;
    end
    return be;
  endfunction

  function automatic bit same_write(write_t a, write_t b);
    return a.start == b.start && a.length == b.length && a.first_be == b.first_be && a.last_be == b.last_be;
  endfunction

  function automatic string write_text(write_t write);
    return $sformatf("(dw%0d len %0d %4b/%4b)", write.start, write.length, write.first_be, write.last_be);
  endfunction

  function automatic string list_text(write_list_t writes);
    string text;
    text = "";
    foreach (writes[i])
      text = {text, write_text(writes[i]), " "};
    return text;
  endfunction

  // PCIe First/Last DW Byte Enable rules of one memory write
  function automatic string pcie_fault(logic [46:2] addr, logic [4:0] length, logic [3:0] first_be, logic [3:0] last_be);
    int start;
    int count;
    start = int'(addr[5:2]);
    count = int'(length);
    if (count < 1 || count > 16)
      return $sformatf("length %0d outside 1..16", count);
    if (start + count > 16)
      return $sformatf("write from dword %0d of %0d dwords crosses the line", start, count);
    if (first_be == 4'b0000)
      return "first_be 0000";
    if (count == 1)
      return (last_be == 4'b0000) ? "" : $sformatf("length 1 with last_be %4b", last_be);
    if (last_be == 4'b0000)
      return $sformatf("length %0d with last_be 0000", count);
    if (count >= 3 || addr[2]) begin
      if (dword_class(first_be) != CLASS_F && dword_class(first_be) != CLASS_H)
        return $sformatf("length %0d with first_be %4b not contiguous up to byte 3", count, first_be);
      if (dword_class(last_be) != CLASS_F && dword_class(last_be) != CLASS_T)
        return $sformatf("length %0d with last_be %4b not contiguous from byte 0", count, last_be);
    end
    return "";
  endfunction

  // ============================================================
  // random source of the bench, reproducible from its seed
  // ============================================================

  class mce_random;
    int unsigned state;

    function new(int seed);
      state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next() % limit);
    endfunction

    function logic [511:0] line_data();
      logic [511:0] data;
      for (int i = 0; i < 16; i++)
        data[32*i +: 32] = next();
      return data;
    endfunction

    function logic [63:0] enables(int density_pct);
      logic [63:0] be;
      for (int i = 0; i < 64; i++)
        be[i] = (below(100) < density_pct);
      return be;
    endfunction
  endclass

  // ============================================================
  // one line identity: expected candidates and delivered images
  // ============================================================

  class line_record;
    logic [5:0]   group;
    logic [46:6]  addr;
    candidate_t   candidates[64][$];
    writer_t      writers[64][$];
    bit [255:0]   ever_values[64];
    logic [63:0]  ever;
    logic [7:0]   sources;
    logic [7:0]   image_value[PORTS][64];
    logic [63:0]  image_has[PORTS];
    realtime      image_time[PORTS][64];

    function new(logic [5:0] group_in, logic [46:6] addr_in);
      group   = group_in;
      addr    = addr_in;
      ever    = '0;
      sources = '0;
      for (int d = 0; d < PORTS; d++) begin
        image_has[d] = '0;
        for (int x = 0; x < 64; x++) begin
          image_value[d][x] = '0;
          image_time[d][x]  = 0.0;
        end
      end
      for (int x = 0; x < 64; x++)
        ever_values[x] = '0;
    endfunction
  endclass

  // ============================================================
  // engine model
  // ============================================================

  class mce_ref_model;
    int            errors;
    int            error_limit;
    int            fence_cover_cycles;
    realtime       link_period;
    realtime       maybe_window;
    realtime       reset_margin;
    bit            prune;
    line_record    lines[bit [46:0]];
    mask_change_t  mask_history[GROUPS][$];
    logic [7:0]    mask_ever[GROUPS];
    window_t       reset_windows[PORTS][$];
    fence_request_t fence_pending[PORTS][$];
    fence_done_t   fence_done[PORTS][$];
    fence_span_t   fence_log[PORTS][$];
    delivery_check_t deferred[PORTS][$];
    longint        tx_beats_seen[PORTS];
    longint        deferred_mark[PORTS];

    // write assembly and line runs per destination
    bit            assembling[PORTS];
    tx_beat_t      header[PORTS];
    realtime       header_time[PORTS];
    int            beat_count[PORTS];
    logic [31:0]   payload[PORTS][16];
    bit            run_open[PORTS];
    logic [5:0]    run_group[PORTS];
    logic [46:6]   run_addr[PORTS];
    write_list_t   run_writes[PORTS];

    // counters for the report
    longint        accepted_beats;
    longint        delivered_writes;
    longint        delivered_lines;
    longint        fallback_lines;

    function new();
      errors             = 0;
      error_limit        = 20;
      fence_cover_cycles = 8;
      link_period        = 1.0;
      maybe_window       = 64.0;
      reset_margin       = 16.0;
      prune              = 1;
      accepted_beats     = 0;
      delivered_writes   = 0;
      delivered_lines    = 0;
      fallback_lines     = 0;
      clear();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH ERROR t=%0.3f ns: %s", $realtime, text);
    endfunction

    // Everything the engine holds is lost at a core reset, and the group masks return to 0.
    function void clear();
      lines.delete();
      for (int g = 0; g < GROUPS; g++) begin
        mask_history[g].delete();
        mask_history[g].push_back('{t: $realtime, mask: 8'h00});
        mask_ever[g] = 8'h00;
      end
      for (int p = 0; p < PORTS; p++) begin
        reset_windows[p].delete();
        fence_pending[p].delete();
        fence_done[p].delete();
        fence_log[p].delete();
        assembling[p] = 0;
        beat_count[p] = 0;
        run_open[p]   = 0;
        run_writes[p].delete();
        deferred[p].delete();
        tx_beats_seen[p] = 0;
        deferred_mark[p] = 0;
      end
    endfunction

    function bit [46:0] key_of(logic [5:0] group, logic [46:6] addr);
      return {group, addr};
    endfunction

    function line_record record_of(logic [5:0] group, logic [46:6] addr);
      bit [46:0] key;
      key = key_of(group, addr);
      if (!lines.exists(key))
        lines[key] = new(group, addr);
      return lines[key];
    endfunction

    // ------------------------------------------------------------
    // group masks
    // ------------------------------------------------------------

    function void set_mask(int group, logic [7:0] mask);
      mask_history[group].push_back('{t: $realtime, mask: mask});
      mask_ever[group] |= mask;
    endfunction

    function logic [7:0] mask_now(int group);
      return mask_history[group][$].mask;
    endfunction

    // destinations that the group held over the whole interval
    function logic [7:0] mask_always(int group, realtime t_from, realtime t_to);
      logic [7:0] mask;
      mask = 8'hFF;
      foreach (mask_history[group][i]) begin
        realtime t_end;
        t_end = (i + 1 < mask_history[group].size()) ? mask_history[group][i+1].t : NEVER;
        if (t_end > t_from && mask_history[group][i].t <= t_to)
          mask &= mask_history[group][i].mask;
      end
      return mask;
    endfunction

    // ------------------------------------------------------------
    // resets
    // ------------------------------------------------------------

    function void link_reset_start(int port);
      reset_windows[port].push_back('{t_assert: $realtime, t_release: NEVER});
      assembling[port] = 0;
      run_open[port]   = 0;
      run_writes[port].delete();
    endfunction

    function void link_reset_end(int port);
      if (reset_windows[port].size() > 0)
        reset_windows[port][$].t_release = $realtime;
      assembling[port] = 0;
      run_open[port]   = 0;
      run_writes[port].delete();
    endfunction

    function bit reset_overlaps(int port, realtime t_from, realtime t_to);
      foreach (reset_windows[port][i])
        if (reset_windows[port][i].t_assert <= t_to && reset_windows[port][i].t_release + reset_margin >= t_from)
          return 1;
      return 0;
    endfunction

    // A beat accepted shortly before its port's reset may have been flushed with the FIFO.
    function bit maybe_lost(candidate_t candidate);
      return reset_overlaps(candidate.source, candidate.t, candidate.t + maybe_window);
    endfunction

    function logic [7:0] reset_ports(realtime t_from, realtime t_to);
      logic [7:0] ports;
      for (int p = 0; p < PORTS; p++)
        ports[p] = reset_overlaps(p, t_from, t_to);
      return ports;
    endfunction

    // ------------------------------------------------------------
    // ingress
    // ------------------------------------------------------------

    function realtime fenced_at(candidate_t candidate);
      foreach (fence_done[candidate.source][i])
        if (fence_done[candidate.source][i].t_cover >= candidate.t)
          return fence_done[candidate.source][i].t_ack;
      return NEVER;
    endfunction

    // t_accept is the link edge of the transfer.
    function void accept(int port, rx_beat_t beat, realtime t_accept);
      line_record record;
      realtime    now;
      if (beat.be == 16'h0000)
        return;
      now = t_accept;
      accepted_beats++;
      record = record_of(beat.group, beat.addr[46:6]);
      record.sources[port] = 1;
      for (int j = 0; j < 16; j++) begin
        int         x;
        logic [7:0] value;
        if (!beat.be[j])
          continue;
        x     = 16 * int'(beat.addr[5:4]) + j;
        value = beat.data[8*j +: 8];
        if (prune) begin
          for (int i = record.candidates[x].size() - 1; i >= 0; i--) begin
            if (record.candidates[x][i].source == port || fenced_at(record.candidates[x][i]) < now)
              record.candidates[x].delete(i);
          end
        end
        record.candidates[x].push_back('{value: value, source: port, t: now});
        record.writers[x].push_back('{source: port, t: now, value: value});
        record.ever_values[x][value] = 1;
        record.ever[x] = 1;
      end
    endfunction

    // Final values that the specification allows for one byte, from its surviving candidates.
    function void evaluate(line_record record, int x, output bit [255:0] values, output bit absent_ok,
                           output realtime t_low, output bit any);
      candidate_t kept[$];
      realtime    t_certain;
      bit         certain_left;
      values    = '0;
      absent_ok = 0;
      t_low     = NEVER;
      any       = 0;
      t_certain = -1.0;
      for (int s = 0; s < PORTS; s++) begin
        int last_certain;
        int first_index;
        last_certain = -1;
        first_index  = -1;
        foreach (record.candidates[x][i]) begin
          if (record.candidates[x][i].source != s)
            continue;
          if (first_index < 0)
            first_index = i;
          if (!maybe_lost(record.candidates[x][i]))
            last_certain = i;
        end
        if (first_index < 0)
          continue;
        foreach (record.candidates[x][i]) begin
          if (record.candidates[x][i].source != s)
            continue;
          if (last_certain >= 0 && i < last_certain)
            continue;
          kept.push_back(record.candidates[x][i]);
          if (i == last_certain && record.candidates[x][i].t > t_certain)
            t_certain = record.candidates[x][i].t;
        end
      end

      certain_left = 0;
      foreach (kept[i]) begin
        if (fenced_at(kept[i]) < t_certain)
          continue;
        any = 1;
        values[kept[i].value] = 1;
        if (kept[i].t < t_low)
          t_low = kept[i].t;
        if (!maybe_lost(kept[i]))
          certain_left = 1;
      end
      absent_ok = !certain_left;
    endfunction

    // ------------------------------------------------------------
    // fences
    // ------------------------------------------------------------

    // A beat is included when it was accepted at least N link cycles before the accept edge.
    function void fence_request(int source, realtime t_accept_edge);
      fence_pending[source].push_back('{t_request: t_accept_edge,
                                        t_cover: t_accept_edge - fence_cover_cycles * link_period});
      fence_log[source].push_back('{t_request: t_accept_edge, t_ack: NEVER});
    endfunction

    // A beat accepted on a link edge after the accept edge of a fence of its source stays in the block until
    // that fence's answer, also when the fence waited behind an earlier one or came during a link reset.
    // Fences are answered in order, so only the newest entries can still be outstanding.
    function bit held_by_fence(int source, realtime t_accept, realtime now);
      for (int i = fence_log[source].size() - 1; i >= 0 && fence_log[source][i].t_ack > now; i--)
        if (t_accept > fence_log[source][i].t_request)
          return 1;
      return 0;
    endfunction

    // A delivered value that only held beats have written left before an answer.
    function bit byte_held(line_record record, int x, logic [7:0] value, realtime now);
      bit found;
      found = 0;
      foreach (record.writers[x][i]) begin
        if (record.writers[x][i].value != value)
          continue;
        found = 1;
        if (!held_by_fence(record.writers[x][i].source, record.writers[x][i].t, now))
          return 0;
      end
      return found;
    endfunction

    function int fences_outstanding(int source);
      return fence_pending[source].size();
    endfunction

    // Each included byte must have been loaded for every destination by the answer. A loaded beat can still
    // sit in the tx output stage, so the check for a destination runs once its output stage has drained.
    function void fence_answer(int source);
      fence_request_t request;
      realtime        now;
      now = $realtime;
      if (fence_pending[source].size() == 0) begin
        error($sformatf("fence answer for source %0d with no fence outstanding", source));
        return;
      end
      request = fence_pending[source].pop_front();
      foreach (fence_log[source][i])
        if (fence_log[source][i].t_ack == NEVER) begin
          fence_log[source][i].t_ack = now;
          break;
        end
      foreach (lines[key]) begin
        line_record record;
        record = lines[key];
        if (!record.sources[source])
          continue;
        for (int x = 0; x < 64; x++) begin
          int         last;
          candidate_t candidate;
          logic [7:0] receivers;
          last = -1;
          foreach (record.candidates[x][i])
            if (record.candidates[x][i].source == source)
              last = i;
          if (last < 0)
            continue;
          candidate = record.candidates[x][last];
          if (candidate.t > request.t_cover || maybe_lost(candidate))
            continue;
          receivers = mask_always(record.group, candidate.t, now) & ~reset_ports(candidate.t, now);
          for (int d = 0; d < PORTS; d++) begin
            if (!receivers[d])
              continue;
            if (record.image_has[d][x] && record.image_time[d][x] >= candidate.t)
              continue;
            if (deferred[d].size() == 0)
              deferred_mark[d] = tx_beats_seen[d];
            deferred[d].push_back('{key: key, x: x, source: source, t: candidate.t});
          end
        end
      end
      fence_done[source].push_back('{t_cover: request.t_cover, t_ack: now});
    endfunction

    function bit deferred_due(int port, bit output_valid);
      return deferred[port].size() > 0 && (!output_valid || tx_beats_seen[port] >= deferred_mark[port] + 4);
    endfunction

    function void run_deferred(int port);
      int reported;
      reported = 0;
      foreach (deferred[port][i]) begin
        delivery_check_t check;
        line_record      record;
        check  = deferred[port][i];
        if (!lines.exists(check.key))
          continue;
        record = lines[check.key];
        if (reset_overlaps(port, check.t, $realtime))
          continue;
        if (!record.image_has[port][check.x] || record.image_time[port][check.x] < check.t)
          if (reported++ < 4)
            error($sformatf("fence of source %0d answered before byte %0d of group %0d line 0x%0h (accepted at %0.3f ns) was loaded for port %0d",
                            check.source, check.x, record.group, {record.addr, 6'b0}, check.t, port));
      end
      deferred[port].delete();
    endfunction

    // ------------------------------------------------------------
    // egress
    // ------------------------------------------------------------

    function void tx_beat(int port, tx_beat_t beat);
      int expected;
      tx_beats_seen[port]++;
      if (!assembling[port]) begin
        if (!beat.sop) begin
          error($sformatf("port %0d: beat without sop outside a write (addr 0x%0h)", port, {beat.addr, 2'b0}));
          return;
        end
        assembling[port]  = 1;
        header[port]      = beat;
        header_time[port] = $realtime;
        beat_count[port]  = 0;
      end else begin
        if (beat.sop)
          error($sformatf("port %0d: sop inside a write", port));
        if (beat.addr != header[port].addr || beat.length != header[port].length || beat.first_be != header[port].first_be
            || beat.last_be != header[port].last_be || beat.group != header[port].group)
          error($sformatf("port %0d: header changed inside a write", port));
      end

      expected = beats_of(int'(header[port].length == 0 ? 5'd16 : header[port].length));
      for (int lane = 0; lane < 4; lane++)
        if (4 * beat_count[port] + lane < 16)
          payload[port][4*beat_count[port] + lane] = beat.data[32*lane +: 32];

      if (beat_count[port] == expected - 1) begin
        for (int lane = 0; lane < 4; lane++)
          if (4 * beat_count[port] + lane >= int'(header[port].length) && beat.data[32*lane +: 32] != 32'h0)
            error($sformatf("port %0d: unused lane %0d of the last beat is 0x%08h, not 0", port, lane, beat.data[32*lane +: 32]));
        if (!beat.eop)
          error($sformatf("port %0d: no eop on beat %0d of a %0d-dword write", port, beat_count[port], header[port].length));
        assembling[port] = 0;
        write_done(port);
      end else begin
        if (beat.eop) begin
          error($sformatf("port %0d: eop on beat %0d of a %0d-dword write", port, beat_count[port], header[port].length));
          assembling[port] = 0;
        end
        beat_count[port]++;
      end
    endfunction

    function void write_done(int port);
      tx_beat_t    head;
      string       fault;
      write_t      write;
      line_record  record;
      logic [46:6] line;
      int          held_reported;
      head  = header[port];
      held_reported = 0;
      fault = pcie_fault(head.addr, head.length, head.first_be, head.last_be);
      if (fault != "") begin
        error($sformatf("port %0d: write to 0x%0h violates the PCIe byte enable rules: %s", port, {head.addr, 2'b0}, fault));
        return;
      end
      delivered_writes++;
      if (!mask_ever[head.group][port])
        error($sformatf("port %0d received a write of group %0d, which never held it", port, head.group));

      write.start    = int'(head.addr[5:2]);
      write.length   = int'(head.length);
      write.first_be = head.first_be;
      write.last_be  = head.last_be;
      line           = head.addr[46:6];
      record         = record_of(head.group, line);

      for (int m = 0; m < write.length; m++) begin
        logic [3:0] enables;
        if (m == 0)
          enables = write.first_be;
        else if (m == write.length - 1)
          enables = write.last_be;
        else
          enables = 4'b1111;
        for (int b = 0; b < 4; b++) begin
          int         x;
          logic [7:0] value;
          if (!enables[b])
            continue;
          x     = 4 * (write.start + m) + b;
          value = payload[port][m][8*b +: 8];
          if (!record.ever[x])
            error($sformatf("port %0d received byte %0d of group %0d line 0x%0h, which was never written",
                            port, x, head.group, {line, 6'b0}));
          else if (!record.ever_values[x][value])
            error($sformatf("port %0d received 0x%02h at byte %0d of group %0d line 0x%0h, a value never written there",
                            port, value, x, head.group, {line, 6'b0}));
          if (held_reported == 0 && byte_held(record, x, value, header_time[port])) begin
            held_reported = 1;
            error($sformatf("port %0d: byte %0d of group %0d line 0x%0h left on tx_ with a value that only beats held by an outstanding fence wrote",
                            port, x, head.group, {line, 6'b0}));
          end
          record.image_value[port][x] = value;
          record.image_has[port][x]   = 1;
          record.image_time[port][x]  = $realtime;
        end
      end

      if (run_open[port] && run_group[port] == head.group && run_addr[port] == line
          && write.start >= run_writes[port][$].start + run_writes[port][$].length) begin
        run_writes[port].push_back(write);
      end else begin
        close_run(port);
        run_open[port]  = 1;
        run_group[port] = head.group;
        run_addr[port]  = line;
        run_writes[port].push_back(write);
      end
    endfunction

    // The writes of back-to-back versions of one line can join, so a run must split into lines that each follow the rule.
    function void close_run(int port);
      int          count;
      bit          reachable[17];
      write_list_t expected;
      logic [63:0] union_be;
      bit          fallback;
      if (!run_open[port])
        return;
      count = run_writes[port].size();
      for (int i = 0; i <= count; i++)
        reachable[i] = (i == 0);
      for (int j = 1; j <= count; j++) begin
        for (int i = 0; i < j && !reachable[j]; i++) begin
          logic [63:0] be;
          bit          same;
          if (!reachable[i])
            continue;
          be = '0;
          for (int k = i; k < j; k++)
            be |= write_enables(run_writes[port][k]);
          expected = line_split(be, fallback);
          same     = (expected.size() == j - i);
          for (int k = 0; k < expected.size() && same; k++)
            same = same_write(expected[k], run_writes[port][i+k]);
          if (same) begin
            reachable[j] = 1;
            delivered_lines++;
            if (fallback)
              fallback_lines++;
          end
        end
      end
      if (!reachable[count]) begin
        union_be = '0;
        foreach (run_writes[port][k])
          union_be |= write_enables(run_writes[port][k]);
        expected = line_split(union_be, fallback);
        error($sformatf("port %0d: group %0d line 0x%0h left as %sbut the run rule gives %sfor enables 0x%016h",
                        port, run_group[port], {run_addr[port], 6'b0}, list_text(run_writes[port]), list_text(expected), union_be));
      end
      run_open[port] = 0;
      run_writes[port].delete();
    endfunction

    function void close_runs();
      for (int p = 0; p < PORTS; p++)
        close_run(p);
    endfunction

    // ------------------------------------------------------------
    // final byte image
    // ------------------------------------------------------------

    // After every source has been fenced, each destination must hold an allowed final value of every byte.
    function int check_images(string label);
      realtime now;
      int      mismatches;
      int      checked;
      now        = $realtime;
      mismatches = 0;
      checked    = 0;
      close_runs();
      for (int p = 0; p < PORTS; p++)
        if (assembling[p])
          error($sformatf("%s: port %0d is inside a write at the image check", label, p));
      foreach (lines[key]) begin
        line_record record;
        record = lines[key];
        for (int x = 0; x < 64; x++) begin
          bit [255:0] values;
          bit         absent_ok;
          bit         any;
          realtime    t_low;
          logic [7:0] receivers;
          if (!record.ever[x])
            continue;
          evaluate(record, x, values, absent_ok, t_low, any);
          if (!any || absent_ok)
            continue;
          receivers = mask_always(record.group, t_low, now) & ~reset_ports(t_low, now);
          for (int d = 0; d < PORTS; d++) begin
            if (!receivers[d])
              continue;
            checked++;
            if (!record.image_has[d][x] || record.image_time[d][x] < t_low || !values[record.image_value[d][x]]) begin
              mismatches++;
              if (mismatches <= 6)
                error($sformatf("%s: port %0d byte %0d of group %0d line 0x%0h is %s, expected one of %s",
                                label, d, x, record.group, {record.addr, 6'b0},
                                (record.image_has[d][x] && record.image_time[d][x] >= t_low)
                                  ? $sformatf("0x%02h", record.image_value[d][x]) : "missing",
                                values_text(values)));
            end
          end
        end
      end
      if (mismatches > 6)
        error($sformatf("%s: %0d byte mismatches in all", label, mismatches));
      return checked;
    endfunction

    function string values_text(bit [255:0] values);
      string text;
      text = "";
      for (int v = 0; v < 256; v++)
        if (values[v])
          text = {text, $sformatf("0x%02h ", v)};
      return text;
    endfunction

    // bytes that a destination has received of one line
    function logic [63:0] received(int port, logic [5:0] group, logic [46:6] addr);
      bit [46:0] key;
      key = key_of(group, addr);
      return lines.exists(key) ? lines[key].image_has[port] : 64'h0;
    endfunction

    function logic [7:0] received_byte(int port, logic [5:0] group, logic [46:6] addr, int x);
      bit [46:0] key;
      key = key_of(group, addr);
      return lines.exists(key) ? lines[key].image_value[port][x] : 8'h00;
    endfunction

    function void expect_line(int port, int group, logic [46:0] addr, logic [63:0] be, logic [511:0] data, string label);
      logic [63:0] got;
      got = received(port, 6'(group), addr[46:6]);
      if ((got & be) != be) begin
        error($sformatf("%s: port %0d lacks bytes 0x%016h of group %0d line 0x%0h", label, port, be & ~got, group, addr));
        return;
      end
      for (int x = 0; x < 64; x++)
        if (be[x] && received_byte(port, 6'(group), addr[46:6], x) != data[8*x +: 8]) begin
          error($sformatf("%s: port %0d byte %0d of group %0d line 0x%0h is 0x%02h, expected 0x%02h", label, port, x, group, addr,
                          received_byte(port, 6'(group), addr[46:6], x), data[8*x +: 8]));
          return;
        end
    endfunction

    function void expect_none(int port, int group, logic [46:0] addr, string label);
      if (received(port, 6'(group), addr[46:6]) != 64'h0)
        error($sformatf("%s: port %0d received group %0d line 0x%0h", label, port, group, addr));
    endfunction

  endclass

endpackage
