const
  THREADS: 2;
  LINES: 2;
  OPS: 2;                 -- program slots per thread
  LQ_ENTRIES: 2;
  SQ_ENTRIES: 2;
  EPOCHS: 2;              -- the interface has 4; 2 lets a stale transfer meet a reused epoch
  PORT_SLOTS: 2;          -- transfers the core holds on the address and data ports
  RESULT_SLOTS: 2;        -- result FIFO to the core
  OQ_ENTRIES: 2;
  WRITES: 2;

type
  thread_t: 0..THREADS-1;
  line_t: 0..LINES-1;
  source_t: 0..THREADS;                   -- THREADS is another agent
  op_t: 0..OPS-1;
  bound_t: 0..OPS;                        -- OPS is none or the end
  entry_t: 0..1;
  epoch_t: 0..EPOCHS-1;
  write_t: 0..WRITES;
  windex_t: 1..WRITES;

  kind_t: enum { NOOP, LOAD, STORE };
  state_t: enum { IDLE, READY, SENT, DONE };
  port_kind_t: enum { LOAD_ADDR, STORE_ADDR, STORE_DATA };

  instr_t: record
    kind: kind_t;
    line: line_t;
  end;

  -- the core's view of one op
  op_rec: record
    state: state_t;        -- load: READY, SENT (address sent), DONE (result)
    entry: entry_t;        -- store: READY until address and data are taken, then DONE
    addr: boolean;         -- store address presented, then accepted
    data: boolean;
    addr_taken: boolean;
    data_taken: boolean;
    value: write_t;        -- L1D value of a load
    forwarded: boolean;
    drained: boolean;      -- store
    write: write_t;
  end;

  port_rec: record
    valid: boolean;
    kind: port_kind_t;
    thread: thread_t;
    op: op_t;
    entry: entry_t;
    epoch: epoch_t;
    kept: boolean;         -- every flush since it was presented kept its op
  end;

  result_rec: record
    thread: thread_t;
    op: op_t;
    entry: entry_t;
    retry: boolean;
    value: write_t;
    forwarded: boolean;
  end;

  -- slice entry
  slot_rec: record
    valid: boolean;
    thread: thread_t;
    op: op_t;
    executed: boolean;     -- load: executed; store: address valid
    data: boolean;         -- store: data valid
    line: line_t;
  end;

  -- top view of an entry
  owner_t: enum { FREE, TAKEN, FREEING };

  oq_rec: record
    line: line_t;
    source: source_t;
    hold: array[thread_t] of boolean;
  end;

var
  prog: array[thread_t] of array[op_t] of instr_t;
  length: array[thread_t] of bound_t;
  redirects: 0..2;

  -- core
  ops: array[thread_t] of array[op_t] of op_rec;
  next: array[thread_t] of bound_t;
  head: array[thread_t] of bound_t;
  epoch: array[thread_t] of epoch_t;
  must_flush: array[thread_t] of bound_t;        -- from reports taken
  offer: record
    valid: boolean;
    thread: thread_t;
    upto: bound_t;
  end;
  port: array[0..PORT_SLOTS-1] of port_rec;

  -- top
  lq_owner: array[entry_t] of owner_t;
  sq_owner: array[entry_t] of owner_t;
  lq_freed: array[entry_t] of boolean;          -- freed mask on its way to the top
  sq_freed: array[entry_t] of boolean;
  results: array[0..RESULT_SLOTS-1] of result_rec;
  result_count: 0..RESULT_SLOTS;
  viol: array[thread_t] of bound_t;             -- oldest event not yet flushed
  reported: array[thread_t] of bound_t;         -- oldest event reported
  report: record
    valid: boolean;
    thread: thread_t;
    op: op_t;
  end;
  held: array[thread_t] of boolean;
  ended: array[thread_t] of boolean;            -- a flush ended the hold, no offer or dispatch since
  oq: array[0..OQ_ENTRIES-1] of oq_rec;
  oq_count: 0..OQ_ENTRIES;
  csb: record
    valid: boolean;
    thread: thread_t;
    op: op_t;
  end;

  -- slices
  lq: array[entry_t] of slot_rec;
  sq: array[entry_t] of slot_rec;

  -- L1D and checks
  wline: array[windex_t] of line_t;
  writes: write_t;
  maxs: array[thread_t] of write_t;
  committed: boolean;
  snooped: boolean;


-- FUNCTIONS

