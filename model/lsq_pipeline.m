const
  THREADS: 2;
  LINES: 2;
  OPS: 2;                 -- program slots per thread
  LQ_ENTRIES: 2;
  SQ_ENTRIES: 2;
  CSB_ENTRIES: 2;
  OQ_ENTRIES: 3;          -- a program may use fewer
  SEARCHES: 4;            -- ordering searches between issue and report
  HISTORY: 8;             -- cycles a drained entry stays in the buffer check
  VISIBLE: 3;             -- a write accepted at edge d is read by loads from d+3
  ISSUE_DELAY: 4;         -- edges from snoop or drain to search issue
  WRITES: 4;              -- bound on L1D writes: stores and snoops
  FLUSH_WAIT: 8;
  APPLY: 2;               -- top register to the edge at which a slice applies it
  FREED: 2;               -- slice freed mask to the top free vector
  PROGRAMS: 6;

type
  thread_t: 0..THREADS-1;
  source_t: 0..THREADS;                          -- THREADS is another agent
  line_t: 0..LINES-1;
  snoop_t: 0..LINES;                             -- LINES is no snoop
  op_t: 0..OPS-1;
  bound_t: 0..OPS;                               -- OPS is none or the end
  lq_t: 0..LQ_ENTRIES-1;
  sq_t: 0..SQ_ENTRIES-1;
  entry_t: 0..1;
  write_t: 0..WRITES;                            -- 0 is the initial value
  windex_t: 1..WRITES;
  csb_t: 0..CSB_ENTRIES-1;
  oq_t: 0..OQ_ENTRIES-1;
  search_t: 0..SEARCHES-1;
  program_t: 0..PROGRAMS-1;

  kind_t: enum { NOOP, LOAD, STORE, SWAP };
  state_t: enum { IDLE, READY, RUNNING, DONE };

  instr_t: record
    kind: kind_t;
    line: line_t;
  end;

  op_rec: record
    state: state_t;       -- load: READY until issued, RUNNING, DONE with a result
    entry: entry_t;       -- store: READY until address and data are sent
    stage: 0..8;          -- load pipeline or store-address search
    retry: boolean;
    value: write_t;       -- L1D value read at E1
    forwarded: boolean;
    source: op_t;         -- store forwarded from
    hit: bound_t;         -- store-address search, oldest load flagged
    kill: bound_t;        -- hits at or after this op were flushed
    data: 0..4;           -- store data: 1-3 on its way, 4 written
    xfer: 0..6;           -- transfer to the buffer: 1-5 on its way, 6 written
    drained: boolean;
    write: write_t;       -- index of its L1D write
    history: 0..HISTORY;
    searched: boolean;    -- atomic: the ordering search of its drain has issued
  end;

  lq_rec: record
    valid: boolean;       -- held by the slice
    thread: thread_t;
    op: op_t;
    executed: boolean;
    violated: boolean;
    line: line_t;
    drop: 0..APPLY;       -- commit or flush on its way to the slice
    taken: boolean;       -- not free in the top free vector
    free: 0..FREED;       -- freed mask on its way to the top
    alloc: 0..APPLY;      -- allocation on its way to the slice
    next_thread: thread_t;
    next_op: op_t;
  end;

  sq_rec: record
    valid: boolean;
    thread: thread_t;
    op: op_t;
    addr_valid: boolean;
    data_valid: boolean;
    line: line_t;
    drop: 0..APPLY;
    taken: boolean;
    free: 0..FREED;
    alloc: 0..APPLY;
    next_thread: thread_t;
    next_op: op_t;
  end;

  csb_rec: record
    valid: boolean;
    written: boolean;
    thread: thread_t;
    op: op_t;
  end;

  oq_rec: record
    valid: boolean;
    line: line_t;
    source: source_t;
    age: 0..ISSUE_DELAY;
    atomic: boolean;
    hold: array[thread_t] of boolean;
  end;

  search_rec: record
    valid: boolean;
    stage: 1..8;
    line: line_t;
    source: source_t;
    hold: array[thread_t] of boolean;
    hit: array[thread_t] of bound_t;
    kill: array[thread_t] of bound_t;
    atomic: array[thread_t] of bound_t;   -- atomic whose drain search had not issued
  end;

var
  -- workload, fixed by the start state
  prog: array[thread_t] of array[op_t] of instr_t;
  length: array[thread_t] of bound_t;
  budget: 0..WRITES;                             -- snoops allowed
  snoop_line: snoop_t;                           -- line snooped, LINES for either
  mispredicts: 0..1;                             -- flushes of thread 0 that no violation asked for
  oq_size: 1..OQ_ENTRIES;                        -- ordering-queue entries in use

  -- core and top, per thread
  ops: array[thread_t] of array[op_t] of op_rec;
  next: array[thread_t] of bound_t;              -- next op to dispatch
  head: array[thread_t] of bound_t;              -- commit head at the top
  shead: array[thread_t] of bound_t;             -- commit head in the slices
  shead_next: array[thread_t] of bound_t;
  shead_wait: array[thread_t] of 0..APPLY;
  viol: array[thread_t] of bound_t;              -- violation record, first op to flush
  flushwait: array[thread_t] of 0..FLUSH_WAIT;
  held: array[thread_t] of boolean;              -- commit seen, hold recorded
  ended: array[thread_t] of boolean;             -- a flush ended the hold at the last edge
  cready: array[thread_t] of boolean;            -- commit_ready register
  maxs: array[thread_t] of write_t;              -- newest write seen by a committed load
  flags: array[thread_t] of 0..1;                -- flags on the oldest load since it became oldest
  committed: boolean;                            -- a commit transferred at this edge
  offer: record
    valid: boolean;
    thread: thread_t;
    upto: bound_t;
  end;

  -- tables
  lq: array[lq_t] of lq_rec;
  sq: array[sq_t] of sq_rec;
  csb: array[csb_t] of csb_rec;
  oq: array[oq_t] of oq_rec;
  search: array[search_t] of search_rec;
  snoop_ready: boolean;
  drain_room: boolean;

  -- L1D
  wline: array[windex_t] of line_t;
  wage: array[windex_t] of 0..VISIBLE;
  writes: write_t;                               -- writes accepted
  visible: write_t;                              -- writes visible to loads
  snoops: 0..WRITES;


