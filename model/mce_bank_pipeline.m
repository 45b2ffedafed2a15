-- ============================================================
-- mce_bank_pipeline.m  cycle model of one combining bank
-- ============================================================
--
-- One rule is one core cycle. Its parameters are the inputs of that cycle:
-- the crossbar grant (a pair that sits in B1 in the next cycle), an age tick,
-- a fence_evict request and a dbuf_free from the drain. Two sources write
-- three lines: lines 0 and 1 share SRAM row 0 and line 2 uses row 1. A line
-- holds two bytes. Write ids count B1 beats in slot order, so the reference
-- image is the last id granted to each byte.
--
-- SRAM timing follows the fakeram model: an operation is driven in a cycle
-- and takes effect at the edge that ends it, and read data is seen in the
-- next cycle. A line switch in cycle t reads the new row at the end of t
-- and writes the write-back register at the end of t+1. An eviction read
-- uses an edge that no line switch uses, clears the row's valid bit at that
-- edge and lands in the drain buffer that it reserved one cycle later.
--
-- A resident copy that a fill combines leaves its row (the valid bit is
-- cleared), so a line is in one place. A second line switch comes two
-- cycles after the first at the earliest. The open line is evicted from its
-- register, in a cycle in which B2 neither merges into it nor switches it.
-- Eviction starts are decided on the registered buffer state.
--
-- Cut down to finish in under five minutes: the age counter has two steps
-- before expiry instead of four, at most three beats and one fence are
-- sent, and the drain frees buffers in fill order (as one destination would
-- see them). With two rows, an eviction read in the cycle of a conflicting
-- fill cannot occur (it needs three resident rows), so the reservation rule
-- for that case is checked only in the message model. The drain, credits
-- and the fence answer are in the message model. After the inputs stop,
-- every cycle has an age tick and the drain frees when it can, and the
-- bank must then drain within QUIET_LIMIT cycles.
--
-- The FIX_ constants select the rule changes found by the two models. With
-- all of them false the bank follows the plan as first written.

const
  NSRC              : 2;
  NLINE             : 3;
  NROW              : 2;
  NBYTE             : 2;
  NBUF              : 2;
  MAXBEATS          : 3;
  HDEPTH            : 2;
  AGE_EXPIRED       : 2;
  QUIET_LIMIT       : 16;
  FIX_OPEN_EVICT    : true;
  FIX_FILL_RESERVE  : true;
  FIX_COMBINE_RACE  : true;

type
  Src      : scalarset(NSRC);
  LineId   : 0..NLINE-1;
  Row      : 0..NROW-1;
  Byte     : 0..NBYTE-1;
  Buf      : 0..NBUF-1;
  Val      : 0..MAXBEATS;
  Age      : 0..AGE_EXPIRED;
  Pattern  : 1..3;

  Slot : record
    valid : boolean;
    src   : Src;
    id    : LineId;
    pat   : Pattern;
    wid   : Val;
  end;

  Pair : record
    valid : boolean;
    s0    : Slot;
    s1    : Slot;
  end;

  Line : record
    valid : boolean;
    id    : LineId;
    data  : array [Byte] of Val;
    src   : array [Src] of boolean;
    age   : Age;
  end;

  RdKind : enum { RD_NONE, RD_FILL, RD_EVICT };

  DrainBuf : record
    st    : enum { DB_FREE, DB_RESERVED, DB_FULL };
    line  : Line;
    rank  : 0..NBUF-1;
  end;

var
  nbeats    : 0..MAXBEATS;
  ref       : array [LineId] of array [Byte] of Val;
  out       : array [LineId] of array [Byte] of Val;

  b1        : Pair;
  h         : array [0..HDEPTH-1] of Pair;
  hcount    : 0..HDEPTH;

  ol        : Line;
  wb        : Line;
  wbwrite   : boolean;
  sram      : array [Row] of Line;
  rvalid    : array [Row] of boolean;
  rdkind    : RdKind;
  rdrow     : Row;
  rddata    : Line;
  rdbuf     : Buf;
  reserved  : boolean;
  db        : array [Buf] of DrainBuf;

  fence_evict : array [Src] of boolean;
  nfence      : 0..1;
  busy_src    : array [Src] of boolean;
  quiet       : boolean;
  qcycles     : 0..QUIET_LIMIT;