function first_load(t: thread_t; h: bound_t): bound_t;
var r: bound_t;
begin
  r := OPS;
  for k: op_t do
    if r = OPS & k >= h & prog[t][k].kind = LOAD then r := k; endif;
  endfor;
  return r;
end;

function own_store(t: thread_t; i: op_t): bound_t;
var r: bound_t;
begin
  r := OPS;
  for k: op_t do
    if k < i & prog[t][k].kind = STORE & prog[t][k].line = prog[t][i].line then r := k; endif;
  endfor;
  return r;
end;

function min(a: bound_t; b: bound_t): bound_t;
begin
  if a < b then return a; endif;
  return b;
end;

function latest(l: line_t): write_t;
var r: write_t;
begin
  r := 0;
  for j: windex_t do
    if j <= writes & wline[j] = l then r := j; endif;
  endfor;
  return r;
end;

function overwritten(l: line_t; w: write_t): 0..WRITES+1;
var r: 0..WRITES+1;
begin
  r := WRITES + 1;
  for j: windex_t do
    if r = WRITES + 1 & j > w & j <= writes & wline[j] = l then r := j; endif;
  endfor;
  return r;
end;

function port_count(): 0..PORT_SLOTS;
var n: 0..PORT_SLOTS;
begin
  n := 0;
  for k: 0..PORT_SLOTS-1 do
    if port[k].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure add_write(l: line_t; s: source_t);
begin
  assert writes < WRITES "write bound too small";
  writes := writes + 1;
  wline[writes] := l;
  assert oq_count < OQ_ENTRIES "ordering queue overflow";
  oq[oq_count].line := l;
  oq[oq_count].source := s;
  for t: thread_t do
    oq[oq_count].hold[t] := false;
  endfor;
  oq_count := oq_count + 1;
end;

procedure clear_op(var o: op_rec);
begin
  undefine o;
  o.state := IDLE;
end;

function hold_open(t: thread_t): boolean;
begin
  for q: 0..OQ_ENTRIES-1 do
    if q < oq_count then
      if oq[q].hold[t] then return true; endif;
    endif;
  endfor;
  return false;
end;

-- only an event of a load before the held boundary keeps the commit back
function can_commit(t: thread_t): boolean;
begin
  if !held[t] | hold_open(t) then return false; endif;
  return first_load(t, viol[t]) >= offer.upto;
end;

procedure check_load(t: thread_t; i: op_t);
var k: bound_t;
var w: write_t;
begin
  k := own_store(t, i);
  if ops[t][i].forwarded then
    assert k != OPS "load forwarded without an older store";
  else
    w := ops[t][i].value;
    if k != OPS then
      assert ops[t][k].drained "load read the L1D before its own older store drained";
      assert ops[t][k].write <= w "load read a value older than its own older store";
    endif;
    assert maxs[t] < overwritten(prog[t][i].line, w) "load commits with a value older than an older load of its thread saw";
    if w > maxs[t] then maxs[t] := w; endif;
  endif;
end;


-- SLICE WORK, DONE WHEN THE TOP TAKES A TRANSFER

procedure execute_load(t: thread_t; i: op_t; e: entry_t);
var k: bound_t;
var ready: boolean;
var retry: boolean;
begin
  assert lq[e].valid & lq[e].thread = t & lq[e].op = i "load address reached an entry it does not own";
  lq[e].executed := true;
  lq[e].line := prog[t][i].line;

  -- youngest older store of the thread, then the buffer
  k := OPS;
  ready := false;
  for s: entry_t do
    if sq[s].valid then
      if sq[s].thread = t & sq[s].op < i & sq[s].executed & sq[s].line = prog[t][i].line then
        if k = OPS | sq[s].op > k then
          k := sq[s].op;
          ready := sq[s].data;
        endif;
      endif;
    endif;
  endfor;
  retry := k != OPS & !ready;
  if csb.valid then
    if csb.thread = t & prog[t][csb.op].line = prog[t][i].line then
      cover "a buffer entry retries a load" true;
      retry := true;
    endif;
  endif;
  cover "a store forwards to a load" k != OPS & !retry;

  assert result_count < RESULT_SLOTS "result FIFO overflow";
  results[result_count].thread := t;
  results[result_count].op := i;
  results[result_count].entry := e;
  results[result_count].retry := retry;
  results[result_count].forwarded := k != OPS & !retry;
  if k = OPS & !retry then
    results[result_count].value := latest(prog[t][i].line);
  endif;
  result_count := result_count + 1;
