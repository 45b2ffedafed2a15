-- ============================================================
-- mce_messages.m  message model of combining, drain and fence
-- ============================================================
--
-- Two sources write three lines of one bank through ingress FIFOs of one
-- entry. Lines 0 and 1 share SRAM row 0 and line 2 uses row 1. A line
-- holds two bytes, and each byte stands for a dword of the run rule, so a
-- line with both bytes needs two headers. Every line takes one data beat
-- and one formatter line. Both destinations are in the group of every line.
-- Each rule is one message of the design and is atomic, so the cycle timing
-- of the bank is left to the bank pipeline model.
--
-- Cut down to finish in under five minutes: at most three writes, one fence
-- and one link reset; a data queue of one beat, a header queue of two and a
-- formatter buffer of one line; header credit returns with the link read,
-- while data and formatter credits return later in any order. The formatter
-- splits a line when its last bus beat arrives.
--
-- Left out: a second bank (two versions of a line always meet in one bank),
-- the crossbar pairing (a pair merges as two beats in slot order), the
-- partition's fence snapshot timing, group mask changes, the registers and
-- a link reset of a source port. Ages are not counted: a tick may evict any
-- resident line at any time, which includes every order that real ages give.
-- Every run is finite, so a state with no enabled rule that is not drained
-- is a deadlock.
--
-- The FIX_ constants select the rule changes that this model called for.
-- With all of them false the model follows the plan as first written, apart
-- from buffers being announced in fill order. The case that FIX_FILL_RESERVE
-- closes needs four writes (MAXW 4, found in 822,000 states); at three
-- writes it cannot occur.

const
  NSRC              : 2;
  NDST              : 2;
  NLINE             : 3;
  NROW              : 2;
  NBYTE             : 2;
  NBUF              : 2;
  MAXW              : 3;
  MAXF              : 1;
  MAXR              : 1;
  FIFO_DEPTH        : 1;
  HDR               : 2;
  DAT               : 1;
  FMT               : 1;
  FIX_BUFFER_FREE   : true;
  FIX_FILL_RESERVE  : true;
  FIX_OPEN_EVICT    : true;
  FIX_RESET_PASS    : true;

type
  Src      : scalarset(NSRC);
  Dst      : scalarset(NDST);
  LineId   : 0..NLINE-1;
  Row      : 0..NROW-1;
  Byte     : 0..NBYTE-1;
  Buf      : 0..NBUF-1;
  WriteId  : 1..MAXW;
  Val      : 0..MAXW;
  FifoPos  : 0..FIFO_DEPTH-1;
  FifoCnt  : 0..FIFO_DEPTH;

  Line : record
    valid : boolean;
    id    : LineId;
    data  : array [Byte] of Val;
    src   : array [Src] of boolean;
  end;

  BufState : enum { DB_FREE, DB_FILLED, DB_ACTIVE };

  DrainBuf : record
    st    : BufState;
    line  : Line;
    pend  : array [Dst] of boolean;
    rank  : 0..1;
  end;

  Pass : record
    valid : boolean;
    buf   : Buf;
    mask  : array [Dst] of boolean;
    src   : array [Src] of boolean;
    beat  : Byte;
  end;

  Beat : record
    id    : LineId;
    pat   : 1..3;
  end;

var
  -- write table, numbered in merge order
  nw        : 0..MAXW;
  nmerged   : 0..MAXW;
  wsrc      : array [WriteId] of Src;
  wpre      : array [WriteId] of boolean;
  wfenced   : array [WriteId] of boolean;
  ref       : array [LineId] of array [Byte] of Val;

  -- ingress and fence
  fifo      : array [Src] of array [FifoPos] of Beat;
  fcnt      : array [Src] of FifoCnt;
  fhold     : array [Src] of boolean;
  flimit    : array [Src] of FifoCnt;
  nfence    : 0..MAXF;

  -- bank
  ol        : Line;
  fillp     : boolean;
  reserved  : boolean;
  wb        : Line;
  rows      : array [Row] of Line;
  db        : array [Buf] of DrainBuf;

  -- drain and bus
  cur       : Pass;
  nxt       : Pass;
  hfree     : array [Dst] of 0..HDR;
  dfree     : array [Dst] of 0..DAT;
  ffree     : array [Dst] of 0..FMT;
  mark      : array [Src] of array [Dst] of 0..DAT;

  -- partition egress and link
  eq        : array [Dst] of array [0..DAT-1] of Line;
  eqn       : array [Dst] of 0..DAT;
  dret      : array [Dst] of 0..DAT;
  fret      : array [Dst] of 0..FMT;
  lr        : array [Dst] of boolean;
  nreset    : 0..MAXR;
  wasreset  : array [Dst] of boolean;
  img       : array [Dst] of array [LineId] of array [Byte] of Val;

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