-- ------------------------------------------------------------
-- helpers
-- ------------------------------------------------------------

function row_of(l : LineId) : Row;
begin
  if l = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function has_byte(p : Pattern; b : Byte) : boolean;
begin
  return (b = 0 & p != 2) | (b = 1 & p != 1);
end;

procedure clear_line(var x : Line);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_pair(var p : Pair);
begin
  undefine p;
  p.valid := false;
end;

procedure merge_slot(var x : Line; var s : Slot);
begin
  if s.valid then
    for b : Byte do
      if has_byte(s.pat, b) then
        x.data[b] := s.wid;
      endif;
    endfor;
    x.src[s.src] := true;
  endif;
end;

function line_has(var x : Line; s : Src) : boolean;
begin
  return x.valid & x.src[s];
end;

function pair_has(var p : Pair; s : Src) : boolean;
begin
  return p.valid & ((p.s0.valid & p.s0.src = s) | (p.s1.valid & p.s1.src = s));
end;

-- Buffers that are neither full nor reserved by an eviction read.
function free_count() : 0..NBUF;
var n : 0..NBUF;
begin
  n := 0;
  for k : Buf do
    if db[k].st = DB_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function occupied() : 0..NBUF;
begin
  return NBUF - free_count();
end;

-- An eviction starts on the registered buffer state, and keeps one buffer
-- back for a fill that may conflict.
function evict_ok(free0 : 0..NBUF; held : boolean) : boolean;
begin
  if FIX_FILL_RESERVE & held then
    return free0 >= 2;
  else
    return free0 >= 1;
  endif;
end;

function first_free() : Buf;
begin
  for k : Buf do
    if db[k].st = DB_FREE then
      return k;
    endif;
  endfor;
  error "no free drain buffer";
  return 0;
end;

-- Fill order is kept as a rank among the buffers in use.
procedure take_buffer(k : Buf; st_full : boolean);
begin
  db[k].rank := occupied();
  if st_full then
    db[k].st := DB_FULL;
  else
    db[k].st := DB_RESERVED;
  endif;
end;

procedure fill_buffer(var x : Line);
var k : Buf;
begin
  if free_count() = 0 then
    error "line for a drain buffer with none free";
  endif;
  k := first_free();
  take_buffer(k, true);
  db[k].line := x;
end;

function evict_wanted(var x : Line) : boolean;
begin
  if !x.valid then
    return false;
  endif;
  if x.age = AGE_EXPIRED then
    return true;
  endif;
  for s : Src do
    if fence_evict[s] & x.src[s] then
      return true;
    endif;
  endfor;
  return false;
end;

procedure age_tick(var x : Line);
begin
  if x.valid then
    if x.age < AGE_EXPIRED then
      x.age := x.age + 1;
    endif;
  endif;
end;

-- Grant choices: 1..7 and the pairs 8..26 list line 0, then line 1, then
-- line 2 (written whole only, because it only makes write-backs).
function grant_size(g : 0..26) : 0..2;
begin
  if g = 0 then return 0; endif;
  if g <= 7 then return 1; endif;
  return 2;
end;

function grant_line(g : 0..26) : LineId;
begin
  if g = 0 then return 0; endif;
  if g <= 7 then
    if g = 7 then return 2; endif;
    return (g - 1) / 3;
  endif;
  if g = 26 then return 2; endif;
  return (g - 8) / 9;
end;

function grant_pattern(g : 0..26; slot : 0..1) : Pattern;
begin
  if g = 0 | g = 7 | g = 26 then return 3; endif;
  if g <= 7 then return (g - 1) % 3 + 1; endif;
  if slot = 0 then
    return ((g - 8) % 9) / 3 + 1;
  endif;
  return (g - 8) % 3 + 1;
end;

-- Every place of the bank that can hold a byte of source s.
function bank_has(s : Src) : boolean;
begin
  if line_has(ol, s) | line_has(wb, s) then return true; endif;
  for i : 0..HDEPTH-1 do
    if i < hcount then
      if pair_has(h[i], s) then return true; endif;
    endif;
  endfor;
  for r : Row do
    if rvalid[r] & sram[r].src[s] then return true; endif;
  endfor;
  if rdkind = RD_EVICT & rddata.src[s] then return true; endif;
  for k : Buf do
    if db[k].st = DB_FULL & db[k].line.src[s] then return true; endif;
  endfor;
  return false;
