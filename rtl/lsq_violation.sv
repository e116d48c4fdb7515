// Violation and trap records per thread, the violation port and the commit hold.
module lsq_violation
  import lsq_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  core_reset_next,     // the reset after this edge, for the port flops

  // FLUSH
  input  logic                                  flush_fire,          // transfers at this edge
  input  logic [THREAD_W-1:0]                   flush_thread,
  input  logic                                  flush_valid_q,       // the flush register, one edge later
  input  logic [THREAD_W-1:0]                   flush_thread_q,
  input  logic [LSN_W-1:0]                      flush_lsn_q,
  input  logic [SSN_W-1:0]                      flush_ssn_q,

  // COMMIT
  input  logic                                  commit_valid,
  input  logic [THREAD_W-1:0]                   commit_thread,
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

  // STORE ADDRESSES TRANSFERRING AT THIS EDGE
  input  logic [1:0]                            store_accept,
  input  logic [2*THREAD_W-1:0]                 store_accept_thread,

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
  localparam int WINDOW = 5;                       // edges after the flush register that slices may still flag dropped loads
  localparam int COMMIT_WINDOW = 16;                // most stores one commit may advance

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
  // Everything here runs behind the flush register: a record or an event in flight is
  // dropped one edge after the flush transferred.
  function automatic logic dropped(input logic [THREAD_W-1:0] thread, input logic [LSN_W-1:0] lsn,
                                   input logic fire, input logic [THREAD_W-1:0] boundary_thread,
                                   input logic [LSN_W-1:0] boundary);
    return fire && thread == boundary_thread && !lsn_before(lsn, boundary);
  endfunction

  // A store trap belongs to the store, so only a flush that drops the store clears it.
  function automatic logic trap_dropped(input logic [THREAD_W-1:0] thread, input logic [SSN_W-1:0] ssn,
                                        input logic fire, input logic [THREAD_W-1:0] boundary_thread,
                                        input logic [SSN_W-1:0] boundary);
    return fire && thread == boundary_thread && !ssn_before(ssn, boundary);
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
          search[i][p].valid <= from.valid && !dropped(from.thread, from.colour, flush_valid_q, flush_thread_q, flush_lsn_q);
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
                                       flush_valid_q, flush_thread_q, flush_lsn_q);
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

  // TRAPS PER THREAD, EDGE 2
  event_t [THREADS-1:0] trap_event;

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      event_t [3:0] traps;
      logic [2:0]   first;

      for (int p = 0; p < 2; p++) begin
        traps[p].valid = load_trap[p]
                      && load_thread[THREAD_W*p +: THREAD_W] == THREAD_W'(t)
                      && !dropped(THREAD_W'(t), load_lsn[LSN_W*p +: LSN_W], flush_valid_q, flush_thread_q, flush_lsn_q);
        traps[p].kind = VIOLATION_LOAD_TRAP;
        traps[p].lsn = load_lsn[LSN_W*p +: LSN_W];
        traps[p].ssn = '0;
        traps[2+p].valid = store_trap[p]
                        && store_thread[THREAD_W*p +: THREAD_W] == THREAD_W'(t)
                        && !trap_dropped(THREAD_W'(t), store_ssn[SSN_W*p +: SSN_W], flush_valid_q, flush_thread_q, flush_ssn_q);
        traps[2+p].kind = VIOLATION_STORE_TRAP;
        traps[2+p].lsn = store_lsn[LSN_W*p +: LSN_W];
        traps[2+p].ssn = store_ssn[SSN_W*p +: SSN_W];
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
  logic [THREADS-1:0][2:0]         window_count;
  logic [THREADS-1:0][LSN_W-1:0]   window_lsn;
  event_t [THREADS-1:0][1:0]       order_column;
  event_t [THREADS-1:0]            order_event;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      window_count <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (flush_valid_q && flush_thread_q == THREAD_W'(t)) begin
          window_count[t] <= 3'(WINDOW);
        end else if (window_count[t] != '0) begin
          window_count[t] <= window_count[t] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (flush_valid_q && flush_thread_q == THREAD_W'(t)) begin
        window_lsn[t] <= flush_lsn_q;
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
                            && !dropped(THREAD_W'(t), slice_event[s].lsn, flush_valid_q, flush_thread_q, flush_lsn_q)
                            && !(window_count[t] != '0 && !lsn_before(slice_event[s].lsn, window_lsn[t]));
      end
      for (int c = 0; c < 2; c++) begin
        column_kept[c] = order_column[t][c];
        column_kept[c].valid = order_column[t][c].valid
                            && !dropped(THREAD_W'(t), order_column[t][c].lsn, flush_valid_q, flush_thread_q, flush_lsn_q);
      end

      // the older column and its move to the head, all compares in parallel
      head = head_lsn[LSN_W*t +: LSN_W];
      pick_second = column_kept[1].valid && (!column_kept[0].valid || lsn_before(column_kept[1].lsn, column_kept[0].lsn));
      merged = pick_second ? column_kept[1] : column_kept[0];
      committed = pick_second ? lsn_before(column_kept[1].lsn, head) : lsn_before(column_kept[0].lsn, head);
      if (committed) begin
        merged.lsn = head;
        merged.valid = merged.valid && !dropped(THREAD_W'(t), head, flush_valid_q, flush_thread_q, flush_lsn_q);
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
                     ? trap_dropped(THREAD_W'(t), candidates[c].ssn, flush_valid_q, flush_thread_q, flush_ssn_q)
                     : dropped(THREAD_W'(t), candidates[c].lsn, flush_valid_q, flush_thread_q, flush_lsn_q));
      end
      incoming[t] = order_event[t].valid || store_event[t].valid || trap_event[t].valid;
      first = oldest(valid, order_matrix(candidates));
      record_kept[t] = first == 3'b100;
      record_next[t] = first[2] ? candidates[first[1:0]] : '0;
      record_next[t].valid = first[2];
    end
  end

  // REPORT CHOICE
  logic                    report_valid;
  logic [THREAD_W-1:0]     report_thread;
  logic                    report_taken;
  logic                    report_open;
  logic [THREADS-1:0]      eligible;
  logic [THREAD_W-1:0]     turn;
  logic                    choose;
  logic [THREAD_W-1:0]     chosen;
  logic                    report_load;

  assign report_taken = violation_valid && violation_ready;
  assign report_open = !report_valid || report_taken;

  // A record that a flush of this edge may clear is not offered; the flush only
  // vetoes the choice, so that it stays off the path to the report register.
  assign report_load = report_open && choose && !(flush_fire && flush_thread == chosen);

  // ONE REPORT PER THREAD UNTIL ITS FLUSH
  // After a report of a thread transfers, the thread's next report waits for the flush
  // that answers it, so a report never meets the flush of the one before. A report whose
  // record a flush cleared while it was offered needs no answer.
  logic [THREADS-1:0] answer_wait;
  logic               report_flushed;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      answer_wait <= '0;
      report_flushed <= 1'b0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (flush_valid_q && flush_thread_q == THREAD_W'(t)) begin
          answer_wait[t] <= 1'b0;
        end else if (report_taken && report_thread == THREAD_W'(t)) begin
          answer_wait[t] <= !report_flushed;
        end
      end
      if (report_load) begin
        report_flushed <= 1'b0;
      end else if (report_valid && flush_valid_q && flush_thread_q == report_thread) begin
        report_flushed <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      eligible[t] = record_kept[t]
                 && !incoming[t]
                 && !record_reported[t]
                 && !record_offered[t]
                 && !answer_wait[t]
                 && !(report_valid && report_thread == THREAD_W'(t));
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

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      record <= '0;
      record_reported <= '0;
      record_offered <= '0;
      report_valid <= 1'b0;
      turn <= '0;
    end else begin
      record <= record_next;
      for (int t = 0; t < THREADS; t++) begin
        if (!record_kept[t]) begin
          record_reported[t] <= 1'b0;
          record_offered[t] <= 1'b0;
        end else if (report_taken && report_thread == THREAD_W'(t) && record_offered[t]) begin
          record_reported[t] <= 1'b1;
          record_offered[t] <= 1'b0;
        end else if (report_load && chosen == THREAD_W'(t)) begin
          record_offered[t] <= 1'b1;
        end
      end
      // the port closes at the edge that puts the logic into reset
      if (core_reset_next) begin
        report_valid <= 1'b0;
      end else if (report_open) begin
        report_valid <= report_load;
        if (report_load) begin
          turn <= chosen + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (report_open) begin
      report_thread <= chosen;
      violation_kind <= record[chosen].kind;
      violation_lsn <= record[chosen].lsn;
      violation_ssn <= record[chosen].ssn;
      violation_trap_type <= record[chosen].kind[1] ? TRAP_NOT_ALIGNED : 8'h00;
    end
  end

  assign violation_valid = report_valid;
  assign violation_thread = report_thread;

  // COMMIT HOLD
  // A commit offer is answered no earlier than the second edge after it appears: the
  // first edge arms the hold and the second takes the ordering queue's tail count.
  localparam logic [1:0] HOLD_IDLE = 2'd0;
  localparam logic [1:0] HOLD_OFFERED = 2'd1;
  localparam logic [1:0] HOLD_COUNTED = 2'd2;

  logic [THREADS-1:0][1:0]  hold_state;
  logic [THREADS-1:0][7:0]  hold_tail;
  logic [THREADS-1:0]       pending;
  logic [THREADS-1:0]       ready_q;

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
                  || (store_accept[p] && store_accept_thread[THREAD_W*p +: THREAD_W] == THREAD_W'(t))
                  || (load_trap[p] && load_thread[THREAD_W*p +: THREAD_W] == THREAD_W'(t))
                  || (store_trap[p] && store_thread[THREAD_W*p +: THREAD_W] == THREAD_W'(t));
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
      hold_state <= '0;
      ready_q <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        logic offered;
        logic fire;
        logic [7:0] tail;
        logic       searching;

        offered = commit_valid && commit_thread == THREAD_W'(t);
        fire = offered && commit_ready[t];
        tail = (hold_state[t] == HOLD_COUNTED) ? hold_tail[t] : order_tail;
        searching = 8'(order_reported - tail) >= 8'd128;
        if (!offered || fire) begin
          hold_state[t] <= HOLD_IDLE;
          ready_q[t] <= 1'b0;
        end else begin
          if (hold_state[t] == HOLD_IDLE) begin
            hold_state[t] <= HOLD_OFFERED;
          end else begin
            hold_state[t] <= HOLD_COUNTED;
          end
          ready_q[t] <= hold_state[t] != HOLD_IDLE && !searching && !pending[t] && !core_reset_next;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (hold_state[t] == HOLD_OFFERED) begin
        hold_tail[t] <= order_tail;
      end
    end
  end

  assign commit_ready = ready_q;

endmodule