function hcost(var x : Line) : 0..NBYTE;
var n : 0..NBYTE;
begin
  n := 0;
  for b : Byte do
    if x.data[b] != 0 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_line(var x : Line);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_pass(var p : Pass);
begin
  undefine p;
  p.valid := false;
end;

function buf_on_bus(k : Buf) : boolean;
begin
  return (cur.valid & cur.buf = k) | (nxt.valid & nxt.buf = k);
end;

function free_buffers() : 0..NBUF;
var n : 0..NBUF;
begin
  n := 0;
  for k : Buf do
    if db[k].st = DB_FREE & !(FIX_BUFFER_FREE & buf_on_bus(k)) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A free buffer for an eviction, leaving one for a fill that is reserved.
function evict_buffer_ok() : boolean;
begin
  if FIX_FILL_RESERVE & reserved then
    return free_buffers() >= 2;
  else
    return free_buffers() >= 1;
  endif;
end;

procedure put_in_buffer(var x : Line);
var placed : boolean;
begin
  placed := false;
  for k : Buf do
    if !placed & db[k].st = DB_FREE & !(FIX_BUFFER_FREE & buf_on_bus(k)) then
      db[k].rank := 0;
      for j : Buf do
        if j != k & db[j].st != DB_FREE then
          db[k].rank := 1;
        endif;
      endfor;
      db[k].st := DB_FILLED;
      db[k].line := x;
      placed := true;
    endif;
  endfor;
  if !placed then
    for k : Buf do
      if !placed & db[k].st = DB_FREE & buf_on_bus(k) then
        error "drain buffer written while its line is on the bus";
      endif;
    endfor;
    error "eviction with no free drain buffer";
  endif;
end;

procedure free_buffer(k : Buf);
begin
  for j : Buf do
    if j != k & db[j].st != DB_FREE then
      db[j].rank := 0;
    endif;
  endfor;
  undefine db[k];
  db[k].st := DB_FREE;
end;

function pend_empty(k : Buf) : boolean;
begin
  for d : Dst do
    if db[k].pend[d] then
      return false;
    endif;
  endfor;
  return true;
end;

-- The first rule frees at pend = 0; the fixed rule also waits for the bus.
procedure try_free(k : Buf);
begin
  if db[k].st = DB_ACTIVE & pend_empty(k) then
    if !FIX_BUFFER_FREE | !buf_on_bus(k) then
      free_buffer(k);
    endif;
  endif;
end;

function older_pending(k : Buf; d : Dst) : boolean;
begin
  for j : Buf do
    if j != k & db[j].st = DB_ACTIVE & db[j].rank < db[k].rank & db[j].pend[d] then
      return true;
    endif;
  endfor;
  return false;
end;

function serve_ok(k : Buf; d : Dst) : boolean;
begin
  return db[k].st = DB_ACTIVE & db[k].pend[d] & !lr[d]
       & hfree[d] >= hcost(db[k].line) & dfree[d] >= 1 & ffree[d] >= 1
       & !older_pending(k, d);
end;

function any_serve(k : Buf) : boolean;
begin
  for d : Dst do
    if serve_ok(k, d) then
      return true;
    endif;
  endfor;
  return false;
end;