-- PROGRAM LOOKUPS

function is_store(k: kind_t): boolean;
begin
  return k = STORE | k = SWAP;
end;

-- youngest store of the thread older than op i to the same line
function own_store(t: thread_t; i: op_t): bound_t;
var r: bound_t;
begin
  r := OPS;
  for k: op_t do
    if k < i & is_store(prog[t][k].kind) & prog[t][k].line = prog[t][i].line then
      r := k;
    endif;
  endfor;
  return r;
end;

-- first load at or after op h: the load a commit head of h names
function first_load(t: thread_t; h: bound_t): bound_t;
var r: bound_t;
begin
  r := OPS;
  for k: op_t do
    if r = OPS & k >= h & prog[t][k].kind = LOAD then
      r := k;
    endif;
  endfor;
  return r;
end;

function min(a: bound_t; b: bound_t): bound_t;
begin
  if a < b then return a; endif;
  return b;
end;

function max(a: bound_t; b: bound_t): bound_t;
begin
  if a > b then return a; endif;
  return b;
end;


-- L1D WRITES

function latest(l: line_t; upto: write_t): write_t;
var r: write_t;
begin
  r := 0;
  for j: windex_t do
    if j <= upto & wline[j] = l then
      r := j;
    endif;
  endfor;
  return r;
end;

-- first accepted write to line l after write w, WRITES + 1 when none
function overwritten(l: line_t; w: write_t): 0..WRITES+1;
var r: 0..WRITES+1;
begin
  r := WRITES + 1;
  for j: windex_t do
    if r = WRITES + 1 & j > w & j <= writes & wline[j] = l then
      r := j;
    endif;
  endfor;
  return r;
end;

procedure add_write(l: line_t);
begin
  assert writes < WRITES "write bound too small";
  writes := writes + 1;
  wline[writes] := l;
  wage[writes] := 0;
end;


-- TABLE QUERIES

procedure clear_op(var o: op_rec);
begin
  undefine o;
  o.state := IDLE;
end;

-- store-address search of a store before the held boundary
function store_pending(t: thread_t; upto: bound_t): boolean;
begin
  for i: op_t do
    if i < upto & is_store(prog[t][i].kind) & ops[t][i].state != IDLE then
      if ops[t][i].stage > 0 then return true; endif;
    endif;
  endfor;
  return false;
end;

-- the violation record names a load before the held boundary, or the head
-- in front of one
function record_pending(t: thread_t; upto: bound_t): boolean;
begin
  if viol[t] = OPS then return false; endif;
  return first_load(t, viol[t]) < upto;
end;

function hold_pending(t: thread_t): boolean;
begin
  for q: oq_t do
    if oq[q].valid then
      if oq[q].hold[t] then return true; endif;
    endif;
  endfor;
  for j: search_t do
    if search[j].valid then
      if search[j].hold[t] then return true; endif;
    endif;
  endfor;
  return false;
end;

-- atomic of thread t whose drain has not yet issued its ordering search
function open_atomic(t: thread_t): bound_t;
begin
  for i: op_t do
    if prog[t][i].kind = SWAP & ops[t][i].state != IDLE then
      if !ops[t][i].searched then return i; endif;
    endif;
  endfor;
  return OPS;
end;

-- a search leaves the oldest load of a thread unflagged, unless an older
-- atomic of the thread had not issued its drain search when this search issued
function exempt(j: search_t; t: thread_t; i: op_t; h: bound_t): boolean;
begin
  if i != first_load(t, h) then return false; endif;
  return search[j].atomic[t] = OPS | search[j].atomic[t] > i;
end;

-- end of the longest prefix the core can commit: no op younger than an
-- undrained atomic commits, because the atomic's value comes back at its drain
function committable(t: thread_t): bound_t;
var r: bound_t;
var stop: boolean;
begin
  r := head[t];
  stop := false;
  for i: op_t do
    if !stop then
      if i >= head[t] then
        if ops[t][i].state = DONE then
          r := i + 1;
        else
          stop := true;
        endif;
      endif;
      if prog[t][i].kind = SWAP & ops[t][i].state != IDLE then
        if !ops[t][i].drained then stop := true; endif;
      endif;
    endif;
  endfor;
  return r;
end;

function free_lq(): 0..LQ_ENTRIES;
begin
  for e: lq_t do
    if !lq[e].taken then return e; endif;
  endfor;
  return LQ_ENTRIES;
end;

function free_sq(): 0..SQ_ENTRIES;
begin
  for e: sq_t do
    if !sq[e].taken then return e; endif;
  endfor;
  return SQ_ENTRIES;
end;

function can_dispatch(t: thread_t): boolean;
begin
  if next[t] >= length[t] then return false; endif;
  if prog[t][next[t]].kind = LOAD then
    return free_lq() < LQ_ENTRIES;
  endif;
  return free_sq() < SQ_ENTRIES;
end;

function csb_count(): 0..CSB_ENTRIES;
var n: 0..CSB_ENTRIES;
begin
  n := 0;
  for c: csb_t do
    if csb[c].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function oq_count(): 0..OQ_ENTRIES;
var n: 0..OQ_ENTRIES;
begin
  n := 0;
  for q: oq_t do
    if oq[q].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function search_count(): 0..SEARCHES;
var n: 0..SEARCHES;
begin
  n := 0;
  for j: search_t do
    if search[j].valid then n := n + 1; endif;
  endfor;
  return n;
end;


-- CHECKS AT COMMIT

