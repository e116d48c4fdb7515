// Violation and trap records per thread, the violation port and the commit hold.
module lsq_violation
  import lsq_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  core_reset_next,     // the reset after this edge, for the port flops

  // FLUSH AT THIS EDGE, FOR THE REPORT REGISTER ONLY
  input  logic                                  flush_valid,
  input  logic [THREADS-1:0]                    flush_ready,
  input  logic [THREAD_W-1:0]                   flush_thread,

  // FLUSH OF THE LAST EDGE
  input  logic [THREADS-1:0]                    flush_threads_q,     // one bit for the flushed thread
  input  logic [LSN_W-1:0]                      flush_lsn_q,
  input  logic [SSN_W-1:0]                      flush_ssn_q,

  // COMMIT
  input  logic                                  commit_valid,
  input  logic [THREAD_W-1:0]                   commit_thread,
  input  logic [LSN_W-1:0]                      commit_lsn,
  output logic [THREADS-1:0]                    commit_ready,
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

  // STORE ADDRESSES AT THIS EDGE
  input  logic [1:0]                            store_addr_valid,
  input  logic [2*THREAD_W-1:0]                 store_addr_thread,

  // SEARCH RESULTS OF THE FOUR SLICES (EDGE 5)
  input  logic [SLICES*2-1:0]                   slice_store_hit,     // port p of slice s at index 2s+p
  input  logic [SLICES*THREADS-1:0]             slice_order_hit,
  input  logic [SLICES*THREADS*LSN_W-1:0]       slice_order_lsn,

  // VIOLATION PORT
  output logic                                  violation_valid,
  input  logic                                  violation_ready,
  output logic [THREAD_W-1:0]                   violation_thread,
  output logic [1:0]                            violation_kind,
  output logic [LSN_W-1:0]                      violation_lsn,
  output logic [SSN_W-1:0]                      violation_ssn,
  output logic [7:0]                            violation_trap_type
);

  localparam int STORE_STAGES = 5;                 // edges 2 to 6
  localparam int WINDOW = 7;                       // edges after the flush port register that slices may still flag dropped loads
  localparam int COMMIT_WINDOW = 16;                // most stores one commit may advance

  // COMMIT PORT REGISTER
  logic                     commit_valid_q;
  logic [THREAD_W-1:0]      commit_thread_q;
  logic [LSN_W-1:0]         commit_lsn_q;
  logic                     commit_done;          // the commit in the port register transferred
  logic [THREADS-1:0]       ready_q;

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
  // Everything here runs behind the flush port register: a record or an event in flight
  // is dropped one edge after the flush transferred.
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
  // Hits compared before the slices applied a flush are dropped for a few edges.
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

  // The heads move one edge after the commit transfers, so the transfer is read here
  // from the commit port register.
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
  logic [THREADS-1:0]   record_offered;        // the report register holds this record
  logic [THREADS-1:0]   record_kept;          // the record survives this edge unchanged
  logic [THREADS-1:0]   record_stable;        // the same, told from the inputs alone
  logic [THREADS-1:0]   incoming;
  event_t [THREADS-1:0] record_next;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      event_t [3:0] candidates;
      logic [3:0]   valid;
      logic [2:0]   first;

      candidates[0] = record[t];
      candidates[1] = order_event[t];
      candidates[2] = store_event[t];
      candidates[3] = trap_event[t];
      for (int c = 0; c < 4; c++) begin
        valid[c] = candidates[c].valid
                && !(candidates[c].kind == VIOLATION_STORE_TRAP
                     ? trap_dropped(THREAD_W'(t), candidates[c].ssn, flush_threads_q, flush_ssn_q)
                     : dropped(THREAD_W'(t), candidates[c].lsn, flush_threads_q, flush_lsn_q));
      end
      incoming[t] = order_event[t].valid || store_event[t].valid || trap_event[t].valid;
      first = oldest(valid, order_matrix(candidates));
      record_next[t] = first[2] ? candidates[first[1:0]] : '0;
      record_next[t].valid = first[2];

      record_kept[t] = first == 3'b100;

      // with nothing arriving and no flush of the thread the record cannot change
      record_stable[t] = record[t].valid && !incoming[t] && !(flush_threads_q[t]);
    end
  end

  // REPORT CHOICE
  // The report register is the only one that sees violation_ready: it takes the chosen
  // record when it is empty or its report transfers. The choice is made one cycle ahead
  // into a candidate register and checked again when it is taken, so the register's
  // inputs stay short. What became of it is booked one edge later from port copies.
  logic                    report_valid;
  logic [THREAD_W-1:0]     report_thread;
  logic [THREADS-1:0]      eligible;
  logic [THREAD_W-1:0]     turn;
  logic                    choose;
  logic [THREAD_W-1:0]     chosen;
  logic                    candidate_valid;
  logic [THREAD_W-1:0]     candidate_thread;
  logic                    candidate_ok;
  logic                    ready_seen;
  logic                    valid_seen;
  logic [THREAD_W-1:0]     thread_seen;
  logic                    ok_seen;
  logic [THREAD_W-1:0]     candidate_seen;
  logic                    report_taken;          // the report transferred at the last edge
  logic                    report_loaded;         // the register took a new report at the last edge

  always_ff @(posedge core_clk) begin
    ready_seen <= violation_ready;
    thread_seen <= report_thread;
    candidate_seen <= candidate_thread;
    candidate_thread <= chosen;
    if (core_reset) begin
      valid_seen <= 1'b0;
      ok_seen <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      valid_seen <= report_valid;
      ok_seen <= candidate_ok && !candidate_flushing;
      candidate_valid <= choose;
    end
  end

  assign report_taken = valid_seen && ready_seen;
  assign report_loaded = (!valid_seen || ready_seen) && ok_seen;

  // ONE REPORT PER THREAD UNTIL ITS FLUSH
  // After a report of a thread transfers, the thread's next report waits for the flush
  // that answers it, so a report never meets the flush of the one before. A report whose
  // record a flush cleared while it was offered needs no answer.
  logic [THREADS-1:0] answer_wait;
  logic               report_flushed;
  logic               flushed_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      answer_wait <= '0;
      report_flushed <= 1'b0;
      flushed_seen <= 1'b0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (flush_threads_q[t]) begin
          answer_wait[t] <= 1'b0;
        end else if (report_taken && thread_seen == THREAD_W'(t)) begin
          answer_wait[t] <= !flushed_seen;
        end
      end
      flushed_seen <= report_flushed;
      if (!report_valid || violation_ready) begin
        report_flushed <= 1'b0;
      end else begin
        report_flushed <= report_flushed || (flush_threads_q[report_thread]);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      eligible[t] = record_stable[t]
                 && !record_reported[t]
                 && !record_offered[t]
                 && !answer_wait[t]
                 && !(report_valid && report_thread == THREAD_W'(t))
                 && !(report_taken && thread_seen == THREAD_W'(t))
                 && !(report_loaded && candidate_seen == THREAD_W'(t));
    end
    choose = 1'b0;
    chosen = turn;
    for (int k = THREADS - 1; k >= 0; k--) begin
      logic [THREAD_W-1:0] candidate;

      candidate = turn + THREAD_W'(k);
      if (eligible[candidate]) begin
        choose = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign candidate_ok = candidate_valid && eligible[candidate_thread];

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
        end else if (report_taken && thread_seen == THREAD_W'(t) && record_offered[t]) begin
          record_reported[t] <= 1'b1;
          record_offered[t] <= 1'b0;
        end else if (report_loaded && candidate_seen == THREAD_W'(t)) begin
          record_offered[t] <= 1'b1;
        end
      end
      if (report_loaded) begin
        turn <= candidate_seen + 1'b1;
      end
    end
  end

  // REPORT REGISTER
  // A record that a flush of this edge may clear is not taken. Only that thread compare
  // and violation_ready sit behind the ports. The port closes at the edge that puts the
  // logic into reset.
  logic candidate_flushing;

  assign candidate_flushing = flush_valid && flush_thread == candidate_thread && flush_ready[candidate_thread];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      report_valid <= 1'b0;
    end else if (!report_valid || violation_ready) begin
      report_valid <= candidate_ok && !candidate_flushing && !core_reset_next;
    end else begin
      report_valid <= !core_reset_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!report_valid || violation_ready) begin
      report_thread <= candidate_thread;
      violation_kind <= record[candidate_thread].kind;
      violation_lsn <= record[candidate_thread].lsn;
      violation_ssn <= record[candidate_thread].ssn;
      violation_trap_type <= record[candidate_thread].kind[1] ? TRAP_NOT_ALIGNED : 8'h00;
    end
  end

  assign violation_valid = report_valid;
  assign violation_thread = report_thread;

  // COMMIT HOLD
  // The first offer of a thread, seen in the port register, starts its hold and takes
  // the ordering queue's tail count. The hold lasts until a commit of the thread
  // transfers, whether or not the core keeps offering it. A flush of the thread ends it
  // too, because the loads that the hold covered may be gone.
  logic [THREADS-1:0]       hold_active;
  logic [THREADS-1:0][7:0]  hold_tail;
  logic [THREADS-1:0]       pending;

  always_ff @(posedge core_clk) begin
    commit_valid_q <= commit_valid;
    commit_thread_q <= commit_thread;
    commit_lsn_q <= commit_lsn;
    if (core_reset) begin
      commit_done <= 1'b0;
    end else begin
      commit_done <= commit_valid && ready_q[commit_thread];
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [SSN_W-1:0] head;

      head = head_ssn[SSN_W*t +: SSN_W];
      pending[t] = record[t].valid
                || order_column[t][0].valid
                || order_column[t][1].valid
                || order_event[t].valid
                || store_event[t].valid
                || trap_event[t].valid;
      for (int s = 0; s < SLICES; s++) begin
        pending[t] = pending[t] || slice_order_hit[THREADS*s+t];
      end
      for (int p = 0; p < 2; p++) begin
        logic [SSN_W-1:0] ahead;

        pending[t] = pending[t]
                  || (load_trap[p] && load_thread[THREAD_W*p +: THREAD_W] == THREAD_W'(t))
                  || (store_trap[p] && store_thread[THREAD_W*p +: THREAD_W] == THREAD_W'(t))
                  || (trap_valid[p] && trap_thread[p] == THREAD_W'(t))
                  || (trap_valid[2+p] && trap_thread[2+p] == THREAD_W'(t));
        for (int i = 0; i <= STORE_STAGES; i++) begin
          logic                in_flight;
          logic [THREAD_W-1:0] thread;

          in_flight = (i == 0) ? port_search[p].valid : search[i][p].valid;
          thread = (i == 0) ? port_search[p].thread : search[i][p].thread;
          ahead = ((i == 0) ? port_search[p].ssn : search[i][p].ssn) - head;
          pending[t] = pending[t] || (in_flight && thread == THREAD_W'(t) && ahead < SSN_W'(COMMIT_WINDOW));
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

        offered = commit_valid_q && commit_thread_q == THREAD_W'(t);
        done = commit_done && commit_thread_q == THREAD_W'(t);
        if (done || (flush_threads_q[t])) begin
          hold_active[t] <= 1'b0;
        end else if (offered) begin
          hold_active[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (!hold_active[t]) begin
        hold_tail[t] <= order_tail;
      end
    end
  end

  // A commit or a store address of the thread at this edge closes the port at once;
  // the rest is known from registers.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_q <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        logic done;
        logic searching;
        logic open;

        done = commit_done && commit_thread_q == THREAD_W'(t);
        searching = 8'(order_reported - hold_tail[t]) >= 8'd128;
        open = hold_active[t] && !done && !searching && !pending[t] && !core_reset_next;
        ready_q[t] <= open
                   && !(commit_valid && commit_thread == THREAD_W'(t) && ready_q[t])
                   && !(store_addr_valid[0] && store_addr_thread[THREAD_W-1:0] == THREAD_W'(t))
                   && !(store_addr_valid[1] && store_addr_thread[THREAD_W +: THREAD_W] == THREAD_W'(t));
      end
    end
  end

  assign commit_ready = ready_q;

endmodule