function oldest_servable(k : Buf) : boolean;
begin
  if !any_serve(k) then
    return false;
  endif;
  for j : Buf do
    if j != k & db[j].st = DB_ACTIVE & db[j].rank < db[k].rank & any_serve(j) then
      return false;
    endif;
  endfor;
  return true;
end;

function busy(s : Src) : boolean;
begin
  if ol.valid & ol.src[s] then return true; endif;
  if wb.valid & wb.src[s] then return true; endif;
  for r : Row do
    if rows[r].valid & rows[r].src[s] then return true; endif;
  endfor;
  for k : Buf do
    if db[k].st != DB_FREE & db[k].line.src[s] then return true; endif;
  endfor;
  for d : Dst do
    if mark[s][d] > 0 then return true; endif;
  endfor;
  if cur.valid & cur.src[s] then return true; endif;
  if nxt.valid & nxt.src[s] then return true; endif;
  return false;
end;

-- Write ids count merges, so a larger id is a later write to its byte.
procedure merge(var x : Line; s : Src);
var w : WriteId;
begin
  nmerged := nmerged + 1;
  w := nmerged;
  wsrc[w] := s;
  wpre[w] := fhold[s];
  for b : Byte do
    if (b = 0 & fifo[s][0].pat != 2) | (b = 1 & fifo[s][0].pat != 1) then
      x.data[b] := w;
      ref[x.id][b] := w;
    endif;
  endfor;
  x.src[s] := true;
end;

procedure open_line(s : Src);
begin
  undefine ol;
  ol.valid := true;
  ol.id := fifo[s][0].id;
  for b : Byte do
    ol.data[b] := 0;
  endfor;
  for s : Src do
    ol.src[s] := false;
  endfor;
  merge(ol, s);
  fillp := true;
end;

procedure pop_fifo(s : Src);
begin
  for i : FifoPos do
    if i < FIFO_DEPTH-1 then
      fifo[s][i] := fifo[s][i+1];
    endif;
  endfor;
  undefine fifo[s][FIFO_DEPTH-1];
  fcnt[s] := fcnt[s] - 1;
  if fhold[s] & flimit[s] > 0 then
    flimit[s] := flimit[s] - 1;
  endif;
end;

function drained() : boolean;
begin
  if ol.valid | fillp | wb.valid | cur.valid | nxt.valid then return false; endif;
  for r : Row do
    if rows[r].valid then return false; endif;
  endfor;
  for k : Buf do
    if db[k].st != DB_FREE then return false; endif;
  endfor;
  for s : Src do
    if fcnt[s] != 0 | fhold[s] then return false; endif;
  endfor;
  for d : Dst do
    if eqn[d] != 0 | lr[d] then return false; endif;
    if dret[d] != 0 | fret[d] != 0 then return false; endif;
  endfor;
  return true;
end;

-- The resident copy that a pending fill is about to combine is part of the
-- open line, so it is not counted as a second place.
function places(l : LineId) : 0..3;
var n : 0..3;
begin
  n := 0;
  if ol.valid & ol.id = l then n := n + 1; endif;
  if wb.valid & wb.id = l then n := n + 1; endif;
  if rows[row_of(l)].valid & rows[row_of(l)].id = l then
    if !(fillp & ol.valid & ol.id = l) then
      n := n + 1;
    endif;
  endif;
  return n;
end;

-- ------------------------------------------------------------
-- start state
-- ------------------------------------------------------------

startstate "reset"
begin
  undefine wsrc;
  nw := 0;
  nmerged := 0;
  for w : WriteId do
    wpre[w] := false;
    wfenced[w] := false;
  endfor;
  for l : LineId do
    for b : Byte do
      ref[l][b] := 0;
    endfor;
  endfor;
  for s : Src do
    undefine fifo[s];
    fcnt[s] := 0;
    fhold[s] := false;
    flimit[s] := 0;
    for d : Dst do
      mark[s][d] := 0;
    endfor;
  endfor;
  nfence := 0;
  clear_line(ol);
  fillp := false;
  reserved := false;
  clear_line(wb);
  for r : Row do
    clear_line(rows[r]);
  endfor;
  for k : Buf do
    undefine db[k];
    db[k].st := DB_FREE;
  endfor;
  clear_pass(cur);
  clear_pass(nxt);
  for d : Dst do
    hfree[d] := HDR;
    dfree[d] := DAT;
    ffree[d] := FMT;
    for i : 0..DAT-1 do
      clear_line(eq[d][i]);
    endfor;
    eqn[d] := 0;
    dret[d] := 0;
    fret[d] := 0;
    lr[d] := false;
    wasreset[d] := false;
    for l : LineId do
      for b : Byte do
        img[d][l][b] := 0;
      endfor;
    endfor;
  endfor;
  nreset := 0;