procedure check_load(t: thread_t; i: op_t);
var k: bound_t;
var w: write_t;
begin
  k := own_store(t, i);
  if ops[t][i].forwarded then
    assert k != OPS "load forwarded without an older store";
    assert ops[t][i].source = k "load forwarded from a store that is not its youngest older store";
  else
    w := ops[t][i].value;
    if k != OPS then
      assert ops[t][k].drained "load read the L1D before its own older store drained";
      assert ops[t][k].write <= w "load read the L1D before its own older store was visible";
    endif;
    assert maxs[t] < overwritten(prog[t][i].line, w) "load commits with a value older than an older load of its thread saw";
    if w > maxs[t] then
      maxs[t] := w;
    endif;
  endif;
end;


-- CORE AND TOP CONTROL

procedure dispatch(t: thread_t);
var i: op_t;
var e: entry_t;
begin
  i := next[t];
  clear_op(ops[t][i]);
  ops[t][i].state := READY;
  if prog[t][i].kind = LOAD then
    e := free_lq();
    lq[e].taken := true;
    lq[e].alloc := APPLY;
    lq[e].next_thread := t;
    lq[e].next_op := i;
  else
    e := free_sq();
    sq[e].taken := true;
    sq[e].alloc := APPLY;
    sq[e].next_thread := t;
    sq[e].next_op := i;
    ops[t][i].stage := 0;
    ops[t][i].data := 0;
    ops[t][i].xfer := 0;
    ops[t][i].drained := false;
    if prog[t][i].kind = SWAP then
      ops[t][i].searched := false;
    endif;
  endif;
  ops[t][i].entry := e;
  next[t] := i + 1;
end;

procedure flush(t: thread_t; b: bound_t);
var e: entry_t;
begin
  assert b >= head[t] "flush boundary older than the commit head";

  -- drop younger ops; their results and writes in flight die with them
  for i: op_t do
    if i >= b & ops[t][i].state != IDLE then
      cover "a flush drops a load in flight" ops[t][i].state = RUNNING;
      e := ops[t][i].entry;
      if prog[t][i].kind = LOAD then
        lq[e].drop := APPLY;
      else
        sq[e].drop := APPLY;
      endif;
      clear_op(ops[t][i]);
    endif;
  endfor;
  next[t] := b;

  -- hits in flight for dropped loads
  for i: op_t do
    if is_store(prog[t][i].kind) & ops[t][i].state != IDLE then
      if ops[t][i].stage > 0 then
        ops[t][i].kill := min(ops[t][i].kill, b);
        if ops[t][i].hit >= b then
          ops[t][i].hit := OPS;
        endif;
      endif;
    endif;
  endfor;
  for j: search_t do
    if search[j].valid then
      search[j].kill[t] := min(search[j].kill[t], b);
      if search[j].hit[t] >= b then
        search[j].hit[t] := OPS;
      endif;
    endif;
  endfor;
  if viol[t] >= b then
    viol[t] := OPS;
  endif;

  -- a flush into the held commit ends the hold and the core withdraws its
  -- offer; a flush that keeps every covered op leaves both in place
  if offer.valid then
    if offer.thread = t then
      if b < offer.upto then
        offer.valid := false;
        undefine offer.thread;
        undefine offer.upto;
        held[t] := false;
        ended[t] := true;
      else
        cover "a hold survives a flush" held[t];
      endif;
    endif;
  endif;
  flushwait[t] := FLUSH_WAIT;
end;

procedure commit(t: thread_t; upto: bound_t);
var e: entry_t;
begin
  for i: op_t do
    if i >= head[t] & i < upto & prog[t][i].kind = LOAD then
      assert ops[t][i].state = DONE "commit of a load without a result";
      check_load(t, i);
      e := ops[t][i].entry;
      lq[e].drop := APPLY;
      undefine ops[t][i].entry;
    endif;
  endfor;
  if first_load(t, upto) != first_load(t, head[t]) then
    flags[t] := 0;
  endif;
  head[t] := upto;
  if viol[t] < upto then
    viol[t] := upto;
  endif;
  assert shead_wait[t] = 0 "two commits of a thread within the slice latency";
  shead_next[t] := upto;
  shead_wait[t] := APPLY;
  held[t] := false;
  offer.valid := false;
  undefine offer.thread;
  undefine offer.upto;
end;

-- the slices flag a load for an ordering search
procedure order_flag(j: search_t; e: lq_t);
var t: thread_t;
var i: op_t;
begin
  t := lq[e].thread;
  i := lq[e].op;
  cover "a search passes over the oldest load" exempt(j, t, i, shead[t]);
  cover "an atomic keeps the oldest load from being exempt" i = first_load(t, shead[t]) & !exempt(j, t, i, shead[t]);
  if !exempt(j, t, i, shead[t]) then
    if i < search[j].kill[t] then
      search[j].hit[t] := min(search[j].hit[t], i);
      -- the oldest load can be flagged once while the slices lag the commit head,
      -- but not again after it executes as the oldest
      if !lq[e].violated & i = first_load(t, head[t]) & (search[j].atomic[t] = OPS | search[j].atomic[t] > i) then
        assert flags[t] < 1 "the oldest load of a thread was flagged in two executions";
        flags[t] := flags[t] + 1;
      endif;
    endif;
    lq[e].violated := true;
  endif;
end;


-- ONE EDGE

-- One call is one rising edge of core_clk. The units are updated in an order
-- that lets every compare read the state left by the previous edge: compares
-- first, then the writes of this edge. Only L1D reads see this edge's state.
procedure edge(lt: thread_t; li: bound_t; st: thread_t; si: bound_t; snoop: snoop_t; accept: boolean;
               answer: boolean; redirect: bound_t);