end;

procedure execute_store(t: thread_t; i: op_t; e: entry_t);
begin
  assert sq[e].valid & sq[e].thread = t & sq[e].op = i "store address reached an entry it does not own";
  sq[e].executed := true;
  sq[e].line := prog[t][i].line;
  for l: entry_t do
    if lq[l].valid then
      if lq[l].thread = t & lq[l].op > i & lq[l].executed & lq[l].line = prog[t][i].line then
        cover "a store address flags a younger load" true;
        viol[t] := min(viol[t], first_load(t, i + 1));
      endif;
    endif;
  endfor;
end;

procedure drop_load(e: entry_t);
begin
  undefine lq[e];
  lq[e].valid := false;
  assert !lq_freed[e] "load entry freed twice";
  lq_freed[e] := true;
end;


-- CORE: DISPATCH, ADDRESSES AND DATA

-- the top offers the lowest free entry of each kind
ruleset t: thread_t do
  rule "dispatch"
    next[t] < length[t]
    & (prog[t][next[t]].kind = LOAD -> exists e: entry_t do lq_owner[e] = FREE endexists)
    & (prog[t][next[t]].kind = STORE -> exists e: entry_t do sq_owner[e] = FREE endexists)
  ==>
  var i: op_t;
  var e: entry_t;
  begin
    i := next[t];
    clear_op(ops[t][i]);
    ops[t][i].state := READY;
    ended[t] := false;
    if prog[t][i].kind = LOAD then
      e := 1;
      if lq_owner[0] = FREE then e := 0; endif;
      cover "a load entry is given again while a stale transfer for it is held"
        exists k: 0..PORT_SLOTS-1 do port[k].valid & port[k].kind = LOAD_ADDR & port[k].entry = e endexists;
      lq_owner[e] := TAKEN;
      assert !lq[e].valid "load entry allocated while in use";
      lq[e].valid := true;
      lq[e].thread := t;
      lq[e].op := i;
      lq[e].executed := false;
    else
      e := 1;
      if sq_owner[0] = FREE then e := 0; endif;
      sq_owner[e] := TAKEN;
      assert !sq[e].valid "store entry allocated while in use";
      sq[e].valid := true;
      sq[e].thread := t;
      sq[e].op := i;
      sq[e].executed := false;
      sq[e].data := false;
      ops[t][i].addr := false;
      ops[t][i].data := false;
      ops[t][i].addr_taken := false;
      ops[t][i].data_taken := false;
      ops[t][i].drained := false;
    endif;
    ops[t][i].entry := e;
    next[t] := i + 1;
  end;
end;

ruleset t: thread_t; i: op_t; k: port_kind_t do
  rule "core presents an address or data"
    ops[t][i].state = READY & port_count() < PORT_SLOTS
    & (prog[t][i].kind = LOAD -> k = LOAD_ADDR)
    & (prog[t][i].kind = STORE -> (k = STORE_ADDR & !ops[t][i].addr) | (k = STORE_DATA & !ops[t][i].data))
  ==>
  var n: 0..PORT_SLOTS;
  var m: port_rec;
  begin
    -- held transfers are kept sorted, since the ports may take them in any order
    m.valid := true;
    m.kind := k;
    m.thread := t;
    m.op := i;
    m.entry := ops[t][i].entry;
    m.epoch := epoch[t];
    m.kept := true;
    n := port_count();
    port[n] := m;
    if n = 1 then
      if port[0].thread > t | (port[0].thread = t & (port[0].op > i | (port[0].op = i & port[0].kind = STORE_DATA & k = STORE_ADDR))) then
        port[1] := port[0];
        port[0] := m;
      endif;
    endif;
    if k = LOAD_ADDR then
      ops[t][i].state := SENT;
    elsif k = STORE_ADDR then
      ops[t][i].addr := true;
    else
      ops[t][i].data := true;
    endif;
  end;
end;


-- TOP: PORT TRANSFERS