end;

-- ------------------------------------------------------------
-- source writes into the ingress FIFO
-- ------------------------------------------------------------

-- Lines 0 and 1 take single-byte writes, so a line of two bytes is always a
-- merge. Line 2 only makes write-backs and conflicts and is written whole.
ruleset s : Src; l : LineId; pattern : 1..3 do
  rule "write beat"
    nw < MAXW & fcnt[s] < FIFO_DEPTH & ((l = 2) = (pattern = 3))
  ==>
  begin
    nw := nw + 1;
    fifo[s][fcnt[s]].id := l;
    fifo[s][fcnt[s]].pat := pattern;
    fcnt[s] := fcnt[s] + 1;
  end;
endruleset;

-- ------------------------------------------------------------
-- crossbar pop and B2 merge or line switch
-- ------------------------------------------------------------

ruleset s : Src do
  rule "beat merges into open line"
    fcnt[s] > 0 & !(fhold[s] & flimit[s] = 0)
    & ol.valid & ol.id = fifo[s][0].id
  ==>
  begin
    merge(ol, s);
    pop_fifo(s);
  end;

  rule "beat switches the open line"
    fcnt[s] > 0 & !(fhold[s] & flimit[s] = 0)
    & !(ol.valid & ol.id = fifo[s][0].id)
    & !fillp & !wb.valid & free_buffers() >= 1
  ==>
  begin
    if ol.valid then
      if row_of(ol.id) = row_of(fifo[s][0].id) then
        put_in_buffer(ol);
        clear_line(rows[row_of(ol.id)]);
      else
        wb := ol;
        reserved := true;
      endif;
    else
      reserved := true;
    endif;
    open_line(s);
    pop_fifo(s);
  end;
endruleset;

-- ------------------------------------------------------------
-- write-back and fill
-- ------------------------------------------------------------

rule "write-back to row"
  wb.valid
==>
begin
  if rows[row_of(wb.id)].valid then
    error "write-back finds its row holding a line";
  endif;
  rows[row_of(wb.id)] := wb;
  clear_line(wb);
end;

rule "fill returns"
  fillp
==>
var r : Row;
begin
  if !ol.valid then
    error "fill returns with no open line";
  endif;
  r := row_of(ol.id);
  if rows[r].valid then
    if rows[r].id = ol.id then
      for b : Byte do
        if ol.data[b] = 0 then
          ol.data[b] := rows[r].data[b];
        endif;
      endfor;
      for s : Src do
        ol.src[s] := ol.src[s] | rows[r].src[s];
      endfor;
    else
      put_in_buffer(rows[r]);
    endif;
    clear_line(rows[r]);
  endif;
  fillp := false;
  reserved := false;
end;

-- ------------------------------------------------------------
-- age and fence evictions
-- ------------------------------------------------------------

function fence_hit(var x : Line) : boolean;
begin
  for s : Src do
    if fhold[s] & x.src[s] then
      return true;
    endif;
  endfor;
  return false;
end;

rule "age evicts open line"
  ol.valid & evict_buffer_ok() & !(FIX_OPEN_EVICT & fillp)
==>
begin
  put_in_buffer(ol);
  if rows[row_of(ol.id)].valid then
    if rows[row_of(ol.id)].id = ol.id then
      clear_line(rows[row_of(ol.id)]);
    endif;
  endif;
  clear_line(ol);
end;

rule "fence evicts open line"
  ol.valid & fence_hit(ol) & evict_buffer_ok() & !(FIX_OPEN_EVICT & fillp)