var e: entry_t;
var k: bound_t;
var t: thread_t;
var i: op_t;
var n: 0..OQ_ENTRIES;
var ready: boolean;
var drain_now: boolean;
var drain_thread: thread_t;
var drain_op: op_t;
var drain_line: line_t;
var drain_atomic: boolean;
var x: 0..CSB_ENTRIES;
var started: boolean;
var flushed: source_t;
var boundary: bound_t;
var load_i: bound_t;
var store_i: bound_t;
var flagged: array[thread_t] of bound_t;
begin
  committed := false;
  flagged := viol;

  -- the core flushes at the edge after a report or at any later edge; that flush is
  -- applied after the compares
  flushed := THREADS;
  boundary := OPS;
  for t2: thread_t do
    if answer & flushed = THREADS & viol[t2] != OPS & flushwait[t2] = 0 then
      flushed := t2;
      boundary := viol[t2];
    endif;
  endfor;
  if redirect != OPS then
    assert flushed = THREADS "two flushes at one edge";
    flushed := 0;
    boundary := redirect;
    mispredicts := mispredicts - 1;
  endif;

  -- L1D VISIBILITY
  for j: windex_t do
    if j > visible & j <= writes then
      wage[j] := wage[j] + 1;
    endif;
  endfor;
  while visible < writes & wage[visible + 1] = VISIBLE do
    visible := visible + 1;
    undefine wage[visible];
  endwhile;

  -- ORDERING SEARCHES: compare at E3, report at E8
  for j: search_t do
    if search[j].valid then
      search[j].stage := search[j].stage + 1;
      if search[j].stage = 3 then
        for e2: lq_t do
          if lq[e2].valid then
            if lq[e2].executed & lq[e2].line = search[j].line
               & (search[j].source = THREADS | lq[e2].thread != search[j].source) then
              order_flag(j, e2);
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  if search[0].valid & search[0].stage = 8 then
    for t2: thread_t do
      -- a search that entered after a commit was offered can flag loads of that
      -- commit; the report then names the oldest uncommitted load instead
      if search[0].hit[t2] != OPS then
        assert search[0].hit[t2] < next[t2] "ordering violation reported for a load the core does not hold";
        assert search[0].hit[t2] < head[t2] | ops[t2][search[0].hit[t2]].state != IDLE "ordering violation reported for a load the core does not hold";
        cover "a search reports a hit" true;
        cover "a hit for a committed load names the commit head" search[0].hit[t2] < head[t2];
        viol[t2] := min(viol[t2], max(search[0].hit[t2], head[t2]));
      endif;
    endfor;
    for j: search_t do
      if j < SEARCHES - 1 then
        search[j] := search[j + 1];
      endif;
    endfor;
    undefine search[SEARCHES - 1];
    search[SEARCHES - 1].valid := false;
  endif;

  -- STORE-ADDRESS SEARCHES: compare at E3, report at E8
  for t2: thread_t do
    for s: op_t do
      if is_store(prog[t2][s].kind) & ops[t2][s].state != IDLE then
        if ops[t2][s].stage > 0 then
          ops[t2][s].stage := ops[t2][s].stage + 1;
          if ops[t2][s].stage = 3 then
            for e2: lq_t do
              if lq[e2].valid then
                if lq[e2].thread = t2 & lq[e2].op > s & lq[e2].executed
                   & lq[e2].line = prog[t2][s].line then
                  lq[e2].violated := true;
                  cover "a store address flags a younger load" true;
                  if lq[e2].op < ops[t2][s].kill then
                    ops[t2][s].hit := min(ops[t2][s].hit, lq[e2].op);
                  endif;
                endif;
              endif;
            endfor;
          endif;
          if ops[t2][s].stage = 8 then
            if ops[t2][s].hit != OPS then
              assert ops[t2][s].hit >= head[t2] "store-address violation reported for a committed load";
              assert ops[t2][s].hit < next[t2] & ops[t2][ops[t2][s].hit].state != IDLE "store-address violation reported for a load the core does not hold";
              -- the report names the store's load colour
              viol[t2] := min(viol[t2], first_load(t2, s + 1));
            endif;
            ops[t2][s].stage := 0;
            undefine ops[t2][s].hit;
            undefine ops[t2][s].kill;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- LOAD PIPELINE
  for t2: thread_t do
    for l: op_t do
      if prog[t2][l].kind = LOAD & ops[t2][l].state = RUNNING then
        ops[t2][l].stage := ops[t2][l].stage + 1;
        e := ops[t2][l].entry;

        -- E3: store-queue compare; the entry is written and marked executed
        if ops[t2][l].stage = 3 then
          k := OPS;
          ready := false;
          for e2: sq_t do
            if sq[e2].valid then
              if sq[e2].thread = t2 & sq[e2].op < l & sq[e2].addr_valid then
                if sq[e2].line = prog[t2][l].line & (k = OPS | sq[e2].op > k) then
                  k := sq[e2].op;
                  ready := sq[e2].data_valid;
                endif;
              endif;
            endif;
          endfor;
          if k != OPS then
            if prog[t2][k].kind = SWAP | !ready then
              ops[t2][l].retry := true;
            else
              cover "a store forwards to a load" true;
              ops[t2][l].forwarded := true;
              ops[t2][l].source := k;
            endif;
          endif;
          assert lq[e].valid "load address reached a free entry";
          assert lq[e].thread = t2 & lq[e].op = l "load address reached a reused entry";
          lq[e].executed := true;
          lq[e].line := prog[t2][l].line;
        endif;

        -- E7: committed-store buffer check, recent drains included
        if ops[t2][l].stage = 7 then
          for c: csb_t do
            if csb[c].valid then
              if csb[c].written & csb[c].thread = t2 & prog[t2][csb[c].op].line = prog[t2][l].line then
                cover "a buffer entry retries a load" true;
                ops[t2][l].retry := true;
              endif;
            endif;
          endfor;
          for s: op_t do
            if is_store(prog[t2][s].kind) & ops[t2][s].state != IDLE & prog[t2][s].line = prog[t2][l].line then
              if ops[t2][s].drained then
                if ops[t2][s].history > 0 then
                  cover "a recent drain retries a load" true;
                  ops[t2][l].retry := true;
                endif;
              endif;
            endif;
          endfor;
        endif;

        -- E8: result to the core
        if ops[t2][l].stage = 8 then
          if ops[t2][l].retry then
            ops[t2][l].state := READY;
            undefine ops[t2][l].value;
            undefine ops[t2][l].forwarded;
            undefine ops[t2][l].source;
          else
            ops[t2][l].state := DONE;
          endif;
          undefine ops[t2][l].stage;
          undefine ops[t2][l].retry;
        endif;
      endif;
    endfor;
  endfor;

  -- STORE ENTRY WRITES: address at E3, data at E4
  for t2: thread_t do
    for s: op_t do
      if is_store(prog[t2][s].kind) & ops[t2][s].state != IDLE then
        e := ops[t2][s].entry;
        if ops[t2][s].stage = 3 then
          assert sq[e].valid "store address reached a free entry";
          assert sq[e].thread = t2 & sq[e].op = s "store address reached a reused entry";
          sq[e].addr_valid := true;
          sq[e].line := prog[t2][s].line;
        endif;
        if ops[t2][s].data > 0 & ops[t2][s].data < 4 then
          ops[t2][s].data := ops[t2][s].data + 1;
          if ops[t2][s].data = 4 then
            assert sq[e].valid & sq[e].thread = t2 & sq[e].op = s "store data reached a reused entry";
            sq[e].data_valid := true;
          endif;
        endif;
        if ops[t2][s].drained then
          if ops[t2][s].history = HISTORY then
            ops[t2][s].history := 0;
          elsif ops[t2][s].history > 0 then
            ops[t2][s].history := ops[t2][s].history + 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- SLICES APPLY COMMIT HEADS, DROPS, RELEASES AND ALLOCATIONS
  for t2: thread_t do
    if shead_wait[t2] > 0 then
      shead_wait[t2] := shead_wait[t2] - 1;
      if shead_wait[t2] = 0 then
        shead[t2] := shead_next[t2];
        undefine shead_next[t2];
      endif;
    endif;
  endfor;
  for e2: lq_t do
    if lq[e2].free > 0 then
      lq[e2].free := lq[e2].free - 1;
      if lq[e2].free = 0 then
        lq[e2].taken := false;
      endif;
    endif;
    if lq[e2].drop > 0 then
      lq[e2].drop := lq[e2].drop - 1;
      if lq[e2].drop = 0 then
        assert lq[e2].valid "drop of a load entry the slice does not hold";
        lq[e2].valid := false;
        undefine lq[e2].thread;
        undefine lq[e2].op;
        undefine lq[e2].executed;
        undefine lq[e2].violated;
        undefine lq[e2].line;
        lq[e2].free := FREED;
      endif;
    endif;
    if lq[e2].alloc > 0 then
      lq[e2].alloc := lq[e2].alloc - 1;
      if lq[e2].alloc = 0 then
        assert !lq[e2].valid "load entry allocated while in use";
        cover "a load entry is reused" lq[e2].next_thread = 1 & lq[e2].next_op = 1 & e2 = 0;
        lq[e2].valid := true;
        lq[e2].thread := lq[e2].next_thread;
        lq[e2].op := lq[e2].next_op;
        lq[e2].executed := false;
        lq[e2].violated := false;
        undefine lq[e2].next_thread;
        undefine lq[e2].next_op;
      endif;
    endif;
  endfor;
  for e2: sq_t do
    if sq[e2].free > 0 then
      sq[e2].free := sq[e2].free - 1;
      if sq[e2].free = 0 then
        sq[e2].taken := false;
      endif;
    endif;
    if sq[e2].drop > 0 then
      sq[e2].drop := sq[e2].drop - 1;
      if sq[e2].drop = 0 then
        assert sq[e2].valid "drop of a store entry the slice does not hold";
        sq[e2].valid := false;
        undefine sq[e2].thread;
        undefine sq[e2].op;
        undefine sq[e2].addr_valid;
        undefine sq[e2].data_valid;
        undefine sq[e2].line;
        if sq[e2].taken & sq[e2].free = 0 & sq[e2].alloc = 0 then
          sq[e2].free := FREED;
        endif;
      endif;
    endif;
    if sq[e2].alloc > 0 then
      sq[e2].alloc := sq[e2].alloc - 1;
      if sq[e2].alloc = 0 then
        assert !sq[e2].valid "store entry allocated while in use";
        sq[e2].valid := true;
        sq[e2].thread := sq[e2].next_thread;
        sq[e2].op := sq[e2].next_op;
        sq[e2].addr_valid := false;
        sq[e2].data_valid := false;
        undefine sq[e2].next_thread;
        undefine sq[e2].next_op;
      endif;
    endif;
  endfor;

  -- FLUSH: after the compares of this edge, before a dispatch of this edge
  if flushed != THREADS then
    flush(flushed, boundary);
  endif;

  -- DRAIN of the oldest buffer entry
  drain_now := false;
  if accept then
    assert drain_room & csb[0].valid & csb[0].written "drain not allowed";
    drain_now := true;
    drain_thread := csb[0].thread;
    drain_op := csb[0].op;
    drain_line := prog[drain_thread][drain_op].line;
    drain_atomic := prog[drain_thread][drain_op].kind = SWAP;
    for c: csb_t do
      if c < CSB_ENTRIES - 1 then
        csb[c] := csb[c + 1];
      endif;
    endfor;
    undefine csb[CSB_ENTRIES - 1];
    csb[CSB_ENTRIES - 1].valid := false;
  endif;

  -- TRANSFERS TO THE BUFFER: request, buffer write at E6, release
  for t2: thread_t do
    for s: op_t do
      if is_store(prog[t2][s].kind) & ops[t2][s].state != IDLE then
        if ops[t2][s].xfer > 0 & ops[t2][s].xfer < 6 then
          ops[t2][s].xfer := ops[t2][s].xfer + 1;
          if ops[t2][s].xfer = 6 then
            for c: csb_t do
              if csb[c].valid then
                if csb[c].thread = t2 & csb[c].op = s then
                  csb[c].written := true;
                endif;
              endif;
            endfor;
            -- the slice drops the entry two edges later; the top reuses it from the next edge
            e := ops[t2][s].entry;
            assert sq[e].valid & sq[e].thread = t2 & sq[e].op = s "release of a reused store entry";
            sq[e].drop := APPLY;
            sq[e].free := 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  started := false;
  for t2: thread_t do
    k := OPS;
    for s: op_t do
      if k = OPS & is_store(prog[t2][s].kind) & s < head[t2] then
        if ops[t2][s].xfer = 0 then
          k := s;
        endif;
      endif;
    endfor;
    -- in order per thread, one request an edge
    if !started & k != OPS & csb_count() < CSB_ENTRIES then
      e := ops[t2][k].entry;
      if sq[e].valid then
        if sq[e].addr_valid & sq[e].data_valid then
          started := true;
          ops[t2][k].xfer := 1;
          x := csb_count();
          csb[x].valid := true;
          csb[x].written := false;
          csb[x].thread := t2;
          csb[x].op := k;
        endif;
      endif;
    endif;
  endfor;

  -- ORDERING QUEUE: ageing and issue
  for q: oq_t do
    if oq[q].valid then
      if oq[q].age < ISSUE_DELAY then
        oq[q].age := oq[q].age + 1;
      endif;
    endif;
  endfor;
  if oq[0].valid then
    if oq[0].age = ISSUE_DELAY then
      k := search_count();
      assert k < SEARCHES "search bound too small";
      search[k].valid := true;
      search[k].stage := 1;
      search[k].line := oq[0].line;
      search[k].source := oq[0].source;
      search[k].hold := oq[0].hold;
      for t2: thread_t do
        search[k].hit[t2] := OPS;
        search[k].kill[t2] := OPS;
        search[k].atomic[t2] := open_atomic(t2);
      endfor;
      -- issued at the edge of a flush, it compares before the slices drop
      if flushed != THREADS then
        search[k].kill[flushed] := boundary;
      endif;
      if oq[0].atomic then
        i := open_atomic(oq[0].source);
        ops[oq[0].source][i].searched := true;
      endif;
      for q: oq_t do
        if q < OQ_ENTRIES - 1 then
          oq[q] := oq[q + 1];
        endif;
      endfor;
      undefine oq[OQ_ENTRIES - 1];
      oq[OQ_ENTRIES - 1].valid := false;
    endif;
  endif;

  -- SNOOP: takes an entry, ahead of a drain of the same edge
  cover "a full queue holds off a snoop" !snoop_ready & snoops < budget;
  cover "a full queue holds off a drain" !drain_room & csb[0].valid;
  if snoop != LINES then
    assert snoop_ready "snoop without room";
    snoops := snoops + 1;
    add_write(snoop);
    n := oq_count();
    assert n < oq_size "ordering queue overflow on a snoop";
    oq[n].valid := true;
    oq[n].line := snoop;
    oq[n].source := THREADS;
    oq[n].age := 0;
    oq[n].atomic := false;
    for t2: thread_t do
      oq[n].hold[t2] := false;
    endfor;
  endif;

  -- DRAIN WRITE: L1D, history, and a new or merged ordering-queue entry
  if drain_now then
    add_write(drain_line);
    ops[drain_thread][drain_op].drained := true;
    ops[drain_thread][drain_op].write := writes;
    -- the history matters only to a younger load of the same thread and line
    ops[drain_thread][drain_op].history := 0;
    for l: op_t do
      if l > drain_op & prog[drain_thread][l].kind = LOAD & prog[drain_thread][l].line = drain_line then
        ops[drain_thread][drain_op].history := 1;
      endif;
    endfor;
    if drain_atomic then
      -- the atomic reads and writes its line at the L1D at this point, so a
      -- younger load that has committed must still hold a current value
      for l: op_t do
        if l > drain_op & l < head[drain_thread] & prog[drain_thread][l].kind = LOAD then
          if !ops[drain_thread][l].forwarded then
            assert overwritten(prog[drain_thread][l].line, ops[drain_thread][l].value) = WRITES + 1
              "load younger than an atomic committed with a value older than the atomic saw";
          endif;
        endif;
      endfor;
      maxs[drain_thread] := writes;
    endif;
    n := oq_count();
    if n > 0 & oq[n - 1].source = drain_thread & oq[n - 1].line = drain_line then
      cover "a drain merges into a queued search" true;
      oq[n - 1].age := 0;
      oq[n - 1].atomic := oq[n - 1].atomic | drain_atomic;
    else
      assert n < oq_size "ordering queue overflow on a drain";
      oq[n].valid := true;
      oq[n].line := drain_line;
      oq[n].source := drain_thread;
      oq[n].age := 0;
      oq[n].atomic := drain_atomic;
      for t2: thread_t do
        oq[n].hold[t2] := false;
      endfor;
    endif;
  endif;

  -- COMMIT: the core offers as soon as it can; the top records the hold at the first edge.
  -- After a flush into its hold the thread offers again from the next edge, which is
  -- the first edge that the top takes as after the flush.
  if !offer.valid then
    for t2: thread_t do
      if !offer.valid & committable(t2) > head[t2] & !(ended[t2] & flushed = t2) then
        offer.valid := true;
        offer.thread := t2;
        offer.upto := committable(t2);
      endif;
    endfor;
  endif;
  if offer.valid then
    t := offer.thread;
    cover "a commit waits for a search" held[t] & hold_pending(t);
    if cready[t] then
      cover "a commit transfers while a younger load is flagged" flagged[t] != OPS;
      cover "a commit transfers while a younger store searches" store_pending(t, OPS);
      commit(t, offer.upto);
      committed := true;
    elsif !held[t] then
      cover "a fresh hold follows a flush that ended the last one" ended[t];
      held[t] := true;
      for q: oq_t do
        if oq[q].valid then oq[q].hold[t] := true; endif;
      endfor;
      for j: search_t do
        if search[j].valid then search[j].hold[t] := true; endif;
      endfor;
    endif;
  endif;

  -- DISPATCH: one thread an edge, after a flush of the same edge
  started := false;
  for t2: thread_t do
    if !started & can_dispatch(t2) then
      started := true;
      dispatch(t2);
    endif;
  endfor;

  -- an address of an op flushed at this edge carries the old epoch and is discarded
  store_i := si;
  load_i := li;
  if flushed = st & si != OPS then
    if si >= boundary then
      store_i := OPS;
    endif;
  endif;
  if flushed = lt & li != OPS then
    if li >= boundary then
      load_i := OPS;
    endif;
  endif;

  -- STORE ADDRESS AND DATA E1
  if store_i != OPS then
    ops[st][store_i].state := DONE;
    ops[st][store_i].stage := 1;
    ops[st][store_i].hit := OPS;
    ops[st][store_i].kill := OPS;
    if flushed = st then
      ops[st][store_i].kill := boundary;
    endif;
    ops[st][store_i].data := 1;
  endif;

  -- LOAD E1: L1D read, port-stage compare with the store address of this edge
  if load_i != OPS then
    ops[lt][load_i].state := RUNNING;
    ops[lt][load_i].stage := 1;
    ops[lt][load_i].value := latest(prog[lt][load_i].line, visible);
    ops[lt][load_i].forwarded := false;
    ops[lt][load_i].retry := false;
    if store_i != OPS & st = lt then
      if store_i < load_i & prog[st][store_i].line = prog[lt][load_i].line then
        cover "the port stage retries a load" true;
        ops[lt][load_i].retry := true;
      endif;
    endif;
  endif;

  -- REGISTERED OUTPUTS FOR THE NEXT EDGE
  for t2: thread_t do
    if flushwait[t2] > 0 & flushed != t2 then
      flushwait[t2] := flushwait[t2] - 1;
    endif;
    if flushed != t2 then
      ended[t2] := false;
    endif;
    cready[t2] := false;
    if held[t2] & flushwait[t2] = 0 then
      cready[t2] := !hold_pending(t2) & !store_pending(t2, offer.upto) & !record_pending(t2, offer.upto);
    endif;
  endfor;
  n := oq_count();
  if oq[0].valid then
    if oq[0].age = ISSUE_DELAY - 1 then
      n := n - 1;
    endif;
  endif;
  -- one free entry is kept for a snoop, so a drain needs two
  snoop_ready := n < oq_size;
  drain_room := n + 1 < oq_size;