end;

function drained() : boolean;
begin
  if b1.valid | hcount != 0 | ol.valid | wb.valid | rdkind != RD_NONE then
    return false;
  endif;
  for r : Row do
    if rvalid[r] then return false; endif;
  endfor;
  for k : Buf do
    if db[k].st != DB_FREE then return false; endif;
  endfor;
  for s : Src do
    if fence_evict[s] then return false; endif;
  endfor;
  return true;
end;

-- ------------------------------------------------------------
-- start state
-- ------------------------------------------------------------

startstate "reset"
begin
  nbeats := 0;
  for l : LineId do
    for b : Byte do
      ref[l][b] := 0;
      out[l][b] := 0;
    endfor;
  endfor;
  clear_pair(b1);
  for i : 0..HDEPTH-1 do
    clear_pair(h[i]);
  endfor;
  hcount := 0;
  clear_line(ol);
  clear_line(wb);
  wbwrite := false;
  undefine sram;
  for r : Row do
    rvalid[r] := false;
  endfor;
  rdkind := RD_NONE;
  undefine rdrow;
  undefine rddata;
  undefine rdbuf;
  reserved := false;
  for k : Buf do
    undefine db[k];
    db[k].st := DB_FREE;
  endfor;
  for s : Src do
    fence_evict[s] := false;
    busy_src[s] := false;
  endfor;
  nfence := 0;
  quiet := false;
  qcycles := 0;
end;

-- ------------------------------------------------------------
-- one core cycle
-- ------------------------------------------------------------

