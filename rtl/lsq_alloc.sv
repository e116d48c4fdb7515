// Dispatch, sequence numbers, commit heads, flush and the free entries of every slice.
module lsq_alloc
  import lsq_pkg::*;
#(
  parameter int ROOM_STEPS = 13
)
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  core_reset_next,   // the reset after this edge, for the checks

  // CONFIGURATION
  input  logic [THREADS*9-1:0]                  load_limit,
  input  logic [THREADS*8-1:0]                  store_limit,

  // DISPATCH TAKEN AT THE LAST EDGE
  input  logic                                  dispatch_done,
  input  logic [THREAD_W-1:0]                   dispatch_thread_q,
  input  logic [3:0]                            dispatch_op_valid_q,
  input  logic [3:0]                            dispatch_op_store_q,
  input  logic [4*KIND_W-1:0]                   dispatch_op_kind_q,
  input  logic [SLICE_W-1:0]                    dispatch_rotate_q, // slice of slot 0

  // RESERVED ENTRIES AND ROOM, FOR THE DISPATCH PORT
  output logic [SLICES*3-1:0]                   reserve_load_valid,
  output logic [SLICES*3*LOAD_INDEX_W-1:0]      reserve_load,
  output logic [SLICES*3-1:0]                   reserve_store_valid,
  output logic [SLICES*3*STORE_INDEX_W-1:0]     reserve_store,
  output logic [THREADS*ROOM_STEPS-1:0]         load_room,         // bit j: room for 4 + j loads
  output logic [THREADS*ROOM_STEPS-1:0]         store_room,

  // COMMIT TAKEN AT THE LAST EDGE
  input  logic                                  commit_done,
  input  logic [THREAD_W-1:0]                   commit_thread_q,
  input  logic [LSN_W-1:0]                      commit_lsn_q,
  input  logic [SSN_W-1:0]                      commit_ssn_q,

  // FLUSH TAKEN AT THE LAST EDGE
  input  logic                                  flush_done,
  input  logic [THREADS-1:0]                    flush_done_threads,
  input  logic [THREAD_W-1:0]                   flush_thread_q,
  input  logic [LSN_W-1:0]                      flush_lsn_q,
  input  logic [SSN_W-1:0]                      flush_ssn_q,

  // THREAD STATE
  output logic [THREADS*LSN_W-1:0]              head_lsn,          // load commit heads
  output logic [THREADS*SSN_W-1:0]              head_ssn,          // store commit heads
  output logic [THREADS-1:0]                    exempt_enable,

  // FLUSH REGISTER TO THE SLICES
  output logic                                  slice_flush_valid,
  output logic [THREAD_W-1:0]                   slice_flush_thread,
  output logic [LSN_W-1:0]                      slice_flush_lsn,
  output logic [SSN_W-1:0]                      slice_flush_ssn,

  // ALLOCATION TO THE SLICES
  output logic [SLICES-1:0]                     alloc_load_valid,
  output logic [SLICES*LOAD_INDEX_W-1:0]        alloc_load_index,
  output logic [SLICES*THREAD_W-1:0]            alloc_load_thread,
  output logic [SLICES*LSN_W-1:0]               alloc_load_lsn,
  output logic [SLICES-1:0]                     alloc_store_valid,
  output logic [SLICES*STORE_INDEX_W-1:0]       alloc_store_index,
  output logic [SLICES*THREAD_W-1:0]            alloc_store_thread,
  output logic [SLICES*SSN_W-1:0]               alloc_store_ssn,
  output logic [SLICES*KIND_W-1:0]              alloc_store_kind,

  // FREED ENTRIES
  input  logic [SLICES*LOAD_ENTRIES-1:0]        load_freed,
  input  logic [SLICES*STORE_ENTRIES-1:0]       store_dropped,
  input  logic [SLICES*THREADS-1:0]             store_atomic,
  input  logic [1:0]                            release_valid,
  input  logic [2*STORE_ENTRY_W-1:0]            release_entry,
  input  logic [THREADS-1:0]                    atomic_pending,
  input  logic [7:0]                            order_tail,
  input  logic [7:0]                            order_reported
);

  localparam int LOAD_LIMIT_W = 9;
  localparam int STORE_LIMIT_W = 8;
  localparam int ATOMIC_HOLD = 7;             // dispatch to the slices' atomic flags, with margin

  // FIRST FREE ENTRY
  function automatic logic [LOAD_INDEX_W:0] first_load(input logic [LOAD_ENTRIES-1:0] vector);
    logic [LOAD_INDEX_W:0] found;
    found = '0;
    for (int i = LOAD_ENTRIES - 1; i >= 0; i--) begin
      if (vector[i]) begin
        found = {1'b1, LOAD_INDEX_W'(i)};
      end
    end
    return found;
  endfunction

  function automatic logic [STORE_INDEX_W:0] first_store(input logic [STORE_ENTRIES-1:0] vector);
    logic [STORE_INDEX_W:0] found;
    found = '0;
    for (int i = STORE_ENTRIES - 1; i >= 0; i--) begin
      if (vector[i]) begin
        found = {1'b1, STORE_INDEX_W'(i)};
      end
    end
    return found;
  endfunction

  // THREAD STATE
  logic [THREADS-1:0][LSN_W-1:0]   next_lsn;
  logic [THREADS-1:0][SSN_W-1:0]   next_ssn;
  logic [THREADS-1:0][LSN_W-1:0]   head_lsn_q;
  logic [THREADS-1:0][SSN_W-1:0]   head_ssn_q;
  logic [THREADS-1:0][SSN_W-1:0]   released_ssn;       // stores handed back by the buffer
  logic [THREADS-1:0][2:0]         atomic_hold;
  logic [THREADS-1:0]              exempt_q;

  // SLOTS OF THE GROUP
  logic [3:0]                   slot_load;
  logic [3:0]                   slot_store;
  logic [3:0][2:0]              loads_before;
  logic [3:0][2:0]              stores_before;
  logic [2:0]                   load_count;
  logic [2:0]                   store_count;

  assign slot_load = dispatch_op_valid_q & ~dispatch_op_store_q;
  assign slot_store = dispatch_op_valid_q & dispatch_op_store_q;

  always_comb begin
    load_count = '0;
    store_count = '0;
    for (int k = 0; k < 4; k++) begin
      loads_before[k] = load_count;
      stores_before[k] = store_count;
      load_count = load_count + 3'(slot_load[k]);
      store_count = store_count + 3'(slot_store[k]);
    end
  end

  // SEQUENCE NUMBER BASE
  // A flush of the dispatching thread at the same edge goes first.
  logic              flush_same;
  logic [LSN_W-1:0]  lsn_base;
  logic [SSN_W-1:0]  ssn_base;

  assign flush_same = flush_done && flush_thread_q == dispatch_thread_q;
  assign lsn_base = flush_same ? flush_lsn_q : next_lsn[dispatch_thread_q];
  assign ssn_base = flush_same ? flush_ssn_q : next_ssn[dispatch_thread_q];

  // PER-THREAD COUNTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      next_lsn <= '0;
      next_ssn <= '0;
      head_lsn_q <= '0;
      head_ssn_q <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        logic flush_this;
        logic dispatch_this;

        flush_this = flush_done_threads[t];
        dispatch_this = dispatch_done && dispatch_thread_q == THREAD_W'(t);

        if (dispatch_this) begin
          next_lsn[t] <= lsn_base + LSN_W'(load_count);
          next_ssn[t] <= ssn_base + SSN_W'(store_count);
        end else if (flush_this) begin
          next_lsn[t] <= flush_lsn_q;
          next_ssn[t] <= flush_ssn_q;
        end

        if (commit_done && commit_thread_q == THREAD_W'(t)) begin
          head_lsn_q[t] <= commit_lsn_q;
          head_ssn_q[t] <= commit_ssn_q;
        end
      end
    end
  end

  // SLICE OF EACH SLOT AT THE LAST EDGE
  // Slot k went to slice (r + k) mod 4, so slice s served slot (s - r) mod 4.
  logic [SLICES-1:0][1:0] slice_slot;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_slot[s] = 2'(s) - dispatch_rotate_q;
    end
  end

  // FREE VECTORS AND RESERVED ENTRIES
  // Each slice keeps three free entries in reserve, in order. Without a dispatch in the
  // port register the first is offered. With one, the first is the entry that dispatch
  // was offered and the second is offered now. The port register tells whether the first
  // was taken, and the reserve then moves on by one and refills its first empty place from
  // the free vector. A load entry that was offered and not taken goes back to the pool.
  // A store entry stays in front until a store takes it, so that an entry released into
  // an empty reserve is not passed over by dispatches without a store in its slice.
  // A dispatch at this edge only picks which reserved entry the offer registers show.
  logic [SLICES-1:0][LOAD_ENTRIES-1:0]       load_free;
  logic [SLICES-1:0][STORE_ENTRIES-1:0]      store_free;
  logic [SLICES-1:0][LOAD_ENTRIES-1:0]       load_freed_q;
  logic [SLICES-1:0][STORE_ENTRIES-1:0]      store_dropped_q;
  logic [SLICES-1:0][2:0]                    load_reserve_valid;
  logic [SLICES-1:0][2:0][LOAD_INDEX_W-1:0]  load_reserve;
  logic [SLICES-1:0][2:0]                    store_reserve_valid;
  logic [SLICES-1:0][2:0][STORE_INDEX_W-1:0] store_reserve;
  logic [SLICES-1:0][2:0]                    load_next_valid;
  logic [SLICES-1:0][2:0][LOAD_INDEX_W-1:0]  load_next;
  logic [SLICES-1:0][2:0]                    store_next_valid;
  logic [SLICES-1:0][2:0][STORE_INDEX_W-1:0] store_next;
  logic [SLICES-1:0]                         load_take;
  logic [SLICES-1:0]                         store_take;
  logic [SLICES-1:0][STORE_ENTRIES-1:0]      released;

  always_comb begin
    released = '0;
    for (int r = 0; r < 2; r++) begin
      if (release_valid[r]) begin
        released[release_entry[STORE_ENTRY_W*r +: SLICE_W]][release_entry[STORE_ENTRY_W*r+SLICE_W +: STORE_INDEX_W]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      load_take[s] = dispatch_done && slot_load[slice_slot[s]] && load_reserve_valid[s][0];
      store_take[s] = dispatch_done && slot_store[slice_slot[s]] && store_reserve_valid[s][0];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : slice_free
    logic [LOAD_ENTRIES-1:0]  load_search;
    logic [STORE_ENTRIES-1:0] store_search;
    logic [LOAD_INDEX_W:0]    load_refill;
    logic [STORE_INDEX_W:0]   store_refill;

    // free entries that are not in reserve
    always_comb begin
      load_search = load_free[s];
      store_search = store_free[s];
      for (int r = 0; r < 3; r++) begin
        if (load_reserve_valid[s][r]) begin
          load_search[load_reserve[s][r]] = 1'b0;
        end
        if (store_reserve_valid[s][r]) begin
          store_search[store_reserve[s][r]] = 1'b0;
        end
      end
    end

    assign load_refill = first_load(load_search);
    assign store_refill = first_store(store_search);

    // the valid entries stay in front, so the refill goes to the first empty place
    always_comb begin
      logic [2:0][LOAD_INDEX_W:0]  load_kept;
      logic [2:0][STORE_INDEX_W:0] store_kept;

      for (int r = 0; r < 3; r++) begin
        load_kept[r] = {load_reserve_valid[s][r], load_reserve[s][r]};
        store_kept[r] = {store_reserve_valid[s][r], store_reserve[s][r]};
      end
      if (dispatch_done) begin
        load_kept = {(LOAD_INDEX_W+1)'(0), load_kept[2], load_kept[1]};
      end
      if (store_take[s]) begin
        store_kept = {(STORE_INDEX_W+1)'(0), store_kept[2], store_kept[1]};
      end
      for (int r = 2; r >= 0; r--) begin
        if (!load_kept[r][LOAD_INDEX_W] && (r == 0 || load_kept[r-1][LOAD_INDEX_W])) begin
          load_kept[r] = load_refill;
        end
        if (!store_kept[r][STORE_INDEX_W] && (r == 0 || store_kept[r-1][STORE_INDEX_W])) begin
          store_kept[r] = store_refill;
        end
      end
      for (int r = 0; r < 3; r++) begin
        {load_next_valid[s][r], load_next[s][r]} = load_kept[r];
        {store_next_valid[s][r], store_next[s][r]} = store_kept[r];
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        load_free[s] <= '1;
        store_free[s] <= '1;
        load_freed_q[s] <= '0;
        store_dropped_q[s] <= '0;
        load_reserve_valid[s] <= '1;
        store_reserve_valid[s] <= '1;
        for (int r = 0; r < 3; r++) begin
          load_reserve[s][r] <= LOAD_INDEX_W'(r);
          store_reserve[s][r] <= STORE_INDEX_W'(r);
        end
      end else begin
        load_free[s] <= (load_free[s] & ~(LOAD_ENTRIES'(load_take[s]) << load_reserve[s][0])) | load_freed_q[s];
        store_free[s] <= (store_free[s] & ~(STORE_ENTRIES'(store_take[s]) << store_reserve[s][0]))
                       | store_dropped_q[s] | released[s];
        load_freed_q[s] <= load_freed[LOAD_ENTRIES*s +: LOAD_ENTRIES];
        store_dropped_q[s] <= store_dropped[STORE_ENTRIES*s +: STORE_ENTRIES];
        load_reserve_valid[s] <= load_next_valid[s];
        load_reserve[s] <= load_next[s];
        store_reserve_valid[s] <= store_next_valid[s];
        store_reserve[s] <= store_next[s];
      end
    end
  end

  // RESERVES FOR THE DISPATCH PORT
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < 3; r++) begin
        reserve_load_valid[3*s+r] = load_reserve_valid[s][r];
        reserve_load[LOAD_INDEX_W*(3*s+r) +: LOAD_INDEX_W] = load_reserve[s][r];
        reserve_store_valid[3*s+r] = store_reserve_valid[s][r];
        reserve_store[STORE_INDEX_W*(3*s+r) +: STORE_INDEX_W] = store_reserve[s][r];
      end
    end
  end

  // ALLOCATION REGISTERS
  logic [SLICES-1:0]                     alloc_load_valid_q;
  logic [SLICES-1:0][LOAD_INDEX_W-1:0]   alloc_load_index_q;
  logic [SLICES-1:0][THREAD_W-1:0]       alloc_load_thread_q;
  logic [SLICES-1:0][LSN_W-1:0]          alloc_load_lsn_q;
  logic [SLICES-1:0]                     alloc_store_valid_q;
  logic [SLICES-1:0][STORE_INDEX_W-1:0]  alloc_store_index_q;
  logic [SLICES-1:0][THREAD_W-1:0]       alloc_store_thread_q;
  logic [SLICES-1:0][SSN_W-1:0]          alloc_store_ssn_q;
  logic [SLICES-1:0][KIND_W-1:0]         alloc_store_kind_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      alloc_load_valid_q <= '0;
      alloc_store_valid_q <= '0;
    end else begin
      alloc_load_valid_q <= load_take;
      alloc_store_valid_q <= store_take;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      alloc_load_index_q[s] <= load_reserve[s][0];
      alloc_load_thread_q[s] <= dispatch_thread_q;
      alloc_load_lsn_q[s] <= lsn_base + LSN_W'(loads_before[slice_slot[s]]);
      alloc_store_index_q[s] <= store_reserve[s][0];
      alloc_store_thread_q[s] <= dispatch_thread_q;
      alloc_store_ssn_q[s] <= ssn_base + SSN_W'(stores_before[slice_slot[s]]);
      alloc_store_kind_q[s] <= dispatch_op_kind_q[KIND_W*slice_slot[s] +: KIND_W];
    end
  end

  assign alloc_load_valid = alloc_load_valid_q;
  assign alloc_load_index = alloc_load_index_q;
  assign alloc_load_thread = alloc_load_thread_q;
  assign alloc_load_lsn = alloc_load_lsn_q;
  assign alloc_store_valid = alloc_store_valid_q;
  assign alloc_store_index = alloc_store_index_q;
  assign alloc_store_thread = alloc_store_thread_q;
  assign alloc_store_ssn = alloc_store_ssn_q;
  assign alloc_store_kind = alloc_store_kind_q;

  // FLUSH REGISTER
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slice_flush_valid <= 1'b0;
    end else begin
      slice_flush_valid <= flush_done;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_flush_thread <= flush_thread_q;
    slice_flush_lsn <= flush_lsn_q;
    slice_flush_ssn <= flush_ssn_q;
  end

  // STORE OWNERS
  // The buffer releases entries without a thread, so the top keeps each store entry's
  // thread to count what every thread still holds.
  logic [SLICES-1:0][STORE_ENTRIES-1:0][THREAD_W-1:0] store_owner;
  logic [1:0]                                         release_seen;
  logic [1:0][THREAD_W-1:0]                           release_owner;
  logic [THREADS-1:0][1:0]                            release_count;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (store_take[s]) begin
        store_owner[s][store_reserve[s][0]] <= dispatch_thread_q;
      end
    end
  end

  // The owner is looked up in one cycle and counted in the next. An entry is not given
  // out again before the release has freed it, so its owner still stands at the lookup.
  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 2; r++) begin
      release_owner[r] <= store_owner[release_entry[STORE_ENTRY_W*r +: SLICE_W]][release_entry[STORE_ENTRY_W*r+SLICE_W +: STORE_INDEX_W]];
    end
    if (core_reset) begin
      release_seen <= '0;
    end else begin
      release_seen <= release_valid;
    end
  end

  always_comb begin
    release_count = '0;
    for (int r = 0; r < 2; r++) begin
      if (release_seen[r]) begin
        release_count[release_owner[r]] = release_count[release_owner[r]] + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      released_ssn <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        released_ssn[t] <= released_ssn[t] + SSN_W'(release_count[t]);
      end
    end
  end

  // ROOM PER THREAD
  // The room is registered as a row of compares, so the dispatch port only selects the
  // one that fits the dispatches it has taken since. A commit, flush or release shows
  // two cycles later, which only delays the ready.
  logic [THREADS-1:0][ROOM_STEPS-1:0] load_room_q;
  logic [THREADS-1:0][ROOM_STEPS-1:0] store_room_q;

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      logic [LOAD_LIMIT_W-1:0]  load_cap;
      logic [STORE_LIMIT_W-1:0] store_cap;
      logic [LSN_W-1:0]         loads_held;
      logic [SSN_W-1:0]         stores_held;
      logic [LSN_W+1:0]         loads_left;
      logic [SSN_W+1:0]         stores_left;

      load_cap = load_limit[LOAD_LIMIT_W*t +: LOAD_LIMIT_W];
      store_cap = store_limit[STORE_LIMIT_W*t +: STORE_LIMIT_W];

      loads_held = next_lsn[t] - head_lsn_q[t];
      stores_held = next_ssn[t] - released_ssn[t];
      loads_left = (LSN_W+2)'(load_cap) - (LSN_W+2)'(loads_held);
      stores_left = (SSN_W+2)'(store_cap) - (SSN_W+2)'(stores_held);
      for (int j = 0; j < ROOM_STEPS; j++) begin
        load_room_q[t][j] <= $signed(loads_left) >= $signed((LSN_W+2)'(4 + j));
        store_room_q[t][j] <= $signed(stores_left) >= $signed((SSN_W+2)'(4 + j));
      end
    end
  end

  assign load_room = load_room_q;
  assign store_room = store_room_q;

  // EXEMPTION OF THE OLDEST LOAD
  // An atomic reaches the slices' flags some edges after its dispatch, so the exemption
  // is held off for that long by the dispatch itself. Once a thread's last atomic has
  // drained, searches queued before the drain may still be on their way to the slices,
  // so the exemption also waits until the ordering queue has reported every search it
  // held when the buffer's atomic flag fell.
  logic [THREADS-1:0]                 slice_atomic;
  logic [THREADS-1:0][2:0]            atomic_hold_next;
  logic [THREADS-1:0]                 atomic_pending_q;
  logic [THREADS-1:0]                 drain_wait;
  logic [THREADS-1:0]                 drain_wait_next;
  logic [THREADS-1:0][7:0]            drain_tail;

  always_comb begin
    slice_atomic = '0;
    for (int s = 0; s < SLICES; s++) begin
      slice_atomic = slice_atomic | store_atomic[THREADS*s +: THREADS];
    end
    for (int t = 0; t < THREADS; t++) begin
      logic atomic_now;

      atomic_now = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (slot_store[k] && dispatch_op_kind_q[KIND_W*k +: KIND_W] != KIND_STORE) begin
          atomic_now = 1'b1;
        end
      end
      if (dispatch_done && dispatch_thread_q == THREAD_W'(t) && atomic_now) begin
        atomic_hold_next[t] = 3'(ATOMIC_HOLD);
      end else if (atomic_hold[t] != '0) begin
        atomic_hold_next[t] = atomic_hold[t] - 1'b1;
      end else begin
        atomic_hold_next[t] = '0;
      end
      drain_wait_next[t] = (atomic_pending_q[t] && !atomic_pending[t])
                        || (drain_wait[t] && 8'(order_reported - drain_tail[t]) >= 8'd128);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (atomic_pending_q[t] && !atomic_pending[t]) begin
        drain_tail[t] <= order_tail;
      end
    end
    if (core_reset) begin
      atomic_hold <= '0;
      atomic_pending_q <= '0;
      drain_wait <= '0;
      exempt_q <= '0;
    end else begin
      atomic_hold <= atomic_hold_next;
      atomic_pending_q <= atomic_pending;
      drain_wait <= drain_wait_next;
      for (int t = 0; t < THREADS; t++) begin
        exempt_q[t] <= !slice_atomic[t] && !atomic_pending[t] && atomic_hold_next[t] == '0 && !drain_wait_next[t];
      end
    end
  end

  assign head_lsn = head_lsn_q;
  assign head_ssn = head_ssn_q;
  assign exempt_enable = exempt_q;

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
    if (checks_armed && !core_reset && !core_reset_next) begin
      for (int s = 0; s < SLICES; s++) begin
        freed_load_was_held: assert ((load_freed_q[s] & load_free[s]) == '0);
        dropped_store_was_held: assert ((store_dropped_q[s] & store_free[s]) == '0);
        released_store_was_held: assert ((released[s] & store_free[s]) == '0);
        for (int r = 0; r < 3; r++) begin
          load_reserve_is_free: assert (!load_reserve_valid[s][r] || load_free[s][load_reserve[s][r]]);
          store_reserve_is_free: assert (!store_reserve_valid[s][r] || store_free[s][store_reserve[s][r]]);
        end
      end
      if (dispatch_done) begin
        for (int k = 0; k < 4; k++) begin
          logic [SLICE_W-1:0] slice;

          slice = dispatch_rotate_q + SLICE_W'(k);
          load_slot_was_offered: assert (!slot_load[k] || load_reserve_valid[slice][0]);
          store_slot_was_offered: assert (!slot_store[k] || store_reserve_valid[slice][0]);
        end
      end
    end
  end
`endif

endmodule