end;


-- RULES

function finished(): boolean;
begin
  for t: thread_t do
    if head[t] != length[t] then return false; endif;
  endfor;
  return !csb[0].valid & !oq[0].valid & !search[0].valid;
end;

-- Port choices of one edge: nothing, one load, one store (address and data),
-- or a load with an older store of its thread to the same line. A load and a
-- store of different threads at one edge act as at two edges.
const
  PORT_LOAD: 1;
  PORT_STORE: PORT_LOAD + THREADS * OPS;
  PORT_PAIR: PORT_STORE + THREADS * OPS;
  PORTS: PORT_PAIR + THREADS;

  -- other agents at one edge: nothing, a snoop of a line, or a flush of thread 0
  EVENT_SNOOP: 1;
  EVENT_REDIRECT: EVENT_SNOOP + LINES;
  EVENTS: EVENT_REDIRECT + OPS;

type
  port_t: 0..PORTS-1;
  event_t: 0..EVENTS-1;

function port_legal(c: port_t): boolean;
var t: thread_t;
var i: op_t;
begin
  if c = 0 then
    return true;
  elsif c < PORT_STORE then
    t := (c - PORT_LOAD) / OPS;
    i := (c - PORT_LOAD) % OPS;
    return prog[t][i].kind = LOAD & ops[t][i].state = READY;
  elsif c < PORT_PAIR then
    t := (c - PORT_STORE) / OPS;
    i := (c - PORT_STORE) % OPS;
    return is_store(prog[t][i].kind) & ops[t][i].state = READY;
  else
    t := c - PORT_PAIR;
    return prog[t][1].kind = LOAD & ops[t][1].state = READY
           & is_store(prog[t][0].kind) & ops[t][0].state = READY
           & prog[t][0].line = prog[t][1].line;
  endif;