==>
begin
  put_in_buffer(ol);
  if rows[row_of(ol.id)].valid then
    if rows[row_of(ol.id)].id = ol.id then
      clear_line(rows[row_of(ol.id)]);
    endif;
  endif;
  clear_line(ol);
end;

ruleset r : Row do
  rule "age evicts resident line"
    rows[r].valid & evict_buffer_ok()
  ==>
  begin
    put_in_buffer(rows[r]);
    clear_line(rows[r]);
  end;

  rule "fence evicts resident line"
    rows[r].valid & fence_hit(rows[r]) & evict_buffer_ok()
  ==>
  begin
    put_in_buffer(rows[r]);
    clear_line(rows[r]);
  end;
endruleset;

-- ------------------------------------------------------------
-- drain: announce, pass, broadcast beats
-- ------------------------------------------------------------

ruleset k : Buf do
  -- The split latency is fixed, so buffers are announced in fill order.
  rule "buffer announced"
    db[k].st = DB_FILLED
    & !exists j : Buf do j != k & db[j].st = DB_FILLED & db[j].rank < db[k].rank endexists
  ==>
  begin
    db[k].st := DB_ACTIVE;
    for d : Dst do
      db[k].pend[d] := !lr[d];
    endfor;
    try_free(k);
  end;

  rule "pass chosen"
    !nxt.valid & oldest_servable(k)
  ==>
  var p : Pass;
  begin
    p.valid := true;
    p.buf := k;
    p.beat := 0;
    p.src := db[k].line.src;
    for d : Dst do
      p.mask[d] := serve_ok(k, d);
    endfor;
    for d : Dst do
      if p.mask[d] then
        hfree[d] := hfree[d] - hcost(db[k].line);
        dfree[d] := dfree[d] - 1;
        ffree[d] := ffree[d] - 1;
        db[k].pend[d] := false;
        for s : Src do
          if db[k].line.src[s] then
            mark[s][d] := DAT - dfree[d];
          endif;
        endfor;
      endif;
    endfor;
    if cur.valid then
      nxt := p;
    else
      cur := p;
      for d : Dst do
        if lr[d] then
          cur.mask[d] := false;
        endif;
      endfor;
    endif;
    try_free(k);
  end;
endruleset;

rule "bus beat"
  cur.valid
==>
var k : Buf;
begin
  k := cur.buf;
  if db[k].st != DB_ACTIVE then
    error "bus reads a drain buffer that was freed";
  endif;
  -- the formatter splits the line once its last beat is in
  if cur.beat = NBYTE-1 then
    for d : Dst do
      if cur.mask[d] then
        if eqn[d] = DAT then
          error "data queue overrun";
        endif;
        if fret[d] = FMT then
          error "formatter input buffer overrun";
        endif;
        eq[d][eqn[d]] := db[k].line;
        eqn[d] := eqn[d] + 1;
        fret[d] := fret[d] + 1;
      endif;
    endfor;
  endif;
  if cur.beat = NBYTE-1 then
    cur := nxt;
    clear_pass(nxt);
    if cur.valid then
      for d : Dst do
        if lr[d] then
          cur.mask[d] := false;
        endif;
      endfor;
    endif;
    try_free(k);
  else
    cur.beat := cur.beat + 1;
  endif;
end;

-- ------------------------------------------------------------
-- partition: formatter, egress queues, link, credit returns
-- ------------------------------------------------------------