-- the ports are independent, so any held transfer may go first; a load needs
-- a credit for its result
ruleset p: 0..PORT_SLOTS-1 do
  rule "top accepts an address or data"
    port[p].valid & (port[p].kind = LOAD_ADDR -> result_count < RESULT_SLOTS)
  ==>
  var m: port_rec;
  var keep: boolean;
  begin
    m := port[p];
    for k: 0..PORT_SLOTS-2 do
      if k >= p then port[k] := port[k + 1]; endif;
    endfor;
    undefine port[PORT_SLOTS - 1];
    port[PORT_SLOTS - 1].valid := false;

    -- a transfer of an older epoch is discarded; the core presents it again
    -- when its op survived the flushes since it was first presented
    keep := m.epoch = epoch[m.thread];
    cover "a stale transfer is discarded" !keep & !m.kept;
    cover "a transfer held across a flush is presented again" !keep & m.kept;
    if !keep & m.kept then
      if m.kind = LOAD_ADDR then
        assert ops[m.thread][m.op].state = SENT "a kept load is not waiting for its result";
        ops[m.thread][m.op].state := READY;
      elsif m.kind = STORE_ADDR then
        ops[m.thread][m.op].addr := false;
      else
        ops[m.thread][m.op].data := false;
      endif;
    endif;

    if keep then
      assert ops[m.thread][m.op].state != IDLE & ops[m.thread][m.op].entry = m.entry "transfer taken for an op the core does not hold";
    endif;

    -- the core learns that its store transfer was taken
    if keep & m.kind != LOAD_ADDR then
      if m.kind = STORE_ADDR then
        ops[m.thread][m.op].addr_taken := true;
      else
        ops[m.thread][m.op].data_taken := true;
      endif;
      if ops[m.thread][m.op].addr_taken & ops[m.thread][m.op].data_taken then
        ops[m.thread][m.op].state := DONE;
      endif;
    endif;

    if keep then
      if m.kind = LOAD_ADDR then
        execute_load(m.thread, m.op, m.entry);
      elsif m.kind = STORE_ADDR then
        execute_store(m.thread, m.op, m.entry);
      else
        assert sq[m.entry].valid & sq[m.entry].thread = m.thread & sq[m.entry].op = m.op "store data reached an entry it does not own";
        sq[m.entry].data := true;
      endif;
    endif;
  end;
end;

ruleset e: entry_t do
  rule "top takes a freed load entry"
    lq_freed[e]
  ==>
  begin
    assert lq_owner[e] = FREEING "freed load entry that the top did not drop";
    lq_owner[e] := FREE;
    lq_freed[e] := false;
  end;

  rule "top takes a freed store entry"
    sq_freed[e]
  ==>
  begin
    assert sq_owner[e] = FREEING "freed store entry that the top did not drop";
    sq_owner[e] := FREE;
    sq_freed[e] := false;
  end;
end;


-- CORE: RESULTS, REPORTS, COMMIT AND FLUSH

rule "core takes a result"
  result_count > 0
==>
var r: result_rec;
begin
  r := results[0];
  for j: 0..RESULT_SLOTS-2 do
    results[j] := results[j + 1];
  endfor;
  undefine results[RESULT_SLOTS - 1];
  result_count := result_count - 1;

  assert ops[r.thread][r.op].state = SENT "result for a load that is not waiting for one";
  assert ops[r.thread][r.op].entry = r.entry "result for a reused entry";
  if r.retry then
    ops[r.thread][r.op].state := READY;
  else
    ops[r.thread][r.op].state := DONE;
    ops[r.thread][r.op].forwarded := r.forwarded;
    if !r.forwarded then
      ops[r.thread][r.op].value := r.value;
    endif;
  endif;
end;

-- each event once; a later, older event of the thread again
rule "top offers a violation report"
  !report.valid & exists t: thread_t do viol[t] < reported[t] endexists
==>
begin
  for t: thread_t do
    if !report.valid & viol[t] < reported[t] then
      report.valid := true;
      report.thread := t;
      report.op := viol[t];
      reported[t] := viol[t];
    endif;
  endfor;
end;

rule "core takes a violation report"
  report.valid
==>
var t: thread_t;
begin
  t := report.thread;
  -- a hit for a load that has just committed names the commit head, which
  -- the core may not have dispatched yet
  assert report.op >= head[t] & (report.op < next[t] | report.op = head[t]) "report for a load the core does not hold";
  assert report.op < next[t] -> (prog[t][report.op].kind = LOAD & ops[t][report.op].state != IDLE) "report for a load the core does not hold";
  must_flush[t] := min(must_flush[t], report.op);
  report.valid := false;
  undefine report.thread;
  undefine report.op;
end;