-- Grant choice g: 0 none, 1..7 one beat, 8..26 a pair of one line (see
-- grant_line and grant_pattern). tick, free and fence are the age tick, the
-- drain's dbuf_free and a new fence_evict in the same cycle.
ruleset g : 0..26; gsrc : Src; tick : boolean; free : boolean;
        fence : boolean; fsrc : Src do
  rule "core cycle"
    (g > 0 -> (hcount = 0 & nbeats + grant_size(g) <= MAXBEATS))
    & (free -> exists k : Buf do db[k].st = DB_FULL & db[k].rank = 0 endexists)
    & (fence -> nfence = 0)
    & (quiet -> (g = 0 & !fence & tick
                 & (free = exists k : Buf do db[k].st = DB_FULL & db[k].rank = 0 endexists)))
  ==>
  var q        : array [0..HDEPTH] of Pair;
  var qn       : 0..HDEPTH+1;
  var cur      : Pair;
  var done     : boolean;
  var merged   : boolean;
  var switched : boolean;
  var port     : boolean;
  var fin      : boolean;
  var fillrow  : Row;
  var nol      : Line;
  var next_b1  : Pair;
  var vrow     : Row;
  var found    : boolean;
  var rr       : Row;
  var k        : Buf;
  var old_busy : array [Src] of boolean;
  var grant    : 0..2;
  var gline    : LineId;
  var p0       : Pattern;
  var p1       : Pattern;
  var wanted0  : array [Row] of boolean;
  var sram0    : array [Row] of Line;
  var free0    : 0..NBUF;
  var held0    : boolean;
  begin
    -- start-of-cycle copies that this cycle's decisions use
    old_busy := busy_src;
    free0 := free_count();
    held0 := reserved;
    for r : Row do
      wanted0[r] := rvalid[r] & evict_wanted(sram[r]);
      if rvalid[r] then
        sram0[r] := sram[r];
      else
        undefine sram0[r];
      endif;
    endfor;

    -- crossbar grant, in B1 next cycle
    clear_pair(next_b1);
    grant := grant_size(g);
    gline := grant_line(g);
    p0 := grant_pattern(g, 0);
    p1 := grant_pattern(g, 1);
    if grant > 0 then
      next_b1.valid := true;
      next_b1.s0.valid := true;
      next_b1.s0.src := gsrc;
      next_b1.s0.id := gline;
      next_b1.s0.pat := p0;
      nbeats := nbeats + 1;
      next_b1.s0.wid := nbeats;
      for b : Byte do
        if has_byte(p0, b) then
          ref[gline][b] := nbeats;
        endif;
      endfor;
      if grant = 2 then
        next_b1.s1.valid := true;
        for s : Src do
          if s != gsrc then
            next_b1.s1.src := s;
          endif;
        endfor;
        next_b1.s1.id := gline;
        next_b1.s1.pat := p1;
        nbeats := nbeats + 1;
        next_b1.s1.wid := nbeats;
        for b : Byte do
          if has_byte(p1, b) then
            ref[gline][b] := nbeats;
          endif;
        endfor;
      else
        undefine next_b1.s1;
        next_b1.s1.valid := false;
      endif;
    endif;

    -- bank_busy_src for next cycle, from this cycle's places and B1
    for s : Src do
      busy_src[s] := bank_has(s) | pair_has(b1, s);
    endfor;

    -- B2 takes the head of H, else B1; the rest stays in H in order
    qn := 0;
    for i : 0..HDEPTH-1 do
      if i < hcount then
        q[qn] := h[i];
        qn := qn + 1;
      endif;
    endfor;
    if b1.valid then
      q[qn] := b1;
      qn := qn + 1;
    endif;
    clear_pair(cur);
    if qn > 0 then
      cur := q[0];
    endif;

    nol := ol;
    done := false;
    merged := false;
    switched := false;
    port := false;
    fin := false;

    -- last cycle's SRAM read: fill combine or eviction landing
    if rdkind = RD_FILL then
      if !nol.valid then
        error "fill returns with no open line";
      endif;
      rr := rdrow;
      fillrow := rr;
      if rvalid[rr] then
        if rddata.id = nol.id then
          for b : Byte do
            if nol.data[b] = 0 then
              nol.data[b] := rddata.data[b];
            endif;
          endfor;
          for s : Src do
            nol.src[s] := nol.src[s] | rddata.src[s];
          endfor;
          nol.age := rddata.age;
        else
          fill_buffer(rddata);
        endif;
        rvalid[rr] := false;
        undefine sram[rr];
      endif;
      reserved := false;
      fin := true;
    elsif rdkind = RD_EVICT then
      if db[rdbuf].st != DB_RESERVED then
        error "eviction lands in a buffer it did not reserve";
      endif;
      db[rdbuf].st := DB_FULL;
      db[rdbuf].line := rddata;
    endif;
    rdkind := RD_NONE;
    undefine rdrow;
    undefine rddata;
    undefine rdbuf;

    -- write-back driven this cycle
    if wbwrite then
      rr := row_of(wb.id);
      if rvalid[rr] then
        error "write-back finds its row holding a line";
      endif;
      sram[rr] := wb;
      rvalid[rr] := true;
      clear_line(wb);
      wbwrite := false;
      port := true;
    endif;

    -- B2 compare and merge, or line switch
    if cur.valid then
      if nol.valid & nol.id = cur.s0.id then
        merge_slot(nol, cur.s0);
        merge_slot(nol, cur.s1);
        done := true;
        merged := true;
      elsif !reserved & !fin & !wb.valid & free_count() > 0 then
        switched := true;
        done := true;
        if nol.valid then
          if row_of(nol.id) = row_of(cur.s0.id) then
            fill_buffer(nol);
            rvalid[row_of(nol.id)] := false;
            undefine sram[row_of(nol.id)];
          else
            wb := nol;
            wbwrite := true;
            reserved := true;
          endif;
        else
          reserved := true;
        endif;
        undefine nol;
        nol.valid := true;
        nol.id := cur.s0.id;
        nol.age := 0;
        for b : Byte do
          nol.data[b] := 0;
        endfor;
        for s : Src do
          nol.src[s] := false;
        endfor;
        merge_slot(nol, cur.s0);
        merge_slot(nol, cur.s1);
        rdkind := RD_FILL;
        rdrow := row_of(cur.s0.id);
        if rvalid[rdrow] then
          rddata := sram[rdrow];
        endif;
        port := true;
      endif;
    endif;

    -- H keeps what B2 did not take
    for i : 0..HDEPTH-1 do
      clear_pair(h[i]);
    endfor;
    hcount := 0;
    for i : 0..HDEPTH do
      if i < qn & !(i = 0 & done) then
        if hcount = HDEPTH then
          error "hold FIFO overrun";
        endif;
        h[hcount] := q[i];
        hcount := hcount + 1;
      endif;
    endfor;

    -- open line evicted from its register in a cycle that does not change it
    if !merged & !switched & evict_wanted(ol) & evict_ok(free0, held0)
       & (FIX_OPEN_EVICT -> !fin) then
      fill_buffer(ol);
      rr := row_of(ol.id);
      if rvalid[rr] then
        if sram[rr].id = ol.id then
          rvalid[rr] := false;
          undefine sram[rr];
        endif;
      endif;
      clear_line(nol);
    elsif !port & evict_ok(free0, held0) then
      -- resident eviction read on a free SRAM edge
      found := false;
      for r : Row do
        if !found & wanted0[r] & (FIX_COMBINE_RACE -> !(fin & r = fillrow)) then
          found := true;
          vrow := r;
        endif;
      endfor;
      if found then
        k := first_free();
        take_buffer(k, false);
        rdkind := RD_EVICT;
        rdrow := vrow;
        rddata := sram0[vrow];
        rdbuf := k;
        rvalid[vrow] := false;
        undefine sram[vrow];
      endif;
    endif;
    ol := nol;

    -- age tick
    if tick then
      age_tick(ol);
      age_tick(wb);
      for r : Row do
        if rvalid[r] then
          age_tick(sram[r]);
        endif;
      endfor;
    endif;

    -- drain frees the oldest full buffer and its line reaches a destination
    if free then
      for j : Buf do
        if db[j].st = DB_FULL & db[j].rank = 0 then
          for b : Byte do
            if db[j].line.data[b] != 0 then
              if db[j].line.data[b] < out[db[j].line.id][b] then
                error "older version of a byte delivered after a newer one";
              endif;
              out[db[j].line.id][b] := db[j].line.data[b];
            endif;
          endfor;
          undefine db[j];
          db[j].st := DB_FREE;
          for i : Buf do
            if db[i].st != DB_FREE then
              db[i].rank := 0;
            endif;
          endfor;
        endif;
      endfor;
    endif;

    -- fence unit drops the evict once bank and crossbar are clear of s
    for s : Src do
      if fence_evict[s] & !old_busy[s] & !pair_has(b1, s) & !pair_has(next_b1, s) then
        fence_evict[s] := false;
      endif;
    endfor;
    if fence then
      nfence := 1;
      fence_evict[fsrc] := true;
    endif;

    b1 := next_b1;

    if quiet then
      if drained() then
        qcycles := 0;
      elsif qcycles = QUIET_LIMIT then
        error "bank does not drain after its inputs stop";
      else
        qcycles := qcycles + 1;
      endif;
    endif;
  end;