ruleset d : Dst do
  rule "link reads the queues"
    eqn[d] > 0 & !lr[d]
  ==>
  var x : Line;
  var hc : 0..NBYTE;
  begin
    x := eq[d][0];
    for b : Byte do
      if x.data[b] != 0 then
        if wfenced[x.data[b]] then
          error "pre-fence byte reaches the link after the fence answer";
        endif;
        if img[d][x.id][b] != 0 then
          if x.data[b] < img[d][x.id][b] then
            error "older version of a byte delivered after a newer one";
          endif;
        endif;
        img[d][x.id][b] := x.data[b];
      endif;
    endfor;
    hc := hcost(x);
    for i : 0..DAT-1 do
      if i < DAT-1 then
        eq[d][i] := eq[d][i+1];
      endif;
    endfor;
    clear_line(eq[d][DAT-1]);
    eqn[d] := eqn[d] - 1;
    if hfree[d] + hc > HDR | dret[d] = DAT then
      error "credit return beyond the queue size";
    endif;
    hfree[d] := hfree[d] + hc;
    dret[d] := dret[d] + 1;
  end;

  rule "data credit returns"
    dret[d] > 0
  ==>
  begin
    if dfree[d] = DAT then
      error "data credit above its limit";
    endif;
    dret[d] := dret[d] - 1;
    dfree[d] := dfree[d] + 1;
    for s : Src do
      if mark[s][d] > 0 then
        mark[s][d] := mark[s][d] - 1;
      endif;
    endfor;
  end;

  rule "formatter credit returns"
    fret[d] > 0
  ==>
  begin
    if ffree[d] = FMT then
      error "formatter credit above its limit";
    endif;
    fret[d] := fret[d] - 1;
    ffree[d] := ffree[d] + 1;
  end;

  -- link reset of a destination: rise flushes, fall restores full credit
  rule "link reset rises"
    !lr[d] & nreset < MAXR
  ==>
  begin
    nreset := nreset + 1;
    lr[d] := true;
    wasreset[d] := true;
    for i : 0..DAT-1 do
      clear_line(eq[d][i]);
    endfor;
    eqn[d] := 0;
    dret[d] := 0;
    fret[d] := 0;
    hfree[d] := HDR;
    dfree[d] := DAT;
    ffree[d] := FMT;
    for s : Src do
      mark[s][d] := 0;
    endfor;
    if cur.valid then
      cur.mask[d] := false;
    endif;
    if FIX_RESET_PASS & nxt.valid then
      nxt.mask[d] := false;
    endif;
    for k : Buf do
      if db[k].st = DB_ACTIVE then
        db[k].pend[d] := false;
      endif;
    endfor;
    for k : Buf do
      try_free(k);
    endfor;
  end;

  rule "link reset falls"
    lr[d]
  ==>
  begin
    lr[d] := false;
  end;
endruleset;

-- ------------------------------------------------------------
-- fence request, hold, reply and answer
-- ------------------------------------------------------------

ruleset s : Src do
  rule "fence request"
    !fhold[s] & nfence < MAXF
  ==>
  begin
    nfence := nfence + 1;
    fhold[s] := true;
    flimit[s] := fcnt[s];
    for w : WriteId do
      if w <= nmerged then
        if wsrc[w] = s then
          wpre[w] := true;
        endif;
      endif;
    endfor;
  end;

  rule "fence answer"
    fhold[s] & flimit[s] = 0 & !busy(s)
  ==>
  begin
    fhold[s] := false;
    for w : WriteId do
      if wpre[w] then
        if wsrc[w] = s then
          wfenced[w] := true;
          wpre[w] := false;
        endif;
      endif;
    endfor;
  end;
endruleset;

rule "engine idle"
  drained()
==>
begin
end;

-- ------------------------------------------------------------
-- properties
-- ------------------------------------------------------------

-- ownership: the current version of a line is in one bank place
invariant "line in at most one place"
  forall l : LineId do
    places(l) <= 1
  endforall;

-- credit accounting per destination, outside a link reset
invariant "credits conserved"
  forall d : Dst do
    lr[d] |
    (ffree[d] + fret[d]
       + (nxt.valid & nxt.mask[d] ? 1 : 0)
       + (cur.valid & cur.mask[d] ? 1 : 0) = FMT
     & dfree[d] + dret[d] + eqn[d]
       + (nxt.valid & nxt.mask[d] ? 1 : 0)
       + (cur.valid & cur.mask[d] ? 1 : 0) = DAT)
  endforall;

invariant "final image equals last write"
  drained() ->
  forall d : Dst do
    wasreset[d] |
    forall l : LineId do
      forall b : Byte do
        img[d][l][b] = ref[l][b]
      endforall
    endforall
  endforall;