ruleset t: thread_t; u: bound_t do
  rule "core offers a commit"
    !offer.valid & u > head[t] & u <= next[t]
    & forall i: op_t do (i >= head[t] & i < u) -> ops[t][i].state = DONE endforall
  ==>
  begin
    offer.valid := true;
    offer.thread := t;
    offer.upto := u;

    -- the first sight of an offer fixes the searches the commit waits for
    cover "a fresh hold follows a flush that ended the last one" ended[t];
    ended[t] := false;
    held[t] := true;
    cover "a commit waits for a search" oq_count > 0;
    for q: 0..OQ_ENTRIES-1 do
      if q < oq_count then oq[q].hold[t] := true; endif;
    endfor;
  end;
end;

rule "commit transfers"
  offer.valid & can_commit(offer.thread)
==>
var t: thread_t;
var e: entry_t;
begin
  t := offer.thread;
  cover "a commit transfers while a younger load is flagged" viol[t] != OPS;
  for i: op_t do
    if i >= head[t] & i < offer.upto then
      assert ops[t][i].state = DONE "commit of an op that has not completed";
      if prog[t][i].kind = LOAD then
        check_load(t, i);
        e := ops[t][i].entry;
        assert lq_owner[e] = TAKEN & lq[e].valid & lq[e].thread = t & lq[e].op = i "commit of a load entry it does not own";
        lq_owner[e] := FREEING;
        drop_load(e);
      endif;
    endif;
  endfor;
  head[t] := offer.upto;
  held[t] := false;
  offer.valid := false;
  undefine offer.thread;
  undefine offer.upto;
  committed := true;
end;

rule "clear commit mark"
  committed
==>
begin
  committed := false;
end;

ruleset t: thread_t; b: bound_t do
  rule "core flushes"
    b >= head[t] & b <= next[t]
    & (must_flush[t] != OPS -> b <= must_flush[t])
    & (must_flush[t] = OPS -> (redirects > 0 & b < next[t]))
    -- no held transfer of the thread may carry the epoch the flush produces
    & forall k: 0..PORT_SLOTS-1 do
        port[k].valid -> !(port[k].thread = t & port[k].epoch = (epoch[t] + 1) % EPOCHS)
      endforall
  ==>
  var j: 0..RESULT_SLOTS;
  var e: entry_t;
  begin
    if must_flush[t] = OPS then
      redirects := redirects - 1;
    endif;

    for i: op_t do
      if i >= b & ops[t][i].state != IDLE then
        e := ops[t][i].entry;
        if prog[t][i].kind = LOAD then
          lq_owner[e] := FREEING;
          drop_load(e);
        else
          sq_owner[e] := FREEING;
          undefine sq[e];
          sq[e].valid := false;
          assert !sq_freed[e] "store entry freed twice";
          sq_freed[e] := true;
        endif;
        clear_op(ops[t][i]);
      endif;
    endfor;
    next[t] := b;
    must_flush[t] := OPS;
    epoch[t] := (epoch[t] + 1) % EPOCHS;
    for k: 0..PORT_SLOTS-1 do
      if port[k].valid then
        if port[k].thread = t & port[k].op >= b then
          port[k].kept := false;
        endif;
      endif;
    endfor;

    -- results waiting for dropped loads
    cover "a flush drops a waiting result" exists k: 0..RESULT_SLOTS-1 do
      k < result_count & results[k].thread = t & results[k].op >= b endexists;
    cover "a flush while a transfer of the thread is held" exists k: 0..PORT_SLOTS-1 do
      port[k].valid & port[k].thread = t endexists;
    j := 0;
    for k: 0..RESULT_SLOTS-1 do
      if k < result_count then
        if !(results[k].thread = t & results[k].op >= b) then
          results[j] := results[k];
          j := j + 1;
        endif;
      endif;
    endfor;
    for k: 0..RESULT_SLOTS-1 do
      if k >= j then undefine results[k]; endif;
    endfor;
    result_count := j;

    -- records, a held report and a held commit offer of the thread
    if viol[t] >= b then
      viol[t] := OPS;
      reported[t] := OPS;
    endif;
    if report.valid then
      if report.thread = t & report.op >= b then
        cover "a flush withdraws a report" true;
        report.valid := false;
        undefine report.thread;
        undefine report.op;
      endif;
    endif;
    -- a flush into the held commit ends the hold; one that keeps every
    -- covered op leaves the hold and the offer in place
    if offer.valid then
      if offer.thread = t then
        if b < offer.upto then
          cover "a flush withdraws a commit offer" true;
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
  end;
