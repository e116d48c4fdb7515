// Dispatch, sequence numbers, commit heads, flush and the free entries of every slice.
module lsq_alloc
  import lsq_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  core_reset_next,   // the reset after this edge, for the port flops

  // CONFIGURATION
  input  logic [THREADS*9-1:0]                  load_limit,
  input  logic [THREADS*8-1:0]                  store_limit,

  // DISPATCH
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

  // COMMIT
  input  logic                                  commit_valid,
  input  logic [THREADS-1:0]                    commit_ready,
  input  logic [THREAD_W-1:0]                   commit_thread,
  input  logic [LSN_W-1:0]                      commit_lsn,
  input  logic [SSN_W-1:0]                      commit_ssn,

  // FLUSH
  input  logic                                  flush_valid,
  output logic [THREADS-1:0]                    flush_ready,
  input  logic [THREAD_W-1:0]                   flush_thread,
  input  logic [LSN_W-1:0]                      flush_lsn,
  input  logic [SSN_W-1:0]                      flush_ssn,
  output logic                                  flush_now,         // a flush transferred at the last edge
  output logic [THREADS-1:0]                    flush_now_threads, // the same, one bit for its thread
  output logic [THREAD_W-1:0]                   flush_now_thread,
  output logic [LSN_W-1:0]                      flush_now_lsn,
  output logic [SSN_W-1:0]                      flush_now_ssn,

  // THREAD STATE
  output logic [THREADS*EPOCH_W-1:0]            epoch,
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
  input  logic [THREADS-1:0]                    atomic_pending
);

  localparam int LOAD_LIMIT_W = 9;
  localparam int STORE_LIMIT_W = 8;
  localparam int FLUSH_HOLD = 7;              // counted from the port register, one edge after the flush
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

  // PORT REGISTERS
  // Every port is registered as it stands and worked on in the next cycle. Beside them a
  // flop per port records whether the offer transferred, from the same valid and ready
  // terms that the offer and ready registers already decode.
  logic [THREAD_W-1:0]      dispatch_thread_q;
  logic [3:0]               dispatch_op_valid_q;
  logic [3:0]               dispatch_op_store_q;
  logic [4*KIND_W-1:0]      dispatch_op_kind_q;
  logic                     dispatch_done;
  logic [THREAD_W-1:0]      commit_thread_q;
  logic [LSN_W-1:0]         commit_lsn_q;
  logic [SSN_W-1:0]         commit_ssn_q;
  logic                     commit_done;
  logic [THREAD_W-1:0]      flush_thread_q;
  logic [LSN_W-1:0]         flush_lsn_q;
  logic [SSN_W-1:0]         flush_ssn_q;
  logic                     flush_done;
  logic [THREADS-1:0]       flush_done_threads;
  logic [THREADS-1:0]       dispatch_ready_q;
  logic [THREADS-1:0]       flush_ready_q;

  always_ff @(posedge core_clk) begin
    dispatch_thread_q <= dispatch_thread;
    dispatch_op_valid_q <= dispatch_op_valid;
    dispatch_op_store_q <= dispatch_op_store;
    dispatch_op_kind_q <= dispatch_op_kind;
    commit_thread_q <= commit_thread;
    commit_lsn_q <= commit_lsn;
    commit_ssn_q <= commit_ssn;
    flush_thread_q <= flush_thread;
    flush_lsn_q <= flush_lsn;
    flush_ssn_q <= flush_ssn;
  end

  // A dispatch at this edge only moves the offer registers and the slice pointer on.
  logic dispatch_fire;

  assign dispatch_fire = dispatch_valid && dispatch_ready_q[dispatch_thread];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      dispatch_done <= 1'b0;
      commit_done <= 1'b0;
      flush_done <= 1'b0;
      flush_done_threads <= '0;
    end else begin
      dispatch_done <= dispatch_fire;
      commit_done <= commit_valid && commit_ready[commit_thread];
      flush_done <= flush_valid && flush_ready_q[flush_thread];
      for (int t = 0; t < THREADS; t++) begin
        flush_done_threads[t] <= flush_valid && flush_thread == THREAD_W'(t) && flush_ready_q[t];
      end
    end
  end

  assign flush_now = flush_done;
  assign flush_now_threads = flush_done_threads;
  assign flush_now_thread = flush_thread_q;
  assign flush_now_lsn = flush_lsn_q;
  assign flush_now_ssn = flush_ssn_q;

  // THREAD STATE
  logic [THREADS-1:0][LSN_W-1:0]   next_lsn;
  logic [THREADS-1:0][SSN_W-1:0]   next_ssn;
  logic [THREADS-1:0][EPOCH_W-1:0] epoch_q;
  logic [THREADS-1:0][LSN_W-1:0]   head_lsn_q;
  logic [THREADS-1:0][SSN_W-1:0]   head_ssn_q;
  logic [THREADS-1:0][SSN_W-1:0]   released_ssn;       // stores handed back by the buffer
  logic [THREADS-1:0][3:0]         flush_hold;
  logic [THREADS-1:0][2:0]         atomic_hold;
  logic [THREADS-1:0]              exempt_q;
  logic [SLICE_W-1:0]              rotate;             // slice of slot 0
  logic [SLICE_W-1:0]              rotate_seen;        // slice of slot 0 at the last edge

  assign dispatch_ready = dispatch_ready_q;
  assign flush_ready = flush_ready_q;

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

  assign flush_same = flush_now && flush_thread_q == dispatch_thread_q;
  assign lsn_base = flush_same ? flush_lsn_q : next_lsn[dispatch_thread_q];
  assign ssn_base = flush_same ? flush_ssn_q : next_ssn[dispatch_thread_q];

  // PER-THREAD COUNTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      next_lsn <= '0;
      next_ssn <= '0;
      epoch_q <= '0;
      head_lsn_q <= '0;
      head_ssn_q <= '0;
      flush_hold <= '0;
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

        if (flush_this) begin
          epoch_q[t] <= epoch_q[t] + 1'b1;
          flush_hold[t] <= 4'(FLUSH_HOLD);
        end else if (flush_hold[t] != '0) begin
          flush_hold[t] <= flush_hold[t] - 1'b1;
        end

        if (commit_done && commit_thread_q == THREAD_W'(t)) begin
          head_lsn_q[t] <= commit_lsn_q;
          head_ssn_q[t] <= commit_ssn_q;
        end
      end
    end
  end

  // FLUSH READY
  // A flush of this edge closes its thread's port at once, the hold counter takes over
  // from the port register. The port closes at the edge that puts the logic into reset.
  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      flush_ready_q[t] <= !core_reset_next
                       && (core_reset || (!(flush_done_threads[t]) && flush_hold[t] <= 4'd1))
                       && !(flush_valid && flush_thread == THREAD_W'(t) && flush_ready_q[t]);
    end
  end

  // SLICE OF EACH SLOT AT THE LAST EDGE
  // Slot k went to slice (rotate + k) mod 4, so slice s served slot (s - rotate) mod 4.
  logic [SLICES-1:0][1:0] slice_slot;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_slot[s] = 2'(s) - rotate_seen;
    end
  end

  // FREE VECTORS AND RESERVED ENTRIES
  // Each slice keeps three free entries in reserve, in order. Without a dispatch in the
  // port register the first is offered. With one, the first is the entry that dispatch
  // was offered and the second is offered now. The port register tells whether the first
  // was taken, and the reserve then moves on by one and refills its last place from the
  // free vector. An offered entry that was not taken stays free and goes back to the pool.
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

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rotate <= '0;
      rotate_seen <= '0;
    end else begin
      rotate <= dispatch_fire ? rotate + 1'b1 : rotate;
      rotate_seen <= rotate;
    end
  end

  // OFFERED ENTRIES
  // Both choices come from registers, and this edge's dispatch only picks one of them.
  logic [3:0]                      load_free_q;
  logic [3:0]                      store_free_q;
  logic [3:0][LOAD_ENTRY_W-1:0]    load_entry_q;
  logic [3:0][STORE_ENTRY_W-1:0]   store_entry_q;
  logic [3:0]                      load_free_moved;
  logic [3:0]                      store_free_moved;
  logic [3:0][LOAD_ENTRY_W-1:0]    load_entry_moved;
  logic [3:0][STORE_ENTRY_W-1:0]   store_entry_moved;
  logic [3:0]                      load_free_kept;
  logic [3:0]                      store_free_kept;
  logic [3:0][LOAD_ENTRY_W-1:0]    load_entry_kept;
  logic [3:0][STORE_ENTRY_W-1:0]   store_entry_kept;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [SLICE_W-1:0] moved;
      logic [SLICE_W-1:0] kept;

      moved = rotate + SLICE_W'(k + 1);
      kept = rotate + SLICE_W'(k);
      load_free_moved[k] = load_next_valid[moved][1];
      store_free_moved[k] = store_next_valid[moved][1];
      load_entry_moved[k] = {load_next[moved][1], moved};
      store_entry_moved[k] = {store_next[moved][1], moved};
      load_free_kept[k] = load_next_valid[kept][0];
      store_free_kept[k] = store_next_valid[kept][0];
      load_entry_kept[k] = {load_next[kept][0], kept};
      store_entry_kept[k] = {store_next[kept][0], kept};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      load_free_q <= '1;
      store_free_q <= '1;
      for (int k = 0; k < 4; k++) begin
        load_entry_q[k] <= LOAD_ENTRY_W'(k);
        store_entry_q[k] <= STORE_ENTRY_W'(k);
      end
    end else begin
      load_free_q <= dispatch_fire ? load_free_moved : load_free_kept;
      store_free_q <= dispatch_fire ? store_free_moved : store_free_kept;
      load_entry_q <= dispatch_fire ? load_entry_moved : load_entry_kept;
      store_entry_q <= dispatch_fire ? store_entry_moved : store_entry_kept;
    end
  end

  assign dispatch_load_free = load_free_q;
  assign dispatch_store_free = store_free_q;
  assign dispatch_load_entry = load_entry_q;
  assign dispatch_store_entry = store_entry_q;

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
      slice_flush_valid <= flush_now;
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
  logic [THREADS-1:0][1:0]                            release_count;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (store_take[s]) begin
        store_owner[s][store_reserve[s][0]] <= dispatch_thread_q;
      end
    end
  end

  always_comb begin
    release_count = '0;
    for (int r = 0; r < 2; r++) begin
      logic [THREAD_W-1:0] owner;

      owner = store_owner[release_entry[STORE_ENTRY_W*r +: SLICE_W]][release_entry[STORE_ENTRY_W*r+SLICE_W +: STORE_INDEX_W]];
      if (release_valid[r]) begin
        release_count[owner] = release_count[owner] + 2'd1;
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

  // DISPATCH READY
  // Room is taken from the counters and the dispatch in the port register. A thread whose
  // port is open may also be dispatching at this edge, which shows only one cycle later,
  // so its room must cover that group too. A commit, flush or release shows one cycle
  // later, which only delays the ready.
  logic [THREADS-1:0] room_next;
  logic               limits_open;

  always_comb begin
    limits_open = 1'b1;
    for (int t = 0; t < THREADS; t++) begin
      logic [LOAD_LIMIT_W-1:0]  load_cap;
      logic [STORE_LIMIT_W-1:0] store_cap;
      logic [LSN_W-1:0]         loads_held;
      logic [SSN_W-1:0]         stores_held;
      logic [LSN_W+1:0]         load_room;
      logic [SSN_W+1:0]         store_room;
      logic [3:0]               loads_now;
      logic [3:0]               stores_now;

      load_cap = load_limit[LOAD_LIMIT_W*t +: LOAD_LIMIT_W];
      if (load_cap > LOAD_LIMIT_W'(SLICES * LOAD_ENTRIES)) begin
        load_cap = LOAD_LIMIT_W'(SLICES * LOAD_ENTRIES);
      end
      store_cap = store_limit[STORE_LIMIT_W*t +: STORE_LIMIT_W];
      if (store_cap > STORE_LIMIT_W'(SLICES * STORE_ENTRIES)) begin
        store_cap = STORE_LIMIT_W'(SLICES * STORE_ENTRIES);
      end

      loads_held = next_lsn[t] - head_lsn_q[t];
      stores_held = next_ssn[t] - released_ssn[t];
      load_room = (LSN_W+2)'(load_cap) - (LSN_W+2)'(loads_held);
      store_room = (SSN_W+2)'(store_cap) - (SSN_W+2)'(stores_held);

      loads_now = (dispatch_done && dispatch_thread_q == THREAD_W'(t)) ? 4'(load_count) : 4'd0;
      stores_now = (dispatch_done && dispatch_thread_q == THREAD_W'(t)) ? 4'(store_count) : 4'd0;
      if (dispatch_ready_q[t]) begin
        loads_now = loads_now + 4'd4;
        stores_now = stores_now + 4'd4;
      end

      room_next[t] = $signed(load_room) >= $signed((LSN_W+2)'(loads_now) + (LSN_W+2)'(4))
                  && $signed(store_room) >= $signed((SSN_W+2)'(stores_now) + (SSN_W+2)'(4));
      limits_open = limits_open && load_cap >= LOAD_LIMIT_W'(4) && store_cap >= STORE_LIMIT_W'(4);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      dispatch_ready_q[t] <= !core_reset_next && (core_reset ? limits_open : room_next[t]);
    end
  end

  // EXEMPTION OF THE OLDEST LOAD
  // An atomic reaches the slices' flags some edges after its dispatch, so the exemption
  // is held off for that long by the dispatch itself.
  logic [THREADS-1:0]                 slice_atomic;
  logic [THREADS-1:0][2:0]            atomic_hold_next;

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
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      atomic_hold <= '0;
      exempt_q <= '0;
    end else begin
      atomic_hold <= atomic_hold_next;
      for (int t = 0; t < THREADS; t++) begin
        exempt_q[t] <= !slice_atomic[t] && !atomic_pending[t] && atomic_hold_next[t] == '0;
      end
    end
  end

  assign epoch = epoch_q;
  assign head_lsn = head_lsn_q;
  assign head_ssn = head_ssn_q;
  assign exempt_enable = exempt_q;

  // CHECKS
  always_ff @(posedge core_clk) begin
    if (!core_reset && !core_reset_next) begin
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

          slice = rotate_seen + SLICE_W'(k);
          load_slot_was_offered: assert (!slot_load[k] || load_reserve_valid[slice][0]);
          store_slot_was_offered: assert (!slot_store[k] || store_reserve_valid[slice][0]);
        end
      end
      for (int k = 0; k < 4; k++) begin
        logic [SLICE_W-1:0] slice;
        logic [1:0]         place;

        slice = rotate + SLICE_W'(k);
        place = 2'(dispatch_done);
        load_offer_is_reserved: assert (!load_free_q[k]
          || (load_reserve_valid[slice][place] && load_entry_q[k] == {load_reserve[slice][place], slice}));
        store_offer_is_reserved: assert (!store_free_q[k]
          || (store_reserve_valid[slice][place] && store_entry_q[k] == {store_reserve[slice][place], slice}));
      end
    end
  end

endmodule
