// Port registers of the dispatch, commit, flush and violation ports, next to their pins.
module lsq_west_port
  import lsq_pkg::*;
#(
  parameter int ROOM_STEPS = 13                               // room of 4 to 16 entries, in steps of one
)
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  core_reset_next,   // the reset after this edge, for the port flops

  // DISPATCH PORT
  input  logic                                  dispatch_valid,
  input  logic [THREAD_W-1:0]                   dispatch_thread,
  input  logic [3:0]                            dispatch_op_valid,
  input  logic [3:0]                            dispatch_op_store,
  input  logic [4*KIND_W-1:0]                   dispatch_op_kind,
  output logic [THREADS-1:0]                    dispatch_ready,
  output logic [3:0]                            dispatch_load_free,
  output logic [3:0]                            dispatch_store_free,
  output logic [4*LOAD_ENTRY_W-1:0]             dispatch_load_entry,
  output logic [4*STORE_ENTRY_W-1:0]            dispatch_store_entry,

  // COMMIT PORT
  input  logic                                  commit_valid,
  output logic [THREADS-1:0]                    commit_ready,
  input  logic [THREAD_W-1:0]                   commit_thread,
  input  logic [LSN_W-1:0]                      commit_lsn,
  input  logic [SSN_W-1:0]                      commit_ssn,

  // FLUSH PORT
  input  logic                                  flush_valid,
  output logic [THREADS-1:0]                    flush_ready,
  input  logic [THREAD_W-1:0]                   flush_thread,
  input  logic [LSN_W-1:0]                      flush_lsn,
  input  logic [SSN_W-1:0]                      flush_ssn,

  // VIOLATION PORT
  output logic                                  violation_valid,
  input  logic                                  violation_ready,
  output logic [THREAD_W-1:0]                   violation_thread,
  output logic [1:0]                            violation_kind,
  output logic [LSN_W-1:0]                      violation_lsn,
  output logic [SSN_W-1:0]                      violation_ssn,
  output logic [7:0]                            violation_trap_type,

  // DISPATCH TAKEN AT THE LAST EDGE
  output logic                                  dispatch_done,
  output logic [THREAD_W-1:0]                   dispatch_thread_q,
  output logic [3:0]                            dispatch_op_valid_q,
  output logic [3:0]                            dispatch_op_store_q,
  output logic [4*KIND_W-1:0]                   dispatch_op_kind_q,
  output logic [SLICE_W-1:0]                    dispatch_rotate_q, // slice of slot 0

  // RESERVED ENTRIES AND ROOM, FROM ALLOCATION REGISTERS
  input  logic [SLICES*3-1:0]                   load_reserve_valid,
  input  logic [SLICES*3*LOAD_INDEX_W-1:0]      load_reserve,
  input  logic [SLICES*3-1:0]                   store_reserve_valid,
  input  logic [SLICES*3*STORE_INDEX_W-1:0]     store_reserve,
  input  logic [THREADS*ROOM_STEPS-1:0]         load_room,         // bit j: room for 4 + j loads
  input  logic [THREADS*ROOM_STEPS-1:0]         store_room,

  // COMMIT TAKEN AT THE LAST EDGE
  output logic                                  commit_offer_q,    // an offer, taken or not
  output logic                                  commit_done,
  output logic [THREAD_W-1:0]                   commit_thread_q,
  output logic [LSN_W-1:0]                      commit_lsn_q,
  output logic [SSN_W-1:0]                      commit_ssn_q,
  input  logic [THREADS-1:0]                    commit_open,       // from the violation unit's registers

  // FLUSH
  output logic [THREADS-1:0]                    flush_fire,        // transfers at this edge
  output logic                                  flush_done,        // transferred at the last edge
  output logic [THREADS-1:0]                    flush_done_threads,
  output logic [THREAD_W-1:0]                   flush_thread_q,
  output logic [LSN_W-1:0]                      flush_lsn_q,
  output logic [SSN_W-1:0]                      flush_ssn_q,

  // REPORTS FROM THE VIOLATION UNIT
  input  logic                                  report_push,
  input  logic [THREAD_W-1:0]                   report_thread,
  input  logic [1:0]                            report_kind,
  input  logic [LSN_W-1:0]                      report_lsn,
  input  logic [SSN_W-1:0]                      report_ssn,
  output logic                                  report_pop,        // the register emptied at the last edge
  output logic                                  report_taken,      // by a transfer
  output logic                                  report_flushed     // by a transfer that met a flush of its thread
);

  localparam int FLUSH_HOLD = 7;

  // DISPATCH CAPTURE
  logic [THREADS-1:0]       dispatch_ready_q;
  logic                     dispatch_fire;
  logic [SLICE_W-1:0]       rotate;
  logic [2:0]               load_count_q;
  logic [2:0]               store_count_q;
  logic                     prior_done;
  logic [THREAD_W-1:0]      prior_thread;
  logic [2:0]               prior_load_count;
  logic [2:0]               prior_store_count;

  assign dispatch_fire = dispatch_valid && dispatch_ready_q[dispatch_thread];

  // The counts are taken from the captured group, so that no input reaches an adder.
  always_comb begin
    load_count_q = '0;
    store_count_q = '0;
    for (int k = 0; k < 4; k++) begin
      load_count_q = load_count_q + 3'(dispatch_op_valid_q[k] && !dispatch_op_store_q[k]);
      store_count_q = store_count_q + 3'(dispatch_op_valid_q[k] && dispatch_op_store_q[k]);
    end
  end

  always_ff @(posedge core_clk) begin
    dispatch_thread_q <= dispatch_thread;
    dispatch_op_valid_q <= dispatch_op_valid;
    dispatch_op_store_q <= dispatch_op_store;
    dispatch_op_kind_q <= dispatch_op_kind;
    dispatch_rotate_q <= rotate;
    prior_thread <= dispatch_thread_q;
    prior_load_count <= load_count_q;
    prior_store_count <= store_count_q;
    if (core_reset) begin
      dispatch_done <= 1'b0;
      prior_done <= 1'b0;
      rotate <= '0;
    end else begin
      dispatch_done <= dispatch_fire;
      prior_done <= dispatch_done;
      rotate <= dispatch_fire ? rotate + 1'b1 : rotate;
    end
  end

  // OFFERED ENTRIES
  // The reserve registers already hold the entries of the next two dispatches of every
  // slice, so the offer is a select by the dispatch of the last edge and by this one.
  // An entry that refills an empty reserve place is offered one cycle later. A load
  // reserve moves on at every dispatch, a store reserve only when its slice took a store.
  logic [SLICES-1:0]                         store_done;        // the dispatch of the last edge took a store here
  logic [3:0]                                store_slot;        // slot k of this edge's group holds a store
  logic [SLICES-1:0][1:0]                    load_place_valid;
  logic [SLICES-1:0][1:0][LOAD_INDEX_W-1:0]  load_place;
  logic [SLICES-1:0][1:0]                    store_place_valid;
  logic [SLICES-1:0][1:0][STORE_INDEX_W-1:0] store_place;

  assign store_slot = dispatch_op_valid & dispatch_op_store;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [SLICE_W-1:0] slot;

      slot = SLICE_W'(s) - dispatch_rotate_q;
      store_done[s] = dispatch_done && dispatch_op_valid_q[slot] && dispatch_op_store_q[slot];
      for (int r = 0; r < 2; r++) begin
        int from;

        from = dispatch_done ? 3 * s + r + 1 : 3 * s + r;
        load_place_valid[s][r] = load_reserve_valid[from];
        load_place[s][r] = load_reserve[LOAD_INDEX_W*from +: LOAD_INDEX_W];
        from = store_done[s] ? 3 * s + r + 1 : 3 * s + r;
        store_place_valid[s][r] = store_reserve_valid[from];
        store_place[s][r] = store_reserve[STORE_INDEX_W*from +: STORE_INDEX_W];
      end
    end
  end

  // Each slot keeps both offers, the one that follows a dispatch at this edge and the one that
  // follows none, and the dispatch taken at this edge chooses between them after it, so that the
  // dispatch inputs meet one register each instead of the entry choice.
  logic                                 offer_fire_q;          // a dispatch transferred at the last edge
  logic [3:0][LOAD_ENTRY_W:0]           load_moved_q;          // {free, entry}
  logic [3:0][LOAD_ENTRY_W:0]           load_kept_q;
  logic [3:0][1:0][STORE_ENTRY_W:0]     store_moved_q;         // by the step
  logic [3:0][STORE_ENTRY_W:0]          store_kept_q;

  // In reset the reserves hold entries 0 to 2 and nothing fires, so the offers reset with them.
  // After a dispatch, slot k meets the slice that slot k + 1 of the group went to.
  always_ff @(posedge core_clk) begin
    offer_fire_q <= dispatch_fire;
    for (int k = 0; k < 4; k++) begin
      logic [SLICE_W-1:0] moved;
      logic [SLICE_W-1:0] kept;

      moved = rotate + SLICE_W'(k + 1);
      kept = rotate + SLICE_W'(k);
      load_moved_q[k] <= {load_place_valid[moved][1], load_place[moved][1], moved};
      load_kept_q[k] <= {load_place_valid[kept][0], load_place[kept][0], kept};
      for (int r = 0; r < 2; r++) begin
        store_moved_q[k][r] <= {store_place_valid[moved][r], store_place[moved][r], moved};
      end
      store_kept_q[k] <= {store_place_valid[kept][0], store_place[kept][0], kept};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic                   step;
      logic [LOAD_ENTRY_W:0]  load_offer;
      logic [STORE_ENTRY_W:0] store_offer;

      step = dispatch_op_valid_q[(k + 1) % 4] && dispatch_op_store_q[(k + 1) % 4];
      load_offer = offer_fire_q ? load_moved_q[k] : load_kept_q[k];
      store_offer = offer_fire_q ? store_moved_q[k][step] : store_kept_q[k];
      dispatch_load_free[k] = load_offer[LOAD_ENTRY_W];
      dispatch_load_entry[LOAD_ENTRY_W*k +: LOAD_ENTRY_W] = load_offer[LOAD_ENTRY_W-1:0];
      dispatch_store_free[k] = store_offer[STORE_ENTRY_W];
      dispatch_store_entry[STORE_ENTRY_W*k +: STORE_ENTRY_W] = store_offer[STORE_ENTRY_W-1:0];
    end
  end

  // DISPATCH READY
  // The room registers count every dispatch up to two edges ago. The dispatches of the
  // last edge and of this one are known here, and a dispatch at this edge counts as four.
  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      logic [3:0] loads_ahead;
      logic [3:0] stores_ahead;

      loads_ahead = dispatch_ready_q[t] ? 4'd4 : 4'd0;
      stores_ahead = dispatch_ready_q[t] ? 4'd4 : 4'd0;
      if (dispatch_done && dispatch_thread_q == THREAD_W'(t)) begin
        loads_ahead = loads_ahead + 4'(load_count_q);
        stores_ahead = stores_ahead + 4'(store_count_q);
      end
      if (prior_done && prior_thread == THREAD_W'(t)) begin
        loads_ahead = loads_ahead + 4'(prior_load_count);
        stores_ahead = stores_ahead + 4'(prior_store_count);
      end
      dispatch_ready_q[t] <= !core_reset_next
                          && (core_reset ? load_room[ROOM_STEPS*t] && store_room[ROOM_STEPS*t]
                                         : load_room[ROOM_STEPS*t + int'(loads_ahead)]
                                           && store_room[ROOM_STEPS*t + int'(stores_ahead)]);
    end
  end

  assign dispatch_ready = dispatch_ready_q;

  // FLUSH CAPTURE AND READY
  logic [THREADS-1:0]       flush_ready_q;
  logic [THREADS-1:0][3:0]  flush_hold;
  logic [THREADS-1:0]       flush_at;          // a flush of thread t is offered at this edge

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      flush_at[t] = flush_valid && flush_thread == THREAD_W'(t);
      flush_fire[t] = flush_at[t] && flush_ready_q[t];
    end
  end

  always_ff @(posedge core_clk) begin
    flush_thread_q <= flush_thread;
    flush_lsn_q <= flush_lsn;
    flush_ssn_q <= flush_ssn;
    if (core_reset) begin
      flush_done <= 1'b0;
      flush_done_threads <= '0;
      flush_hold <= '0;
    end else begin
      flush_done <= |flush_fire;
      flush_done_threads <= flush_fire;
      for (int t = 0; t < THREADS; t++) begin
        if (flush_done_threads[t]) begin
          flush_hold[t] <= 4'(FLUSH_HOLD);
        end else if (flush_hold[t] != '0) begin
          flush_hold[t] <= flush_hold[t] - 1'b1;
        end
      end
    end
  end

  // The port closes at the edge that puts the logic into reset.
  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      flush_ready_q[t] <= !core_reset_next
                       && (core_reset || (!flush_done_threads[t] && flush_hold[t] <= 4'd1))
                       && !flush_fire[t];
    end
  end

  assign flush_ready = flush_ready_q;

  // COMMIT CAPTURE AND READY
  // The violation unit sees a commit and a flush one edge late and its open register
  // lags one more edge, so both close the port here until it has caught up.
  logic [THREADS-1:0] commit_ready_q;
  logic               commit_fire;

  assign commit_fire = commit_valid && commit_ready_q[commit_thread];

  always_ff @(posedge core_clk) begin
    commit_thread_q <= commit_thread;
    commit_lsn_q <= commit_lsn;
    commit_ssn_q <= commit_ssn;
    if (core_reset) begin
      commit_offer_q <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      commit_offer_q <= commit_valid;
      commit_done <= commit_fire;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      commit_ready_q[t] <= !core_reset && !core_reset_next
                        && commit_open[t]
                        && !(commit_valid && commit_thread == THREAD_W'(t) && commit_ready_q[t])
                        && !(commit_done && commit_thread_q == THREAD_W'(t))
                        && !(flush_at[t] && flush_ready_q[t])
                        && !flush_done_threads[t]
                        && flush_hold[t] == '0;
    end
  end

  assign commit_ready = commit_ready_q;

  // REPORT REGISTER
  // The violation unit pushes a report only while this register is empty and it has
  // seen the last one leave. A flush of the report's thread withdraws it at the edge the
  // flush transfers, and drops a report that arrives with a flush of its thread not yet
  // known to the violation unit. Every report that leaves is booked back one edge later.
  logic                     report_valid;
  logic [THREAD_W-1:0]      report_thread_q;
  logic [THREADS-1:0]       flush_prior_threads;   // the flush of two edges ago
  logic                     taken;
  logic                     withdrawn;
  logic                     refused;

  // The flush, commit and violation inputs come late in the cycle and are the last to meet
  // each report register: the terms of the registers alone are formed first, for each thread,
  // and the flush of this edge then only selects among them.
  logic [THREADS-1:0]       push_open;             // the pushed report's thread, open to a flush
  logic [THREADS-1:0]       held_open;             // the held report's thread, open to a flush
  logic                     push_flushed;          // the flush of this edge meets the pushed report
  logic                     held_flushed;          // the flush of this edge meets the held report
  logic                     push_late;             // the pushed report's thread flushed one or two edges ago

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      push_open[t] = report_thread == THREAD_W'(t) && flush_ready_q[t];
      held_open[t] = report_thread_q == THREAD_W'(t) && flush_ready_q[t];
    end
  end

  assign push_flushed = |(flush_at & push_open);
  assign held_flushed = |(flush_at & held_open);
  assign push_late = flush_done_threads[report_thread] || flush_prior_threads[report_thread];
  assign taken = report_valid && violation_ready;
  assign withdrawn = report_valid && !violation_ready && held_flushed;
  assign refused = report_push && (push_flushed || push_late);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flush_prior_threads <= '0;
      report_valid <= 1'b0;
      report_pop <= 1'b0;
      report_taken <= 1'b0;
      report_flushed <= 1'b0;
    end else begin
      flush_prior_threads <= flush_done_threads;
      // a held report stays unless the core takes it or a flush of its thread withdraws it
      report_valid <= report_push ? !core_reset_next && !push_late && !push_flushed
                                  : report_valid && !core_reset_next && !violation_ready && !held_flushed;
      report_pop <= taken || withdrawn || refused;
      report_taken <= taken;
      report_flushed <= taken && held_flushed;
    end
  end

  always_ff @(posedge core_clk) begin
    if (report_push) begin
      report_thread_q <= report_thread;
      violation_kind <= report_kind;
      violation_lsn <= report_lsn;
      violation_ssn <= report_ssn;
      violation_trap_type <= report_kind[1] ? TRAP_NOT_ALIGNED : 8'h00;
    end
  end

  assign violation_valid = report_valid;
  assign violation_thread = report_thread_q;

  // CHECKS
`ifndef SYNTHESIS
  // The checks wait for a first reset, because a random start can hold the reset register at 0.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clk) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_armed && !core_reset) begin
      push_into_empty: assert (!report_push || !report_valid);
    end
  end
`endif

endmodule