end;

function event_legal(v: event_t): boolean;
begin
  if v = 0 then
    return true;
  elsif v < EVENT_REDIRECT then
    return snoops < budget & snoop_ready & (snoop_line = LINES | v - EVENT_SNOOP = snoop_line);
  else
    return mispredicts > 0 & flushwait[0] = 0 & viol[0] = OPS & viol[1] = OPS
           & v - EVENT_REDIRECT >= head[0] & v - EVENT_REDIRECT < next[0];
  endif;
end;

-- the core may leave a report unanswered at any edge at which it could flush
function report_waits(): boolean;
begin
  for t: thread_t do
    if viol[t] != OPS & flushwait[t] = 0 then return true; endif;
  endfor;
  return false;
end;

ruleset c: port_t; v: event_t; accept: boolean; answer: boolean do
  rule "edge"
    (!accept | (drain_room & csb[0].valid & csb[0].written)) & event_legal(v) & port_legal(c)
    & (answer | report_waits())
  ==>
  var lt: thread_t;
  var li: bound_t;
  var st: thread_t;
  var si: bound_t;
  var snoop: snoop_t;
  var redirect: bound_t;
  begin
    lt := 0;
    li := OPS;
    st := 0;
    si := OPS;
    if c >= PORT_LOAD & c < PORT_STORE then
      lt := (c - PORT_LOAD) / OPS;
      li := (c - PORT_LOAD) % OPS;
    elsif c >= PORT_STORE & c < PORT_PAIR then
      st := (c - PORT_STORE) / OPS;
      si := (c - PORT_STORE) % OPS;
    elsif c >= PORT_PAIR then
      lt := c - PORT_PAIR;
      li := 1;
      st := lt;
      si := 0;
    endif;
    snoop := LINES;
    redirect := OPS;
    if v >= EVENT_SNOOP & v < EVENT_REDIRECT then
      snoop := v - EVENT_SNOOP;
    elsif v >= EVENT_REDIRECT then
      redirect := v - EVENT_REDIRECT;
    endif;
    edge(lt, li, st, si, snoop, accept, answer, redirect);
  end;