end;


-- COMMITTED STORES, DRAIN, SNOOPS AND SEARCHES

ruleset t: thread_t; i: op_t do
  rule "store moves to the buffer"
    prog[t][i].kind = STORE & i < head[t] & !csb.valid
    & ops[t][i].state = DONE & !ops[t][i].drained & sq_owner[ops[t][i].entry] = TAKEN
    & sq[ops[t][i].entry].valid & sq[ops[t][i].entry].executed & sq[ops[t][i].entry].data
    & sq[ops[t][i].entry].thread = t & sq[ops[t][i].entry].op = i
    & forall k: op_t do (k < i & prog[t][k].kind = STORE) -> ops[t][k].drained endforall
  ==>
  var e: entry_t;
  begin
    csb.valid := true;
    csb.thread := t;
    csb.op := i;
    -- the top may reuse the entry once it has sent the release
    e := ops[t][i].entry;
    undefine sq[e];
    sq[e].valid := false;
    sq_owner[e] := FREE;
  end;
end;

rule "another agent changes line A"
  !snooped & oq_count < OQ_ENTRIES
==>
begin
  snooped := true;
  add_write(0, THREADS);
end;

rule "L1D takes a drain"
  csb.valid & oq_count < OQ_ENTRIES
==>
begin
  add_write(prog[csb.thread][csb.op].line, csb.thread);
  ops[csb.thread][csb.op].drained := true;
  ops[csb.thread][csb.op].write := writes;
  undefine csb;
  csb.valid := false;
end;

-- a write is visible at once here; the cycle model checks the four-edge rule
-- that makes this safe
rule "ordering search"
  oq_count > 0
==>
var t: thread_t;
begin
  for e: entry_t do
    if lq[e].valid then
      t := lq[e].thread;
      if lq[e].executed & lq[e].line = oq[0].line & (oq[0].source = THREADS | oq[0].source != t)
         & lq[e].op != first_load(t, head[t]) then
        viol[t] := min(viol[t], lq[e].op);
      endif;
    endif;
  endfor;
  for q: 0..OQ_ENTRIES-2 do
    oq[q] := oq[q + 1];
  endfor;
  undefine oq[OQ_ENTRIES - 1];
  oq_count := oq_count - 1;
end;


-- START STATES

startstate "program"
  begin
    undefine prog;
    for t: thread_t do
      for i: op_t do
        prog[t][i].kind := NOOP;
        prog[t][i].line := 0;
      endfor;
    endfor;
    -- thread 0 writes and reads A, thread 1 reads A, another agent writes A,
    -- and one thread may be flushed once without a report
    prog[0][0].kind := STORE;  prog[0][0].line := 0;
    prog[0][1].kind := LOAD;   prog[0][1].line := 0;
    prog[1][0].kind := LOAD;   prog[1][0].line := 0;
    redirects := 1;

    for t: thread_t do
      length[t] := 0;
      for i: op_t do
        if prog[t][i].kind != NOOP then length[t] := i + 1; endif;
        clear_op(ops[t][i]);
      endfor;
      next[t] := 0;
      head[t] := 0;
      epoch[t] := 0;
      must_flush[t] := OPS;
      viol[t] := OPS;
      reported[t] := OPS;
      held[t] := false;
      ended[t] := false;
      maxs[t] := 0;
    endfor;
    offer.valid := false;
    undefine offer.thread;
    undefine offer.upto;
    for k: 0..PORT_SLOTS-1 do
      undefine port[k];
      port[k].valid := false;
    endfor;
    for e: entry_t do
      lq_owner[e] := FREE;
      sq_owner[e] := FREE;
      undefine lq[e];
      lq[e].valid := false;
      undefine sq[e];
      sq[e].valid := false;
    endfor;
    for e: entry_t do
      lq_freed[e] := false;
      sq_freed[e] := false;
    endfor;
    undefine results;
    result_count := 0;
    report.valid := false;
    undefine report.thread;
    undefine report.op;
    undefine oq;
    oq_count := 0;
    undefine csb;
    csb.valid := false;
    undefine wline;
    writes := 0;
    committed := false;
    snooped := false;
  end;


-- PROPERTIES

function finished(): boolean;
begin
  for t: thread_t do
    if head[t] != length[t] then return false; endif;
  endfor;
  return !csb.valid & oq_count = 0;
end;

liveness "a commit or the end is always reachable"
  committed | finished();