endruleset;

-- From here on no beat or fence arrives, every cycle has an age tick and
-- the drain frees a buffer in every cycle that it can.
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

-- ------------------------------------------------------------
-- properties
-- ------------------------------------------------------------

-- ownership: each write id is in one place; a row that a pending fill
-- is combining and the fill data count as the open line
function holds(var x : Line; w : Val) : boolean;
begin
  return x.valid & (exists b : Byte do x.data[b] = w endexists);
end;

function places(w : Val) : 0..8;
var n : 0..8;
begin
  n := 0;
  if holds(ol, w) then n := n + 1; endif;
  if holds(wb, w) then n := n + 1; endif;
  for r : Row do
    if rvalid[r] & !(rdkind = RD_FILL & rdrow = r) then
      if holds(sram[r], w) then n := n + 1; endif;
    endif;
  endfor;
  if rdkind = RD_EVICT then
    if holds(rddata, w) then n := n + 1; endif;
  endif;
  for k : Buf do
    if db[k].st = DB_FULL then
      if holds(db[k].line, w) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "write in at most one place"
  forall w : 1..MAXBEATS do
    places(w) <= 1
  endforall;

-- bank_busy_src is never clear while a byte of that source is in the bank
invariant "busy flag covers every byte"
  forall s : Src do
    bank_has(s) -> busy_src[s]
  endforall;

invariant "final image equals last write"
  drained() ->
  forall l : LineId do
    forall b : Byte do
      out[l][b] = ref[l][b]
    endforall
  endforall;