end;


-- START STATES

procedure init(p: program_t);
begin
  undefine prog;
  for t: thread_t do
    for i: op_t do
      prog[t][i].kind := NOOP;
      prog[t][i].line := 0;
    endfor;
  endfor;
  budget := 0;

  -- line 0 is A, line 1 is B
  oq_size := 2;
  snoop_line := LINES;
  mispredicts := 0;
  if p = 0 then
    snoop_line := 0;
    -- message passing: thread 0 writes A then B, thread 1 reads B then A, another agent writes A
    prog[0][0].kind := STORE;  prog[0][0].line := 0;
    prog[0][1].kind := STORE;  prog[0][1].line := 1;
    prog[1][0].kind := LOAD;   prog[1][0].line := 1;
    prog[1][1].kind := LOAD;   prog[1][1].line := 0;
    budget := 1;
  elsif p = 1 then
    -- own store: thread 0 writes and reads A and may be flushed, thread 1 reads B then A
    prog[0][0].kind := STORE;  prog[0][0].line := 0;
    prog[0][1].kind := LOAD;   prog[0][1].line := 0;
    prog[1][0].kind := LOAD;   prog[1][0].line := 1;
    prog[1][1].kind := LOAD;   prog[1][1].line := 0;
    budget := 0;
    mispredicts := 1;
  elsif p = 2 then
    -- atomic: thread 0 writes A then B, thread 1 swaps B then reads A
    prog[0][0].kind := STORE;  prog[0][0].line := 0;
    prog[0][1].kind := STORE;  prog[0][1].line := 1;
    prog[1][0].kind := SWAP;   prog[1][0].line := 1;
    prog[1][1].kind := LOAD;   prog[1][1].line := 0;
    budget := 0;
  elsif p = 3 then
    -- oldest load: thread 1 reads A then B under two snoops, one queue entry
    prog[1][0].kind := LOAD;   prog[1][0].line := 0;
    prog[1][1].kind := LOAD;   prog[1][1].line := 1;
    budget := 2;
    oq_size := 1;
  elsif p = 4 then
    -- merge: thread 0 writes two chunks of A, another agent then writes B
    prog[0][0].kind := STORE;  prog[0][0].line := 0;
    prog[0][1].kind := STORE;  prog[0][1].line := 0;
    prog[1][0].kind := LOAD;   prog[1][0].line := 1;
    prog[1][1].kind := LOAD;   prog[1][1].line := 0;
    budget := 1;
    snoop_line := 1;
    oq_size := 3;
  else
    -- load before an atomic: thread 1 reads A then swaps B under two snoops of A
    prog[1][0].kind := LOAD;   prog[1][0].line := 0;
    prog[1][1].kind := SWAP;   prog[1][1].line := 1;
    budget := 2;
    snoop_line := 0;
    oq_size := 2;
  endif;

  for t: thread_t do
    length[t] := 0;
    for i: op_t do
      if prog[t][i].kind != NOOP then length[t] := i + 1; endif;
    endfor;
    for i: op_t do
      clear_op(ops[t][i]);
    endfor;
    next[t] := 0;
    head[t] := 0;
    shead[t] := 0;
    undefine shead_next[t];
    shead_wait[t] := 0;
    viol[t] := OPS;
    flushwait[t] := 0;
    held[t] := false;
    ended[t] := false;
    cready[t] := false;
    maxs[t] := 0;
    flags[t] := 0;
  endfor;
  offer.valid := false;
  undefine offer.thread;
  undefine offer.upto;
  committed := false;
  for e: lq_t do
    undefine lq[e];
    lq[e].valid := false;
    lq[e].drop := 0;
    lq[e].taken := false;
    lq[e].free := 0;
    lq[e].alloc := 0;
  endfor;
  for e: sq_t do
    undefine sq[e];
    sq[e].valid := false;
    sq[e].drop := 0;
    sq[e].taken := false;
    sq[e].free := 0;
    sq[e].alloc := 0;
  endfor;
  for c: csb_t do
    undefine csb[c];
    csb[c].valid := false;
  endfor;
  for q: oq_t do
    undefine oq[q];
    oq[q].valid := false;
  endfor;
  for j: search_t do
    undefine search[j];
    search[j].valid := false;
  endfor;
  undefine wline;
  undefine wage;
  writes := 0;
  visible := 0;
  snoops := 0;
  snoop_ready := true;
  drain_room := true;
end;

ruleset p: program_t do
  startstate "program"
  begin
    init(p);
  end;
end;


-- PROPERTIES

invariant "one entry per load"
  forall e1: lq_t do forall e2: lq_t do
    (e1 != e2 & lq[e1].valid & lq[e2].valid)
      -> !(lq[e1].thread = lq[e2].thread & lq[e1].op = lq[e2].op)
  endforall endforall;

-- Heads only move forward, so a commit reachable from every state means
-- that every op commits; this form needs far fewer proof rounds.
liveness "a commit or the end is always reachable"
  committed | finished();
