// Violation and trap records per thread, the reports to the violation port and the commit hold.
module lsq_violation
  import lsq_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,

  // FLUSH TAKEN AT THE LAST EDGE
  input  logic [THREADS-1:0]                    flush_done_threads,  // one bit for the flushed thread
  input  logic [LSN_W-1:0]                      flush_done_lsn,
  input  logic [SSN_W-1:0]                      flush_done_ssn,

  // COMMIT OFFERED AT THE LAST EDGE
  input  logic                                  commit_offer_q,
  input  logic                                  commit_done,         // and taken
  input  logic [THREAD_W-1:0]                   commit_thread_q,
  input  logic [LSN_W-1:0]                      commit_lsn_q,
  input  logic [SSN_W-1:0]                      commit_ssn_q,
  output logic [THREADS-1:0]                    commit_open,         // the commit port may open
  input  logic [THREADS*LSN_W-1:0]              head_lsn,
  input  logic [THREADS*SSN_W-1:0]              head_ssn,

  // ORDERING QUEUE COUNTS
  input  logic [7:0]                            order_tail,
  input  logic [7:0]                            order_reported,

  // PORT REGISTERS (EDGE 1)
  input  logic [1:0]                            load_trap,
  input  logic [2*THREAD_W-1:0]                 load_thread,
  input  logic [2*LSN_W-1:0]                    load_lsn,
  input  logic [1:0]                            store_valid,
  input  logic [1:0]                            store_trap,
  input  logic [2*THREAD_W-1:0]                 store_thread,
  input  logic [2*SSN_W-1:0]                    store_ssn,
  input  logic [2*LSN_W-1:0]                    store_lsn,

  // SEARCH RESULTS OF THE FOUR SLICES (EDGE 5)
  input  logic [SLICES*2-1:0]                   slice_store_hit,     // port p of slice s at index 2s+p
  input  logic [SLICES*THREADS-1:0]             slice_order_hit,
  input  logic [SLICES*THREADS*LSN_W-1:0]       slice_order_lsn,

  // REPORTS TO THE VIOLATION PORT
  output logic                                  report_push,
  output logic [THREAD_W-1:0]                   report_thread,
  output logic [1:0]                            report_kind,
  output logic [LSN_W-1:0]                      report_lsn,
  output logic [SSN_W-1:0]                      report_ssn,
  input  logic                                  report_pop,          // the port register emptied at the last edge
  input  logic                                  report_taken,        // by a transfer
  input  logic                                  report_flushed       // by a transfer that met a flush of its thread
);

  localparam int STORE_STAGES = 5;                 // edges 2 to 6
  localparam int WINDOW = 4;                       // edges after the flush view that slices may still flag dropped loads
  localparam int COMMIT_WINDOW = 16;                // most stores one commit may advance

  // FLUSH VIEW
  // The flush reaches this unit from the port register one edge later, so that all the
  // compares below start from local registers. Every kill here runs two edges after the
  // flush transferred, which still covers the accesses that the ports take at the edge
  // after the flush.
  logic [THREADS-1:0]       flush_threads_q;
  logic [LSN_W-1:0]         flush_lsn_q;
  logic [SSN_W-1:0]         flush_ssn_q;

  always_ff @(posedge core_clk) begin
    flush_lsn_q <= flush_done_lsn;
    flush_ssn_q <= flush_done_ssn;
    if (core_reset) begin
      flush_threads_q <= '0;
    end else begin
      flush_threads_q <= flush_done_threads;
    end
  end

  typedef struct packed {
    logic               valid;
    logic [1:0]         kind;
    logic [LSN_W-1:0]   lsn;
    logic [SSN_W-1:0]   ssn;
  } event_t;

  typedef struct packed {
    logic               valid;
    logic [THREAD_W-1:0] thread;
    logic [SSN_W-1:0]   ssn;
    logic [LSN_W-1:0]   colour;
  } search_t;

  // FLUSH KILL
  function automatic logic dropped(input logic [THREAD_W-1:0] thread, input logic [LSN_W-1:0] lsn,
                                   input logic [THREADS-1:0] flushing, input logic [LSN_W-1:0] boundary);
    return flushing[thread] && !lsn_before(lsn, boundary);
  endfunction

  // A store trap belongs to the store, so only a flush that drops the store clears it.
  function automatic logic trap_dropped(input logic [THREAD_W-1:0] thread, input logic [SSN_W-1:0] ssn,
                                        input logic [THREADS-1:0] flushing, input logic [SSN_W-1:0] boundary);
    return flushing[thread] && !ssn_before(ssn, boundary);
  endfunction

  // OLDER OF TWO EVENTS
  function automatic event_t older(input event_t first, input event_t second);
    if (second.valid && (!first.valid || lsn_before(second.lsn, first.lsn))) begin
      return second;
    end
    return first;
  endfunction

  // PROGRAM ORDER OF TWO EVENTS
  // A store trap names the store's colour, the LSN of the load after it, so on an equal
  // LSN the store comes first, and of two such stores the one with the older SSN.
  function automatic logic event_before(input logic [1:0] first_kind, input logic [LSN_W-1:0] first_lsn,
                                        input logic [SSN_W-1:0] first_ssn, input logic [1:0] second_kind,
                                        input logic [LSN_W-1:0] second_lsn, input logic [SSN_W-1:0] second_ssn);
    logic first_store;
    logic second_store;
    first_store = first_kind == VIOLATION_STORE_TRAP;
    second_store = second_kind == VIOLATION_STORE_TRAP;
    return lsn_before(first_lsn, second_lsn)
        || (first_lsn == second_lsn && first_store && (!second_store || ssn_before(first_ssn, second_ssn)));
  endfunction

  // OLDEST OF FOUR EVENTS, THE LOWER INDEX WHEN NEITHER IS OLDER
  // All pairs are ordered at once to keep a single compare on the path.
  function automatic logic [2:0] oldest(input logic [3:0] valid, input logic [3:0][3:0] precedes);
    logic [3:0][3:0] beats;
    logic [2:0]      winner;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          beats[i][j] = 1'b1;
        end else if (i < j) begin
          beats[i][j] = valid[i] && (!valid[j] || !precedes[j][i]);
        end else begin
          beats[i][j] = valid[i] && (!valid[j] || precedes[i][j]);
        end
      end
    end
    winner = '0;
    for (int i = 3; i >= 0; i--) begin
      if (&beats[i]) begin
        winner = {1'b1, 2'(i)};
      end
    end
    return winner;
  endfunction

  function automatic logic [3:0][3:0] order_matrix(input event_t [3:0] events);
    logic [3:0][3:0] precedes;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        precedes[i][j] = event_before(events[i].kind, events[i].lsn, events[i].ssn,
                                      events[j].kind, events[j].lsn, events[j].ssn);
      end
    end
    return precedes;
  endfunction

  // FLUSH WINDOW
  // Hits compared before the slices applied a flush are dropped for a few edges. The slices drop
  // the entries two edges after the flush view and report a compare two edges after it, so the
  // window closes with the last search that compared before the drop. A longer window would also
  // drop hits on the loads that take the freed LSNs after the flush.
  logic [THREADS-1:0][2:0]         window_count;
  logic [THREADS-1:0][LSN_W-1:0]   window_lsn;

  // STORE-ADDRESS SEARCHES, EDGES 2 TO 6
  search_t [1:0]                     port_search;
  search_t [STORE_STAGES:1][1:0]     search;          // index i is edge i+1
  logic [1:0]                        search_hit;      // edge 6

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_search[p].valid = store_valid[p];
      port_search[p].thread = store_thread[THREAD_W*p +: THREAD_W];
      port_search[p].ssn = store_ssn[SSN_W*p +: SSN_W];
      port_search[p].colour = store_lsn[LSN_W*p +: LSN_W];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 1; i <= STORE_STAGES; i++) begin
      for (int p = 0; p < 2; p++) begin
        search_t from;

        from = (i == 1) ? port_search[p] : search[i-1][p];
        if (core_reset) begin
          search[i][p].valid <= 1'b0;
        end else begin
          search[i][p].valid <= from.valid && !dropped(from.thread, from.colour, flush_threads_q, flush_lsn_q);
        end
        search[i][p].thread <= from.thread;
        search[i][p].ssn <= from.ssn;
        search[i][p].colour <= from.colour;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      logic hit;

      hit = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        hit = hit || slice_store_hit[2*s+p];
      end
      if (core_reset) begin
        search_hit[p] <= 1'b0;
      end else begin
        search_hit[p] <= hit;
      end
    end
  end

  // STORE-ADDRESS EVENTS PER THREAD, EDGE 7
  event_t [THREADS-1:0] store_event;

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      event_t [1:0] port_event;

      for (int p = 0; p < 2; p++) begin
        port_event[p].valid = search[STORE_STAGES][p].valid
                           && search_hit[p]
                           && search[STORE_STAGES][p].thread == THREAD_W'(t)
                           && !dropped(search[STORE_STAGES][p].thread, search[STORE_STAGES][p].colour,
                                       flush_threads_q, flush_lsn_q)
                           && !(window_count[t] != '0 && !lsn_before(search[STORE_STAGES][p].colour, window_lsn[t]));
        port_event[p].kind = VIOLATION_STORE;
        port_event[p].lsn = search[STORE_STAGES][p].colour;
        port_event[p].ssn = '0;
      end
      if (core_reset) begin
        store_event[t] <= '0;
      end else begin
        store_event[t] <= older(port_event[0], port_event[1]);
      end
    end
  end

  // TRAPS, EDGE 2
  // The port traps are registered as they come, and the oldest per thread is picked in
  // the next cycle, away from the port logic. Ports 0 and 1 are the loads, 2 and 3 the stores.
  logic [3:0]                 trap_valid;
  logic [3:0][THREAD_W-1:0]   trap_thread;
  logic [3:0][LSN_W-1:0]      trap_lsn;
  logic [1:0][SSN_W-1:0]      trap_ssn;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (core_reset) begin
        trap_valid[p] <= 1'b0;
        trap_valid[2+p] <= 1'b0;
      end else begin
        trap_valid[p] <= load_trap[p]
                      && !dropped(load_thread[THREAD_W*p +: THREAD_W], load_lsn[LSN_W*p +: LSN_W],
                                  flush_threads_q, flush_lsn_q);
        trap_valid[2+p] <= store_trap[p]
                        && !trap_dropped(store_thread[THREAD_W*p +: THREAD_W], store_ssn[SSN_W*p +: SSN_W],
                                         flush_threads_q, flush_ssn_q);
      end
      trap_thread[p] <= load_thread[THREAD_W*p +: THREAD_W];
      trap_lsn[p] <= load_lsn[LSN_W*p +: LSN_W];
      trap_thread[2+p] <= store_thread[THREAD_W*p +: THREAD_W];
      trap_lsn[2+p] <= store_lsn[LSN_W*p +: LSN_W];
      trap_ssn[p] <= store_ssn[SSN_W*p +: SSN_W];
    end
  end

  // TRAPS PER THREAD, EDGE 3
  event_t [THREADS-1:0] trap_event;

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      event_t [3:0] traps;
      logic [2:0]   first;

      for (int p = 0; p < 2; p++) begin
        traps[p].kind = VIOLATION_LOAD_TRAP;
        traps[p].lsn = trap_lsn[p];
        traps[p].ssn = '0;
        traps[p].valid = trap_valid[p]
                      && trap_thread[p] == THREAD_W'(t)
                      && !dropped(THREAD_W'(t), trap_lsn[p], flush_threads_q, flush_lsn_q);
        traps[2+p].kind = VIOLATION_STORE_TRAP;
        traps[2+p].lsn = trap_lsn[2+p];
        traps[2+p].ssn = trap_ssn[p];
        traps[2+p].valid = trap_valid[2+p]
                        && trap_thread[2+p] == THREAD_W'(t)
                        && !trap_dropped(THREAD_W'(t), trap_ssn[p], flush_threads_q, flush_ssn_q);
      end
      first = oldest({traps[3].valid, traps[2].valid, traps[1].valid, traps[0].valid}, order_matrix(traps));
      if (core_reset) begin
        trap_event[t] <= '0;
      end else if (first[2]) begin
        trap_event[t] <= traps[first[1:0]];
      end else begin
        trap_event[t] <= '0;
      end
    end
  end

  // ORDERING HITS, EDGES 6 AND 7
  // Slices apply a flush two edges after the flush register, so a search that compared
  // before that can still flag dropped loads. Such hits are filtered for a few edges.
  // A search that entered the queue after a commit offer can flag a load that commits
  // while the hit is on its way. The slices give only the oldest flagged load, so a
  // younger flagged load may hide behind it: such a hit is moved to the commit head,
  // which flushes more than needed but never loses a violation. A commit is held while
  // a slice shows a hit, so the head cannot pass a hit between this move and its record.
  logic [THREADS-1:0][LSN_W-1:0]   head_now;        // load commit head after the commit of the last edge
  event_t [THREADS-1:0][1:0]       order_column;
  event_t [THREADS-1:0]            order_event;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      window_count <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (flush_threads_q[t]) begin
          window_count[t] <= 3'(WINDOW);
        end else if (window_count[t] != '0) begin
          window_count[t] <= window_count[t] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (flush_threads_q[t]) begin
        window_lsn[t] <= flush_lsn_q;
      end
    end
  end

  // The heads move one edge after the commit transfers, so the commit of the last edge
  // gives the head in that cycle.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      head_now[t] = head_lsn[LSN_W*t +: LSN_W];
      if (commit_done && commit_thread_q == THREAD_W'(t)) begin
        head_now[t] = commit_lsn_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      event_t [SLICES-1:0] slice_event;
      event_t [1:0]        column_kept;
      logic [LSN_W-1:0]    head;
      logic                pick_second;
      logic                committed;
      event_t              merged;

      for (int s = 0; s < SLICES; s++) begin
        slice_event[s].lsn = slice_order_lsn[LSN_W*(THREADS*s+t) +: LSN_W];
        slice_event[s].kind = VIOLATION_ORDER;
        slice_event[s].ssn = '0;
        slice_event[s].valid = slice_order_hit[THREADS*s+t]
                            && !dropped(THREAD_W'(t), slice_event[s].lsn, flush_threads_q, flush_lsn_q)
                            && !(window_count[t] != '0 && !lsn_before(slice_event[s].lsn, window_lsn[t]));
      end
      for (int c = 0; c < 2; c++) begin
        column_kept[c] = order_column[t][c];
        column_kept[c].valid = order_column[t][c].valid
                            && !dropped(THREAD_W'(t), order_column[t][c].lsn, flush_threads_q, flush_lsn_q);
      end

      // the older column and its move to the head, all compares in parallel
      head = head_now[t];
      pick_second = column_kept[1].valid && (!column_kept[0].valid || lsn_before(column_kept[1].lsn, column_kept[0].lsn));
      merged = pick_second ? column_kept[1] : column_kept[0];
      committed = pick_second ? lsn_before(column_kept[1].lsn, head) : lsn_before(column_kept[0].lsn, head);
      if (committed) begin
        merged.lsn = head;
        merged.valid = merged.valid && !dropped(THREAD_W'(t), head, flush_threads_q, flush_lsn_q);
      end

      if (core_reset) begin
        order_column[t] <= '0;
        order_event[t] <= '0;
      end else begin
        order_column[t][0] <= older(slice_event[0], slice_event[2]);
        order_column[t][1] <= older(slice_event[1], slice_event[3]);
        order_event[t] <= merged;
      end
    end
  end

  // RECORDS, EDGE 8
  event_t [THREADS-1:0] record;
  logic [THREADS-1:0]   record_reported;
  logic [THREADS-1:0]   record_offered;       // pushed to the port and not booked back
  logic [THREADS-1:0]   record_moves;         // a commit has passed the load it names
  logic [THREADS-1:0]   record_kept;          // the record survives this edge unchanged
  event_t [THREADS-1:0] record_next;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      event_t [3:0] candidates;
      logic [3:0]   valid;
      logic [2:0]   first;

      // A hit can reach the record after a commit that the port let pass while it was on
      // its way, so the record and the incoming ordering hit name the commit head instead.
      candidates[0] = record[t];
      record_moves[t] = record[t].valid && record[t].kind != VIOLATION_STORE_TRAP
                     && lsn_before(record[t].lsn, head_now[t]);
      if (record_moves[t]) begin
        candidates[0].lsn = head_now[t];
      end
      candidates[1] = order_event[t];
      if (lsn_before(order_event[t].lsn, head_now[t])) begin
        candidates[1].lsn = head_now[t];
      end
      candidates[2] = store_event[t];
      candidates[3] = trap_event[t];
      for (int c = 0; c < 4; c++) begin
        valid[c] = candidates[c].valid
                && !(candidates[c].kind == VIOLATION_STORE_TRAP
                     ? trap_dropped(THREAD_W'(t), candidates[c].ssn, flush_threads_q, flush_ssn_q)
                     : dropped(THREAD_W'(t), candidates[c].lsn, flush_threads_q, flush_lsn_q));
      end
      first = oldest(valid, order_matrix(candidates));
      record_next[t] = first[2] ? candidates[first[1:0]] : '0;
      record_next[t].valid = first[2];

      record_kept[t] = first == 3'b100 && !record_moves[t];
    end
  end

  // REPORT CHOICE
  // The choice is made one cycle ahead into a candidate register, in round-robin order
  // among the threads with a record to report. The candidate is pushed at the first edge
  // at which its record stays as it is, and keeps its turn until then, so that events
  // that keep arriving neither delay nor skip it. One report is on its way to the port at
  // a time, and the port books it back one edge after it leaves, taken or withdrawn.
  logic [THREADS-1:0]      eligible;
  logic [THREADS-1:0]      pushable;
  logic [THREAD_W-1:0]     turn;
  logic                    choose;
  logic [THREAD_W-1:0]     chosen;
  logic                    candidate_valid;
  logic [THREAD_W-1:0]     candidate_thread;
  logic                    candidate_ok;
  logic                    push;
  logic                    report_flight;
  logic [THREAD_W-1:0]     flight_thread;
  logic [THREADS-1:0]      answer_wait;
  logic [THREAD_W-1:0]     start;
  logic [THREADS-1:0]      choice_eligible;

  // After a report of a thread transfers, the thread's next report waits for the flush
  // that answers it, so a report never meets the flush of the one before. A report that
  // transferred with a flush of its thread needs no answer.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      eligible[t] = record[t].valid
                 && !record_reported[t]
                 && !record_offered[t]
                 && !answer_wait[t];
      pushable[t] = eligible[t] && record_kept[t] && !flush_threads_q[t];
    end
  end

  always_comb begin
    // At a push the turn moves past the pushed thread at the same edge, so the next
    // candidate is counted from there, and the pushed thread is left out.
    start = push ? candidate_thread + 1'b1 : turn;
    choice_eligible = eligible;
    if (push) begin
      choice_eligible[candidate_thread] = 1'b0;
    end
    choose = 1'b0;
    chosen = start;
    for (int k = THREADS - 1; k >= 0; k--) begin
      logic [THREAD_W-1:0] candidate;

      candidate = start + THREAD_W'(k);
      if (choice_eligible[candidate]) begin
        choose = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign candidate_ok = candidate_valid && pushable[candidate_thread];
  assign push = candidate_ok && !report_flight;

  always_ff @(posedge core_clk) begin
    if (!candidate_valid || push || !eligible[candidate_thread]) begin
      candidate_thread <= chosen;
    end
    if (push) begin
      flight_thread <= candidate_thread;
    end
    if (core_reset) begin
      candidate_valid <= 1'b0;
      report_flight <= 1'b0;
      report_push <= 1'b0;
      answer_wait <= '0;
    end else begin
      if (!candidate_valid || push || !eligible[candidate_thread]) begin
        candidate_valid <= choose;
      end
      report_flight <= push || (report_flight && !report_pop);
      report_push <= push;
      for (int t = 0; t < THREADS; t++) begin
        if (flush_threads_q[t]) begin
          answer_wait[t] <= 1'b0;
        end else if (report_pop && report_taken && flight_thread == THREAD_W'(t)) begin
          answer_wait[t] <= !report_flushed;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      report_thread <= candidate_thread;
      report_kind <= record[candidate_thread].kind;
      report_lsn <= record[candidate_thread].lsn;
      report_ssn <= record[candidate_thread].ssn;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      record <= '0;
      record_reported <= '0;
      record_offered <= '0;
      turn <= '0;
    end else begin
      record <= record_next;
      for (int t = 0; t < THREADS; t++) begin
        if (!record_kept[t]) begin
          record_reported[t] <= 1'b0;
          record_offered[t] <= 1'b0;
        end else if (push && candidate_thread == THREAD_W'(t)) begin
          record_offered[t] <= 1'b1;
        end else if (report_pop && flight_thread == THREAD_W'(t) && record_offered[t]) begin
          record_reported[t] <= report_taken;
          record_offered[t] <= 1'b0;
        end
      end
      if (push) begin
        turn <= candidate_thread + 1'b1;
      end
    end
  end

  // COMMIT HOLD
  // The first offer of a thread, seen in the port register, starts its hold and takes
  // the ordering queue's tail count and the offer's boundaries. The hold lasts until a
  // commit of the thread transfers, whether or not the core keeps offering it, or until
  // a flush drops an operation that the boundaries cover. An offer seen with such a
  // flush came after it, so it starts the hold afresh. Only events of the covered loads
  // and stores, and searches of the covered stores, keep the port closed.
  logic [THREADS-1:0]              hold_active;
  logic [THREADS-1:0][7:0]         hold_tail;
  logic [THREADS-1:0]              hold_searched;   // every search that the hold counts has reported
  logic [THREADS-1:0][LSN_W-1:0]   hold_lsn;
  logic [THREADS-1:0][SSN_W-1:0]   hold_ssn;
  logic [THREADS-1:0]              hold_dropped;
  logic [THREADS-1:0]              pending;

  function automatic logic covered(input logic [1:0] kind, input logic [LSN_W-1:0] lsn, input logic [SSN_W-1:0] ssn,
                                   input logic [LSN_W-1:0] boundary_lsn, input logic [SSN_W-1:0] boundary_ssn);
    return lsn_before(lsn, boundary_lsn) || (kind == VIOLATION_STORE_TRAP && ssn_before(ssn, boundary_ssn));
  endfunction

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [SSN_W-1:0] head;
      logic [LSN_W-1:0] bound_lsn;
      logic [SSN_W-1:0] bound_ssn;

      head = head_ssn[SSN_W*t +: SSN_W];
      bound_lsn = hold_lsn[t];
      bound_ssn = hold_ssn[t];
      hold_dropped[t] = flush_threads_q[t] && (lsn_before(flush_lsn_q, bound_lsn) || ssn_before(flush_ssn_q, bound_ssn));
      pending[t] = (record[t].valid && covered(record[t].kind, record[t].lsn, record[t].ssn, bound_lsn, bound_ssn))
                || (order_event[t].valid && lsn_before(order_event[t].lsn, bound_lsn))
                || (store_event[t].valid && lsn_before(store_event[t].lsn, bound_lsn))
                || (trap_event[t].valid && covered(trap_event[t].kind, trap_event[t].lsn, trap_event[t].ssn, bound_lsn, bound_ssn));
      for (int c = 0; c < 2; c++) begin
        pending[t] = pending[t] || (order_column[t][c].valid && lsn_before(order_column[t][c].lsn, bound_lsn));
      end
      for (int s = 0; s < SLICES; s++) begin
        pending[t] = pending[t]
                  || (slice_order_hit[THREADS*s+t] && lsn_before(slice_order_lsn[LSN_W*(THREADS*s+t) +: LSN_W], bound_lsn));
      end
      for (int p = 0; p < 2; p++) begin
        logic [SSN_W-1:0] ahead;

        pending[t] = pending[t]
                  || (load_trap[p] && load_thread[THREAD_W*p +: THREAD_W] == THREAD_W'(t)
                      && lsn_before(load_lsn[LSN_W*p +: LSN_W], bound_lsn))
                  || (store_trap[p] && store_thread[THREAD_W*p +: THREAD_W] == THREAD_W'(t)
                      && covered(VIOLATION_STORE_TRAP, store_lsn[LSN_W*p +: LSN_W], store_ssn[SSN_W*p +: SSN_W], bound_lsn, bound_ssn))
                  || (trap_valid[p] && trap_thread[p] == THREAD_W'(t) && lsn_before(trap_lsn[p], bound_lsn))
                  || (trap_valid[2+p] && trap_thread[2+p] == THREAD_W'(t)
                      && covered(VIOLATION_STORE_TRAP, trap_lsn[2+p], trap_ssn[p], bound_lsn, bound_ssn));
        for (int i = 0; i <= STORE_STAGES; i++) begin
          logic                in_flight;
          logic [THREAD_W-1:0] thread;
          logic [SSN_W-1:0]    ssn;

          in_flight = (i == 0) ? port_search[p].valid : search[i][p].valid;
          thread = (i == 0) ? port_search[p].thread : search[i][p].thread;
          ssn = (i == 0) ? port_search[p].ssn : search[i][p].ssn;
          ahead = ssn - head;
          pending[t] = pending[t]
                    || (in_flight && thread == THREAD_W'(t) && ahead < SSN_W'(COMMIT_WINDOW) && ssn_before(ssn, bound_ssn));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_active <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        logic offered;
        logic done;

        offered = commit_offer_q && commit_thread_q == THREAD_W'(t);
        done = commit_done && commit_thread_q == THREAD_W'(t);
        if (done) begin
          hold_active[t] <= 1'b0;
        end else if (offered) begin
          hold_active[t] <= 1'b1;
        end else if (hold_dropped[t]) begin
          hold_active[t] <= 1'b0;
        end
      end
    end
  end

  // The reported count passes the tail once and is then 128 or more ahead of it after
  // 128 further searches, so the hold remembers that its searches have reported.
  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (!hold_active[t] || hold_dropped[t]) begin
        hold_tail[t] <= order_tail;
        hold_lsn[t] <= commit_lsn_q;
        hold_ssn[t] <= commit_ssn_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_searched <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (!hold_active[t] || hold_dropped[t]) begin
          hold_searched[t] <= 1'b0;
        end else if (8'(order_reported - hold_tail[t]) < 8'd128) begin
          hold_searched[t] <= 1'b1;
        end
      end
    end
  end

  // The port register adds what this unit cannot see yet: the commit and the flush of
  // the last edges.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      commit_open <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        logic done;
        logic searching;

        done = commit_done && commit_thread_q == THREAD_W'(t);
        searching = !hold_searched[t] && 8'(order_reported - hold_tail[t]) >= 8'd128;
        commit_open[t] <= hold_active[t] && !done && !searching && !pending[t] && !flush_threads_q[t];
      end
    end
  end

endmodule
