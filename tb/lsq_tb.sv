`timescale 1ns/1ps

module lsq_tb;
  import lsq_pkg::*;
  import lsq_ref_model_pkg::*;

  // CLOCKS, RESETS AND TEST PINS
  real core_period = 0.914286;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // DISPATCH
  logic dispatch_valid = 1'b0;
  logic [1:0] dispatch_thread = '0;
  logic [3:0] dispatch_op_valid = '0;
  logic [3:0] dispatch_op_store = '0;
  logic [7:0] dispatch_op_kind = '0;
  logic [3:0] dispatch_ready;
  logic [3:0] dispatch_load_free;
  logic [3:0] dispatch_store_free;
  logic [31:0] dispatch_load_entry;
  logic [27:0] dispatch_store_entry;

  // LOAD ADDRESSES
  logic [1:0] load_addr_valid = '0;
  logic [1:0] load_addr_ready;
  logic [15:0] load_addr_entry = '0;
  logic [3:0] load_addr_thread = '0;
  logic [19:0] load_addr_lsn = '0;
  logic [17:0] load_addr_ssn = '0;
  logic [3:0] load_addr_epoch = '0;
  logic [87:0] load_addr_addr = '0;
  logic [3:0] load_addr_size = '0;

  // STORE ADDRESSES
  logic [1:0] store_addr_valid = '0;
  logic [1:0] store_addr_ready;
  logic [13:0] store_addr_entry = '0;
  logic [3:0] store_addr_thread = '0;
  logic [17:0] store_addr_ssn = '0;
  logic [19:0] store_addr_lsn = '0;
  logic [3:0] store_addr_epoch = '0;
  logic [87:0] store_addr_addr = '0;
  logic [3:0] store_addr_size = '0;

  // STORE DATA
  logic [1:0] store_data_valid = '0;
  logic [1:0] store_data_ready;
  logic [13:0] store_data_entry = '0;
  logic [3:0] store_data_thread = '0;
  logic [3:0] store_data_epoch = '0;
  logic [255:0] store_data_data = '0;

  // FORWARDING RESULTS
  logic [1:0] forward_valid;
  logic [1:0] forward_ready = '0;
  logic [15:0] forward_entry;
  logic [3:0] forward_thread;
  logic [19:0] forward_lsn;
  logic [255:0] forward_data;
  logic [31:0] forward_mask;
  logic [1:0] forward_retry;

  // COMMIT
  logic commit_valid = 1'b0;
  logic [3:0] commit_ready;
  logic [1:0] commit_thread = '0;
  logic [9:0] commit_lsn = '0;
  logic [8:0] commit_ssn = '0;

  // FLUSH
  logic flush_valid = 1'b0;
  logic [3:0] flush_ready;
  logic [1:0] flush_thread = '0;
  logic [9:0] flush_lsn = '0;
  logic [8:0] flush_ssn = '0;

  // VIOLATIONS AND TRAPS
  logic violation_valid;
  logic violation_ready = 1'b0;
  logic [1:0] violation_thread;
  logic [1:0] violation_kind;
  logic [9:0] violation_lsn;
  logic [8:0] violation_ssn;
  logic [7:0] violation_trap_type;

  // DRAIN
  logic drain_valid;
  logic drain_ready = 1'b0;
  logic [39:0] drain_addr;
  logic [15:0] drain_mask;
  logic [127:0] drain_data;
  logic [1:0] drain_kind;
  logic [1:0] drain_thread;
  logic drain_poison;

  // SNOOPS
  logic snoop_valid = 1'b0;
  logic snoop_ready;
  logic [37:0] snoop_line = '0;

  // RING
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  lsq_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dispatch_valid(dispatch_valid),
    .dispatch_thread(dispatch_thread),
    .dispatch_op_valid(dispatch_op_valid),
    .dispatch_op_store(dispatch_op_store),
    .dispatch_op_kind(dispatch_op_kind),
    .dispatch_ready(dispatch_ready),
    .dispatch_load_free(dispatch_load_free),
    .dispatch_store_free(dispatch_store_free),
    .dispatch_load_entry(dispatch_load_entry),
    .dispatch_store_entry(dispatch_store_entry),
    .load_addr_valid(load_addr_valid),
    .load_addr_ready(load_addr_ready),
    .load_addr_entry(load_addr_entry),
    .load_addr_thread(load_addr_thread),
    .load_addr_lsn(load_addr_lsn),
    .load_addr_ssn(load_addr_ssn),
    .load_addr_epoch(load_addr_epoch),
    .load_addr_addr(load_addr_addr),
    .load_addr_size(load_addr_size),
    .store_addr_valid(store_addr_valid),
    .store_addr_ready(store_addr_ready),
    .store_addr_entry(store_addr_entry),
    .store_addr_thread(store_addr_thread),
    .store_addr_ssn(store_addr_ssn),
    .store_addr_lsn(store_addr_lsn),
    .store_addr_epoch(store_addr_epoch),
    .store_addr_addr(store_addr_addr),
    .store_addr_size(store_addr_size),
    .store_data_valid(store_data_valid),
    .store_data_ready(store_data_ready),
    .store_data_entry(store_data_entry),
    .store_data_thread(store_data_thread),
    .store_data_epoch(store_data_epoch),
    .store_data_data(store_data_data),
    .forward_valid(forward_valid),
    .forward_ready(forward_ready),
    .forward_entry(forward_entry),
    .forward_thread(forward_thread),
    .forward_lsn(forward_lsn),
    .forward_data(forward_data),
    .forward_mask(forward_mask),
    .forward_retry(forward_retry),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_thread(commit_thread),
    .commit_lsn(commit_lsn),
    .commit_ssn(commit_ssn),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_thread(flush_thread),
    .flush_lsn(flush_lsn),
    .flush_ssn(flush_ssn),
    .violation_valid(violation_valid),
    .violation_ready(violation_ready),
    .violation_thread(violation_thread),
    .violation_kind(violation_kind),
    .violation_lsn(violation_lsn),
    .violation_ssn(violation_ssn),
    .violation_trap_type(violation_trap_type),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_addr(drain_addr),
    .drain_mask(drain_mask),
    .drain_data(drain_data),
    .drain_kind(drain_kind),
    .drain_thread(drain_thread),
    .drain_poison(drain_poison),
    .snoop_valid(snoop_valid),
    .snoop_ready(snoop_ready),
    .snoop_line(snoop_line),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  lsq_ref_model model = new();

  // RUN CONTROL
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned rng_state = 1;
  int core_edges = 0;
  int ring_edges = 0;
  bit finished = 0;

  // RANDOM NUMBERS
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic bit [127:0] random_data();
    bit [127:0] value;
    for (int w = 0; w < 4; w++) begin
      value[32*w +: 32] = rnd();
    end
    return value;
  endfunction

  // EDGE COUNTS
  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  // CLOCKS
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // RESET WINDOWS
  // Logic is in reset from the second edge after the pin falls to the second edge after it rises.
  int core_reset_from = 2;
  int core_reset_until = 1 << 30;
  bit core_reset_seen = 0;
  int ring_reset_from = 2;
  int ring_reset_until = 1 << 30;
  int first_dispatch_after_reset = -1;
  int core_resets = 0;

  task automatic core_reset_pulse(real length_ns);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    core_reset_from = core_edges + 2;
    core_reset_until = 1 << 30;
    #(length_ns);
    core_rst_n = 1'b1;
    core_reset_until = core_edges + 2;
    core_resets++;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    #(0.13);
    ring_rst_n = 1'b0;
    ring_reset_from = ring_edges + 2;

    // the core-side copies follow the pin through their own synchronizer
    for (int r = 0; r <= 10; r++) begin
      if (r != 9) begin
        model.config_change(r, (r < 4) ? ALL_LOADS : (r < 8) ? ALL_STORES : (r == 8) ? 1 : 0,
                            core_edges + int'(40.0 / core_period) + 8);
      end
    end
    ring_reset_until = 1 << 30;
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_reset_until = ring_edges + 2;
  endtask

  // COMMIT HOLD BOUND
  // At most nine searches can be queued at a first offer (the ordering queue's room, and two drains
  // behind it). They issue one a cycle from four edges after they transfer and report seven edges
  // later, so all have reported by 20 edges after the offer, and commit_ready follows from a register.
  localparam int HOLD_REPORTED = 24;

  // KNOBS
  bit [3:0] k_threads = 0;
  int k_dispatch_pct = 0;
  int k_store_pct = 0;
  int k_atomic_pct = 0;
  int k_misalign_pct = 0;
  bit k_pair_stores = 0;
  bit k_balanced = 0;
  int k_near_pct = 10;
  int k_private_chunks = 32;
  int k_shared_pct = 0;
  int k_load_issue_pct = 100;
  int k_store_issue_pct = 100;
  int k_data_issue_pct = 100;
  int k_issue_delay = 0;
  int k_issue_min = 2;
  bit k_commit = 0;
  bit [3:0] k_commit_mask = 4'hf;
  int k_commit_pct = 100;
  int k_reoffer_pct = 50;
  int k_sticky_pct = 100;
  int k_drain_low_pct = 0;
  int k_drain_low_max = 4;
  int k_forward_low_pct = 0;
  int k_forward_low_max = 12;
  int k_violation_low_pct = 0;
  int k_snoop_pct = 0;
  int k_snoop_hit_pct = 0;
  int k_flush_min = 0;
  int k_flush_max = 0;
  int k_stale_pct = 0;
  int k_retry_delay = 6;
  int k_gap_pct = 0;
  int k_cap_loads = 1000;
  int k_cap_stores = 1000;
  bit k_fill = 0;
  bit k_adapt = 0;
  bit k_hold_traffic = 0;
  bit k_drain_hold = 0;
  bit k_forward_hold = 0;
  bit [1:0] k_forward_hold_pipe = 0;
  int k_idle_thread = -1;
  int k_offer_with_snoop = -1;
  lsq_op k_commit_after = null;                 // commit at the edge after this store's data
  bit k_snoop_hold = 0;
  bit k_violation_hold = 0;
  int k_single_offer = -1;                      // thread offered once, k_single_delay edges after its next flush
  int k_single_delay = 1;
  int k_single_armed = 0;                       // a flush after this edge counts
  int single_offer_edge = -1;
  int k_offer_edge = -1;                        // the held commit of k_offer_thread offered at this edge alone
  int k_offer_thread = 0;
  bit [3:0] k_answer_hold = 0;                  // reports of these threads are answered only when released

  // DRIVER STATE
  lsq_op script_q[4][$];
  lsq_op next_op[4];
  bit pair_pending[4];
  bit [39:0] pair_chunk[4];
  int block_position[4];
  int block_pair[4];
  int store_walk[4];
  lsq_op q_load[$];
  lsq_op q_store_addr[$];
  lsq_op q_store_data[$];
  lsq_op pin_load[$];
  lsq_op pin_store_addr[$];

  bit la_busy[2];
  lsq_op la_op[2];
  bit [1:0] la_epoch[2];
  bit sa_busy[2];
  lsq_op sa_op[2];
  bit [1:0] sa_epoch[2];
  bit sd_busy[2];
  lsq_op sd_op[2];
  bit [1:0] sd_epoch[2];

  bit commit_on = 0;
  int commit_t = 0;
  int commit_rr = 0;
  int commit_waited[4];
  int dispatch_rr = 0;

  bit flush_busy = 0;
  int flush_t = 0;
  int flush_l_target = 0;
  int flush_s_target = 0;
  bit flush_pending[4];
  int flush_pending_l[4];
  int flush_pending_s[4];
  bit answer_held[4];
  int answer_held_l[4];
  int answer_held_s[4];
  int flush_done_edge[4];
  int next_random_flush = 0;

  bit snoop_busy = 0;
  int last_snoop_edge = -1;
  bit snoop_request = 0;
  bit [37:0] snoop_request_line;
  bit snoop_directed = 0;
  bit [37:0] recent_lines[32];
  int recent_count = 0;

  int forward_low[2];
  int drain_low = 0;
  int violation_first = 0;
  int violation_left = -100;
  bit violation_seen = 0;
  bit [31:0] violation_payload = 0;
  bit drain_seen = 0;
  bit [185:0] drain_payload = 0;
  bit forward_seen[2];
  bit [180:0] forward_payload[2];
  bit [1:0] forward_seen_thread[2];
  int load_idle[2];
  int ready_idle[4];
  bit flush_ready_back[4];
  bit inject_written = 0;

  // MEASUREMENT
  bit measuring = 0;
  int m_cycles = 0;
  int m_loads = 0;
  int m_store_addrs = 0;
  int m_store_data = 0;
  int m_searches = 0;
  int m_commits = 0;
  int m_commit_wait = 0;
  int m_commit_stores = 0;
  int m_commit_loads = 0;
  int m_dispatched = 0;
  int m_dispatch_blocked = 0;
  int m_slot_no_load = 0;
  int m_slot_no_store = 0;
  int m_load_ready_low = 0;
  int m_store_ready_low = 0;
  int m_data_ready_low = 0;
  int m_load_idle = 0;
  int m_store_idle = 0;
  int m_data_idle = 0;
  int m_snoop_ready_low = 0;
  int m_drains = 0;
  int m_drained_stores = 0;
  int m_commit_to_drain = 0;
  int m_dispatch_to_done = 0;
  int m_done_to_commit = 0;
  int m_drain_waiting = 0;
  int m_live_loads = 0;
  int m_live_stores = 0;
  int m_undrained = 0;
  int m_snoop_offered = 0;
  int m_loads_dispatched = 0;
  int m_stores_dispatched = 0;
  int m_dispatch_short = 0;
  int m_lost_no_store = 0;
  int m_lost_no_load = 0;
  int m_lost_no_thread = 0;
  int m_retries = 0;
  int m_again = 0;
  int m_flushes = 0;
  int m_reports[4];
  int m_hold_on_port = 0;
  int m_no_commit_offer = 0;
  int m_threads_on_hold = 0;
  int m_queue_occupancy = 0;
  int m_queue_full = 0;
  int m_queue_idle = 0;
  int m_queue_searches = 0;
  int m_queue_merges = 0;
  int m_queue_drain_searches = 0;
  int m_snoops_taken = 0;
  int m_drain_blocked_full = 0;
  int snoop_stalls = 0;
  int last_data_edge = 0;
  int peak_loads = 0;
  int peak_stores = 0;
  int drains_seen = 0;
  bit [39:0] drain_log_chunk[$];
  bit [15:0] drain_log_mask[$];
  bit [1:0] drain_log_kind[$];
  bit [127:0] drain_log_data[$];
  int last_progress = 0;
  int n_presented_again = 0;
  int reports_taken[4];

  // ADDRESS MAP
  // Each thread stores only into its own chunks, so program order defines every value it loads.
  function automatic bit [39:0] private_chunk(int t, int index);
    return 40'h01_0000_0000 * (t + 1) + 40'(index);
  endfunction

  function automatic bit [39:0] shared_chunk(int owner, int index);
    return 40'h50_0000_0000 + 40'(index * 16 + owner * 4 + (index % 4));
  endfunction

  function automatic int shared_owner(bit [39:0] chunk);
    return int'(chunk[3:2]);
  endfunction

  function automatic bit is_shared(bit [39:0] chunk);
    return chunk[39:32] == 8'h50;
  endfunction

  function automatic void set_address(lsq_op op, bit [39:0] chunk, bit [3:0] offset, bit [1:0] size);
    op.chunk = chunk;
    op.size = size;
    op.addr = {chunk, offset};
    op.line = chunk[39:2];
    op.mask = byte_mask(offset, size);
    op.misaligned = misaligned(offset, size);
    op.check_value = !is_shared(chunk) || shared_owner(chunk) == op.thread;
  endfunction

  function automatic lsq_op make_load(int t, bit [43:0] addr, bit [1:0] size);
    lsq_op op;
    op = new();
    op.thread = t;
    op.is_store = 0;
    set_address(op, addr[43:4], addr[3:0], size);
    return op;
  endfunction

  function automatic lsq_op make_store(int t, bit [43:0] addr, bit [1:0] size, bit [127:0] data, bit [1:0] kind);
    lsq_op op;
    op = new();
    op.thread = t;
    op.is_store = 1;
    op.kind = kind;
    op.data = data;
    set_address(op, addr[43:4], addr[3:0], size);
    return op;
  endfunction

  // RANDOM PROGRAM
  function automatic lsq_op generate_op(int t, int force_type);
    lsq_op op;
    bit store;
    bit [1:0] size;
    bit [3:0] offset;
    bit [39:0] chunk;
    bit shared;
    op = new();
    op.thread = t;
    store = pair_pending[t] || chance(k_store_pct);

    // balanced stream: each block of four is two loads and one chunk pair, the pairs walking the thread's lines
    if (k_balanced && force_type < 0) begin
      if (block_position[t] == 0) begin
        block_pair[t] = range(0, 2);
      end
      store = block_position[t] == block_pair[t] || block_position[t] == block_pair[t] + 1;
      block_position[t] = (block_position[t] + 1) % 4;
    end
    if (force_type >= 0) begin
      store = force_type;
      if (!store) begin
        pair_pending[t] = 0;
      end
    end
    op.is_store = store;
    shared = chance(k_shared_pct);
    size = 2'(range(0, 3));
    if (shared && !store) begin
      int owner;
      owner = range(0, 3);
      chunk = shared_chunk(owner, range(0, 15));
    end else if (shared) begin
      chunk = shared_chunk(t, range(0, 15));
    end else begin
      chunk = private_chunk(t, range(0, k_private_chunks - 1));
    end

    // balanced loads mostly read chunks that the thread never stores to, and some the last few pairs
    if (k_balanced && !store) begin
      if (chance(k_near_pct)) begin
        chunk = private_chunk(t, (store_walk[t] + k_private_chunks - range(1, 4)) % k_private_chunks);
      end else begin
        chunk = private_chunk(t, k_private_chunks + range(0, 63));
      end
    end
    if (store && k_pair_stores) begin
      size = SIZE_DOUBLE;
      if (pair_pending[t]) begin
        chunk = pair_chunk[t];
        offset = 4'd8;
        pair_pending[t] = 0;
      end else begin
        if (k_balanced) begin
          chunk = private_chunk(t, store_walk[t] % k_private_chunks);
          store_walk[t]++;
        end
        offset = 4'd0;
        pair_pending[t] = 1;
        pair_chunk[t] = chunk;
      end
    end else begin
      if (store && chance(k_atomic_pct)) begin
        op.kind = chance(50) ? KIND_SWAP : KIND_TAS;
        size = (op.kind == KIND_SWAP) ? SIZE_WORD : SIZE_BYTE;
      end
      offset = 4'(range(0, 15)) & ~4'((1 << size) - 1);
      if (size != SIZE_BYTE && chance(k_misalign_pct)) begin
        offset = offset | 4'(range(1, (1 << size) - 1));
      end
    end
    set_address(op, chunk, offset, size);
    op.data = random_data();
    if (op.kind == KIND_TAS) begin
      op.data[8*offset +: 8] = 8'hff;
    end
    if (k_fill) begin
      op.hold_addr = 1;
      op.hold_data = 1;
      op.misaligned = 0;
    end
    return op;
  endfunction

  function automatic bit thread_has_ops(int t);
    if (script_q[t].size() > 0) begin
      return 1;
    end
    if (!k_threads[t]) begin
      return 0;
    end
    if (model.live_loads(t) >= k_cap_loads || model.live_stores(t) >= k_cap_stores) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic lsq_op peek_op(int t);
    if (script_q[t].size() > 0) begin
      return script_q[t][0];
    end
    if (next_op[t] == null) begin
      next_op[t] = generate_op(t, -1);
    end
    return next_op[t];
  endfunction

  function automatic void take_op(int t);
    if (script_q[t].size() > 0) begin
      void'(script_q[t].pop_front());
    end else begin
      next_op[t] = null;
    end
  endfunction

  // FLUSH POINTS
  function automatic void request_flush(int t, int bl, int bs);
    if (!flush_pending[t] || bl < flush_pending_l[t]) begin
      flush_pending[t] = 1;
      flush_pending_l[t] = bl;
      flush_pending_s[t] = bs;
    end
  endfunction

  // An op survives a pending flush when it is older than the flush point.
  function automatic bit survives(lsq_op op);
    if (!flush_pending[op.thread]) begin
      return 1;
    end
    if (op.is_store) begin
      return op.sseq < flush_pending_s[op.thread];
    end
    return op.lseq < flush_pending_l[op.thread];
  endfunction

  // Older ops go on issuing while a flush waits, so some of their accesses meet the flush.
  function automatic bit issuable(lsq_op op, int at);
    if (!op.alive || op.committed || op.trapped) begin
      return 0;
    end
    if (!survives(op)) begin
      return 0;
    end
    return op.ready_edge <= at;
  endfunction

  // PORT PICKS
  function automatic lsq_op pick(ref lsq_op queue[$], input int at, input int kind);
    int candidates[$];
    int i;
    i = 0;
    while (i < queue.size() && candidates.size() < 6) begin
      lsq_op op;
      op = queue[i];
      if (!op.alive || op.committed) begin
        if (op.epoch != model.epoch[op.thread] && chance(k_stale_pct) && !op.committed &&
            op.epoch != 2'(model.epoch[op.thread] + 2'd1)) begin
          queue.delete(i);
          return op;
        end
        queue.delete(i);
        continue;
      end
      if (kind == 0 && op.retry_at > at) begin
        i++;
        continue;
      end
      if (issuable(op, at)) begin
        candidates.push_back(i);
      end
      i++;
    end
    if (candidates.size() == 0) begin
      return null;
    end
    begin
      int choice;
      lsq_op op;
      choice = candidates[range(0, candidates.size() - 1)];
      op = queue[choice];
      queue.delete(choice);
      return op;
    end
  endfunction

  function automatic lsq_op pick_pinned(ref lsq_op queue[$], input int port, input int at);
    foreach (queue[i]) begin
      if (queue[i].pin_port == port && queue[i].pin_edge <= at && queue[i].disp_edge + k_issue_min <= at) begin
        lsq_op op;
        op = queue[i];
        queue.delete(i);
        return op;
      end
    end
    return null;
  endfunction

  // COMMIT POINT
  // Furthest program point with every op before it complete and at most 16 stores.
  function automatic bit commit_point(int t, output int cl, output int cs);
    int stores;
    cl = model.commit_l[t];
    cs = model.commit_s[t];
    stores = 0;
    for (int i = 0; i < model.prog[t].size(); i++) begin
      lsq_op op;
      op = model.prog[t][i];
      if (!op.alive) begin
        break;
      end
      if (op.is_store) begin
        if (stores == 16 || !op.complete) begin
          break;
        end
        stores++;
        cs = op.sseq + 1;
        cl = op.lseq;
      end else begin
        if (!op.complete || op.awaiting || op.commit_stop) begin
          break;
        end
        cl = op.lseq + 1;
        cs = op.sseq;
      end
    end
    return cl > model.commit_l[t] || cs > model.commit_s[t];
  endfunction

  // Random flush point at or after the commit heads, and after the thread's offered commit.
  function automatic bit random_flush_point(int t, output int bl, output int bs);
    lsq_op op;
    int first;
    bl = 0;
    bs = 0;
    first = 0;
    if (model.offer_active[t]) begin
      while (first < model.prog[t].size() &&
             (model.prog[t][first].lseq < model.offer_l[t] || model.prog[t][first].sseq < model.offer_s[t])) begin
        first++;
      end
    end
    if (first >= model.prog[t].size()) begin
      return 0;
    end
    op = model.prog[t][range(first, model.prog[t].size() - 1)];
    bl = op.lseq;
    bs = op.sseq;
    return 1;
  endfunction

  // REPORTED FAILURES
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // CORE, TLB, L1D AND FABRIC
  // Inputs change at the falling edge; everything that transfers at the next rising edge is known here.
  always @(negedge core_clk) begin
    if (!finished) begin
      core_cycle();
    end
  end

  function automatic bit core_in_reset(int last);
    return last >= core_reset_from && last < core_reset_until;
  endfunction

  task automatic drive_idle();
    dispatch_valid = 1'b0;
    dispatch_op_valid = '0;
    load_addr_valid = '0;
    store_addr_valid = '0;
    store_data_valid = '0;
    commit_valid = 1'b0;
    flush_valid = 1'b0;
    snoop_valid = 1'b0;
  endtask

  task automatic clear_driver();
    for (int t = 0; t < 4; t++) begin
      script_q[t].delete();
      next_op[t] = null;
      pair_pending[t] = 0;
      block_position[t] = 0;
      flush_pending[t] = 0;
      answer_held[t] = 0;
      flush_done_edge[t] = -100;
      flush_ready_back[t] = 1;
    end
    q_load.delete();
    q_store_addr.delete();
    q_store_data.delete();
    pin_load.delete();
    pin_store_addr.delete();
    for (int p = 0; p < 2; p++) begin
      la_busy[p] = 0;
      sa_busy[p] = 0;
      sd_busy[p] = 0;
      forward_seen[p] = 0;
      forward_low[p] = 0;
      load_idle[p] = 0;
    end
    commit_on = 0;
    flush_busy = 0;
    snoop_busy = 0;
    snoop_request = 0;
    snoop_directed = 0;
    violation_seen = 0;
    violation_left = -100;
    drain_seen = 0;
    drain_low = 0;
    for (int t = 0; t < 4; t++) begin
      model.offer_active[t] = 0;
      model.hold_start[t] = NEVER;
      commit_waited[t] = 0;
    end
  endtask

  task automatic core_cycle();
    int at;
    int last;
    at = core_edges + 1;
    last = core_edges;

    // IN RESET
    if (core_in_reset(last)) begin
      if (last >= core_reset_from + 1) begin
        check_reset_outputs(last);
      end
      if (!core_reset_seen) begin
        core_reset_seen = 1;
        model.reset_core(at);
        clear_driver();
      end
      // Ready outputs may still be high in the first cycle of the window, so junk starts one edge later.
      if (last >= core_reset_from + 1) begin
        drive_reset_junk();
      end else begin
        drive_idle();
        forward_ready = '0;
        drain_ready = 1'b0;
        violation_ready = 1'b0;
      end
      last_data_edge = at;
      return;
    end
    core_reset_seen = 0;

    // the ready registers take their first value at the edge that ends the reset
    if (last == core_reset_until) begin
      check_reset_outputs(last);
    end
    if (k_hold_traffic || core_rst_n == 1'b0 || last < core_reset_until || last <= core_reset_until + 1) begin
      last_data_edge = at;
    end
    if (k_hold_traffic || core_rst_n == 1'b0 || last < core_reset_until) begin
      drive_idle();
      forward_ready = '0;
      drain_ready = 1'b0;
      violation_ready = 1'b0;
      return;
    end

    model.begin_cycle(at);
    run_cycle(at);
  endtask

  task automatic check_reset_outputs(int last);
    if (dispatch_ready != 0 || load_addr_ready != 0 || store_addr_ready != 0 || store_data_ready != 0 ||
        commit_ready != 0 || flush_ready != 0 || snoop_ready != 0) begin
      fail($sformatf("a ready output is high in reset (after edge %0d): dispatch %b load %b store %b data %b commit %b flush %b snoop %b",
                     last, dispatch_ready, load_addr_ready, store_addr_ready, store_data_ready, commit_ready, flush_ready, snoop_ready));
    end
    if (forward_valid != 0 || drain_valid != 0 || violation_valid != 0) begin
      fail($sformatf("a valid output is high in reset (after edge %0d): forward %b drain %b violation %b",
                     last, forward_valid, drain_valid, violation_valid));
    end
  endtask

  task automatic drive_reset_junk();
    dispatch_valid = rnd() % 2;
    dispatch_thread = rnd() % 4;
    dispatch_op_valid = rnd() % 16;
    dispatch_op_store = rnd() % 16;
    dispatch_op_kind = '0;
    load_addr_valid = rnd() % 4;
    store_addr_valid = rnd() % 4;
    store_data_valid = rnd() % 4;
    commit_valid = rnd() % 2;
    flush_valid = rnd() % 2;
    snoop_valid = rnd() % 2;
    snoop_line[31:0] = rnd();
    snoop_line[37:32] = 6'(rnd());
    load_addr_addr[31:0] = rnd();
    load_addr_addr[63:32] = rnd();
    load_addr_addr[87:64] = 24'(rnd());
    load_addr_addr = load_addr_addr & {40'hff_ffff_fff0, 4'h0, 40'hff_ffff_fff0, 4'h0};
    forward_ready = '1;
    drain_ready = 1'b1;
    violation_ready = 1'b1;
  endtask

  // No control output, and no payload that a valid output carries, may be unknown.
  task automatic check_known(int at);
    if ($isunknown({dispatch_ready, dispatch_load_free, dispatch_store_free, load_addr_ready, store_addr_ready,
                    store_data_ready, forward_valid, commit_ready, flush_ready, violation_valid, drain_valid, snoop_ready})) begin
      fail($sformatf("a control output is unknown after edge %0d", at - 1));
    end
    for (int k = 0; k < 4; k++) begin
      if (dispatch_load_free[k] === 1'b1 && $isunknown(dispatch_load_entry[8*k +: 8])) begin
        fail($sformatf("offered load entry of slot %0d is unknown", k));
      end
      if (dispatch_store_free[k] === 1'b1 && $isunknown(dispatch_store_entry[7*k +: 7])) begin
        fail($sformatf("offered store entry of slot %0d is unknown", k));
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (forward_valid[p] === 1'b1 && $isunknown({forward_entry[8*p +: 8], forward_thread[2*p +: 2], forward_lsn[10*p +: 10],
                                                   forward_mask[16*p +: 16], forward_retry[p]})) begin
        fail($sformatf("pipe %0d result has an unknown field", p));
      end
    end
    if (drain_valid === 1'b1 && $isunknown({drain_addr, drain_mask, drain_kind, drain_thread, drain_poison})) begin
      fail("drain has an unknown field");
    end
    if (violation_valid === 1'b1 && $isunknown({violation_thread, violation_kind, violation_lsn, violation_ssn, violation_trap_type})) begin
      fail("violation report has an unknown field");
    end
  endtask

  // ONE CORE CYCLE
  task automatic run_cycle(int at);
    bit do_report;
    bit [1:0] do_result;
    bit do_drain;
    bit do_flush;
    bit do_commit;
    bit do_dispatch;
    bit [1:0] do_load;
    bit [1:0] do_store;
    bit [1:0] do_data;
    bit do_snoop;
    int hold_of_commit;
    lsq_op group[$];
    int slots[$];
    int group_thread;

    check_known(at);

    // OUTPUT PORTS: VIOLATIONS
    // A flush withdraws an offered report of its thread at its own edge, and the next report
    // comes three edges after one leaves the port.
    violation_ready = !chance(k_violation_low_pct) && !k_violation_hold;
    if (violation_seen && !(violation_valid && violation_payload ==
                            {violation_thread, violation_kind, violation_lsn, violation_ssn, violation_trap_type, 1'b1})) begin
      if (flush_done_edge[violation_payload[31:30]] == at - 1) begin
        violation_left = at - 1;
      end else begin
        fail(violation_valid ? "violation report changed while offered" : "violation report withdrawn before it was taken");
      end
      violation_seen = 0;
    end
    if (violation_valid) begin
      bit [31:0] payload;
      payload = {violation_thread, violation_kind, violation_lsn, violation_ssn, violation_trap_type, 1'b1};
      if (!violation_seen) begin
        violation_first = at;
        if (at - violation_left < 3) begin
          fail($sformatf("violation report offered at edge %0d, %0d edges after the last one left the port", at,
                         at - violation_left));
        end
      end
      violation_seen = 1;
      violation_payload = payload;
    end else begin
      violation_seen = 0;
    end
    do_report = violation_valid && violation_ready;

    // OUTPUT PORTS: FORWARDING RESULTS
    for (int p = 0; p < 2; p++) begin
      if (forward_low[p] > 0) begin
        forward_low[p]--;
        forward_ready[p] = 1'b0;
      end else if (k_forward_hold || k_forward_hold_pipe[p]) begin
        forward_ready[p] = 1'b0;
      end else if (chance(k_forward_low_pct)) begin
        forward_low[p] = range(1, k_forward_low_max) - 1;
        forward_ready[p] = 1'b0;
      end else begin
        forward_ready[p] = 1'b1;
      end
      if (forward_valid[p]) begin
        bit [180:0] payload;
        if (model.trace) begin
          $display("       [%0d] pipe %0d shows entry %0d t%0d lsn %0d mask %h retry %0d ready %0d", at, p,
                   forward_entry[8*p +: 8], forward_thread[2*p +: 2], forward_lsn[10*p +: 10], forward_mask[16*p +: 16],
                   forward_retry[p], forward_ready[p]);
        end
        // bytes outside the mask carry no defined value
        payload = {forward_entry[8*p +: 8], forward_thread[2*p +: 2], forward_lsn[10*p +: 10],
                   forward_data[128*p +: 128] & lsq_ref_model::byte_select(forward_mask[16*p +: 16]),
                   forward_mask[16*p +: 16], forward_retry[p], 16'h0};
        if (forward_seen[p] && payload != forward_payload[p] && !result_withdrawn(forward_seen_thread[p], at)) begin
          fail($sformatf("pipe %0d result changed while offered", p));
        end
        if (result_hidden(forward_thread[2*p +: 2], at)) begin
          fail($sformatf("pipe %0d offers a result of thread %0d at edge %0d, %0d edges after its flush", p,
                         forward_thread[2*p +: 2], at, at - flush_done_edge[forward_thread[2*p +: 2]]));
        end
        forward_seen[p] = !forward_ready[p];
        forward_payload[p] = payload;
        forward_seen_thread[p] = forward_thread[2*p +: 2];
      end else begin
        if (forward_seen[p] && !result_withdrawn(forward_seen_thread[p], at)) begin
          fail($sformatf("pipe %0d result withdrawn before it was taken", p));
        end
        forward_seen[p] = 0;
      end
      do_result[p] = forward_valid[p] && forward_ready[p];
      if (forward_valid[p] && !forward_ready[p]) begin
        model.last_result_edge[p] = at;
      end
      model.check_result_due(p, forward_valid[p]);
    end

    // OUTPUT PORTS: DRAIN
    if (drain_low > 0) begin
      drain_low--;
      drain_ready = 1'b0;
    end else if (k_drain_hold) begin
      drain_ready = 1'b0;
    end else if (chance(k_drain_low_pct)) begin
      drain_low = range(1, k_drain_low_max) - 1;
      drain_ready = 1'b0;
    end else begin
      drain_ready = 1'b1;
    end
    if (drain_valid) begin
      bit [185:0] payload;
      payload = {drain_addr, drain_mask, drain_data, drain_kind, drain_poison};
      model.drain_offered(drain_thread, drain_addr, drain_mask, drain_data, drain_kind);
      if (drain_seen && payload != drain_payload) begin
        fail("drain changed while offered");
      end
      drain_seen = !drain_ready;
      drain_payload = payload;
    end else begin
      if (drain_seen) begin
        fail("drain withdrawn before it was taken");
      end
      drain_seen = 0;
    end
    do_drain = drain_valid && drain_ready;

    // INPUT PORTS: FLUSH
    do_flush = 0;
    decide_flush(at, do_flush);

    // INPUT PORTS: COMMIT
    do_commit = 0;
    decide_commit(at, do_commit);

    // INPUT PORTS: DISPATCH
    do_dispatch = 0;
    group_thread = 0;
    decide_dispatch(at, do_flush, group, slots, group_thread, do_dispatch);

    // INPUT PORTS: ADDRESSES AND DATA
    for (int p = 0; p < 2; p++) begin
      decide_store_addr(p, at, do_store[p]);
      decide_load_addr(p, at, do_load[p]);
      decide_store_data(p, at, do_data[p]);
    end

    // INPUT PORTS: SNOOP
    decide_snoop(at, do_snoop);

    if (measuring) begin
      measure_ports(group, do_drain);
    end

    // MODEL: STATE BEFORE THE EDGE
    model.check_offer(dispatch_load_free, dispatch_store_free, dispatch_load_entry, dispatch_store_entry);
    if (do_dispatch) begin
      model.check_dispatch_entries(group);
    end
    check_ready_rules(at);

    // MODEL: OUTPUT TRANSFERS AT THIS EDGE
    if (do_report) begin
      take_report(at);
    end
    if (do_drain) begin
      take_drain(at);
    end
    for (int p = 0; p < 2; p++) begin
      if (do_result[p]) begin
        take_result(p, at);
      end
    end

    // MODEL: INPUT TRANSFERS AT THIS EDGE
    hold_of_commit = model.hold_start[commit_t];
    if (do_flush) begin
      if (measuring) m_flushes++;
      model.flush(flush_t, flush_l_target, flush_s_target);
      flush_busy = 0;
      flush_done_edge[flush_t] = at;
      flush_ready_back[flush_t] = 0;

      // a flush that ended the hold lets an offer of the same edge start the next one
      if (commit_on && commit_t == flush_t && model.hold_start[flush_t] == NEVER) begin
        model.hold_start[flush_t] = at;
      end
      if (flush_pending[flush_t] && flush_pending_l[flush_t] >= flush_l_target) begin
        flush_pending[flush_t] = 0;
      end
      last_progress = at;
    end
    if (do_commit) begin
      if (measuring) begin
        m_commits++;
        m_commit_wait += at - hold_of_commit;
        m_commit_stores += model.offer_s[commit_t] - model.commit_s[commit_t];
        m_commit_loads += model.offer_l[commit_t] - model.commit_l[commit_t];
      end
      model.commit(commit_t, model.offer_l[commit_t], model.offer_s[commit_t], hold_of_commit);
      commit_waited[commit_t] = 0;
      last_progress = at;
    end
    if (do_dispatch) begin
      model.dispatch(group_thread, group, slots);
      foreach (group[i]) begin
        queue_op(group[i]);
      end
      if (first_dispatch_after_reset < 0) begin
        first_dispatch_after_reset = at;
      end
      last_progress = at;
    end
    // an access that the ports discard is presented again if its op survives
    for (int p = 0; p < 2; p++) begin
      if (do_store[p]) begin
        bit taken;
        taken = model.address_current(sa_op[p].thread, sa_epoch[p]);
        model.store_addr(p, sa_op[p], sa_epoch[p]);
        model.update_store_complete(sa_op[p]);
        sa_busy[p] = 0;
        if (!taken) begin
          present_again(sa_op[p], q_store_addr);
        end
        if (measuring) m_store_addrs++;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (do_load[p]) begin
        bit taken;
        taken = model.address_current(la_op[p].thread, la_epoch[p]);
        void'(model.load_addr(p, la_op[p], la_epoch[p]));
        remember_line(la_op[p].line);
        la_busy[p] = 0;
        if (!taken) begin
          present_again(la_op[p], q_load);
        end
        if (measuring) m_loads++;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (do_data[p]) begin
        last_data_edge = at;
        model.store_data(p, sd_op[p], sd_epoch[p]);
        model.update_store_complete(sd_op[p]);
        sd_busy[p] = 0;
        if (sd_epoch[p] != model.epoch[sd_op[p].thread]) begin
          present_again(sd_op[p], q_store_data);
        end
        if (measuring) m_store_data++;
      end
    end
    if (do_snoop) begin
      last_snoop_edge = at;
      snoop_directed = 0;
      model.n_snoops++;
      count_search(0, snoop_line, 0);
      model.add_source(snoop_line, 4'hf, 0, 0);
      snoop_busy = 0;
    end
    if (measuring) begin
      model_order_queue(at, do_snoop, snoop_line, do_drain, drain_addr[39:2], drain_thread);
    end
    if (do_drain) begin
      count_search(1, drain_addr[39:2], drain_thread);
      model.add_source(drain_addr[39:2], ~(4'b1 << drain_thread), 1, drain_thread);
    end

    // END OF CYCLE
    end_cycle_checks(at);
  endtask

  // Where the sustained rate goes: which ready is low and which port has nothing to send.
  function automatic void measure_ports(lsq_op dispatched_now[$], bit drained);
    int ops;
    ops = dispatched_now.size();
    m_dispatched += ops;
    if ((dispatch_ready & k_threads) == 0) begin
      m_dispatch_blocked++;
    end
    for (int k = 0; k < 4; k++) begin
      m_slot_no_load += !dispatch_load_free[k];
      m_slot_no_store += !dispatch_store_free[k];
    end
    for (int p = 0; p < 2; p++) begin
      m_load_ready_low += !load_addr_ready[p];
      m_store_ready_low += !store_addr_ready[p];
      m_data_ready_low += !store_data_ready[p];
      m_load_idle += !la_busy[p];
      m_store_idle += !sa_busy[p];
      m_data_idle += !sd_busy[p];
    end
    m_snoop_ready_low += !snoop_ready;
    m_snoop_offered += snoop_valid;
    m_snoops_taken += snoop_valid && snoop_ready;
    if (!drain_valid && model.any_undrained() && !snoop_ready) begin
      m_drain_blocked_full++;
    end
    if (ops < 4) begin
      m_dispatch_short++;
      if ((dispatch_ready & k_threads) == 0) begin
        m_lost_no_thread += 4 - ops;
      end
    end
    foreach (dispatched_now[i]) begin
      if (dispatched_now[i].is_store) begin
        m_stores_dispatched++;
      end else begin
        m_loads_dispatched++;
      end
    end
    if (!commit_valid) begin
      m_no_commit_offer++;
    end else if (!commit_ready[commit_thread]) begin
      m_hold_on_port++;
    end
    for (int t = 0; t < 4; t++) begin
      m_threads_on_hold += model.offer_active[t] && !commit_ready[t];
    end
    m_drains += drained;
    if (!drain_valid && model.any_undrained()) begin
      m_drain_waiting++;
    end
    m_live_loads += model.total_live_loads();
    m_live_stores += model.total_live_stores();
    for (int t = 0; t < 4; t++) begin
      m_undrained += model.undrained_stores(t);
    end
  endfunction

  bit search_last_drain = 0;
  bit [37:0] search_last_line = 0;
  int search_last_thread = 0;

  function automatic void count_search(bit is_drain, bit [37:0] line, int t);
    bit merged;
    merged = is_drain && search_last_drain && search_last_line == line && search_last_thread == t;
    if (measuring && !merged) begin
      m_searches++;
    end
    search_last_drain = is_drain;
    search_last_line = line;
    search_last_thread = t;
  endfunction

  // ORDERING QUEUE MODEL
  // The queue as the specification describes it, fed with the snoop and drain transfers of the
  // window. Each entry issues in order, one a cycle, at the earliest four edges after its last
  // transfer, and a drain merges with the last entry while that is an unissued drain search of
  // its line and thread. The design's own queue is not visible at the ports.
  bit queue_drain[$];
  bit [37:0] queue_line[$];
  int queue_thread[$];
  int queue_ready[$];

  function automatic void model_order_queue(int at, bit snoop_now, bit [37:0] snoop_line_now, bit drain_now,
                                            bit [37:0] drain_line_now, int drain_thread_now);
    int last;
    if (queue_ready.size() > 0 && queue_ready[0] <= at) begin
      void'(queue_drain.pop_front());
      void'(queue_line.pop_front());
      void'(queue_thread.pop_front());
      void'(queue_ready.pop_front());
    end else begin
      m_queue_idle++;
    end
    if (snoop_now) begin
      queue_drain.push_back(0);
      queue_line.push_back(snoop_line_now);
      queue_thread.push_back(0);
      queue_ready.push_back(at + 4);
      m_queue_searches++;
    end
    if (drain_now) begin
      last = queue_ready.size() - 1;
      if (last >= 0 && queue_drain[last] && queue_line[last] == drain_line_now && queue_thread[last] == drain_thread_now) begin
        queue_ready[last] = at + 4;
        m_queue_merges++;
      end else begin
        queue_drain.push_back(1);
        queue_line.push_back(drain_line_now);
        queue_thread.push_back(drain_thread_now);
        queue_ready.push_back(at + 4);
        m_queue_searches++;
        m_queue_drain_searches++;
      end
    end
    m_queue_occupancy += queue_ready.size();
    if (queue_ready.size() >= 7) begin
      m_queue_full++;
    end
  endfunction

  // A result of the thread offered at the edge after its flush and not taken is withdrawn at the next,
  // and none of the thread is offered at the two edges after that.
  function automatic bit result_withdrawn(int t, int at);
    return flush_done_edge[t] == at - 2;
  endfunction

  function automatic bit result_hidden(int t, int at);
    return at - flush_done_edge[t] == 2 || at - flush_done_edge[t] == 3;
  endfunction

  function automatic void present_again(lsq_op op, ref lsq_op queue[$]);
    if (op.alive && !op.committed) begin
      n_presented_again++;
      if (measuring) m_again++;
      op.pin_port = -1;
      queue.push_back(op);
    end
  endfunction

  function automatic void remember_line(bit [37:0] line);
    recent_lines[recent_count % 32] = line;
    recent_count++;
  endfunction

  function automatic void queue_op(lsq_op op);
    op.ready_edge = op.disp_edge + k_issue_min + ((k_issue_delay > 0) ? range(0, k_issue_delay) : 0);
    if (op.is_store) begin
      if (!op.hold_addr) begin
        q_store_addr.push_back(op);
      end
      if (!op.hold_data) begin
        q_store_data.push_back(op);
      end
    end else if (!op.hold_addr) begin
      q_load.push_back(op);
    end
  endfunction

  // REPORT
  task automatic take_report(int at);
    int bl;
    int bs;
    int t;
    t = violation_thread;
    reports_taken[t]++;
    if (measuring) m_reports[violation_kind]++;
    violation_seen = 0;
    violation_left = at;
    if (model.report(t, violation_kind, violation_lsn, violation_ssn, violation_trap_type, violation_first, bl, bs)) begin
      model.report_point_l[t] = bl;
      model.report_point_s[t] = bs;
      model.report_point_kind[t] = violation_kind;
      if (k_answer_hold[t]) begin
        if (!answer_held[t] || bl < answer_held_l[t]) begin
          answer_held[t] = 1;
          answer_held_l[t] = bl;
          answer_held_s[t] = bs;
        end
      end else begin
        request_flush(t, bl, bs);
      end
    end
    last_progress = at;
  endtask

  // DRAIN
  task automatic take_drain(int at);
    int mark_drain;
    drain_seen = 0;
    mark_drain = model.drain_ptr[drain_thread];
    model.drain(drain_thread, drain_addr, drain_mask, drain_data, drain_kind, drain_poison);
    drains_seen++;
    if (measuring) begin
      for (int q = mark_drain; q < model.drain_ptr[drain_thread]; q++) begin
        lsq_op st;
        int done_edge;
        st = model.stores[drain_thread][q & 511];
        done_edge = st.addr_edge > st.data_edge ? st.addr_edge : st.data_edge;
        m_drained_stores++;
        m_commit_to_drain += at - st.commit_edge;
        m_dispatch_to_done += done_edge - st.disp_edge;
        m_done_to_commit += st.commit_edge - done_edge;
      end
    end
    drain_log_chunk.push_back(drain_addr);
    drain_log_mask.push_back(drain_mask);
    drain_log_kind.push_back(drain_kind);
    drain_log_data.push_back(drain_data);
    last_progress = at;
  endtask

  // RESULT
  task automatic take_result(int p, int at);
    lsq_op op;
    forward_seen[p] = 0;
    op = model.result(p, forward_entry[8*p +: 8], forward_thread[2*p +: 2], forward_lsn[10*p +: 10],
                      forward_data[128*p +: 128], forward_mask[16*p +: 16], forward_retry[p]);
    last_progress = at;
    if (op == null) begin
      return;
    end
    if (forward_retry[p]) begin
      if (measuring) m_retries++;
      op.retry_at = at + 1 + range(0, k_retry_delay);
      q_load.push_back(op);
    end else begin
      op.complete = 1;
    end
  endtask

  // FLUSH PORT
  task automatic decide_flush(int at, output bit transfer);
    transfer = 0;

    // random flushes at full rate
    if (k_flush_max > 0 && at >= next_random_flush) begin
      int t;
      int bl;
      int bs;
      t = range(0, 3);
      next_random_flush = at + range(k_flush_min, k_flush_max);
      if (!flush_pending[t] && random_flush_point(t, bl, bs)) begin
        request_flush(t, bl, bs);
      end
    end

    if (!flush_busy) begin
      for (int i = 0; i < 4; i++) begin
        int t;
        t = (at + i) % 4;
        if (flush_pending[t] && flush_allowed(t)) begin
          // An offer past the flush point could never be taken, so it is withdrawn.
          if (model.offer_active[t] && (flush_pending_l[t] < model.offer_l[t] || flush_pending_s[t] < model.offer_s[t])) begin
            model.offer_active[t] = 0;
            commit_waited[t] = 0;
          end
          flush_busy = 1;
          flush_t = t;
          flush_l_target = flush_pending_l[t];
          flush_s_target = flush_pending_s[t];
          break;
        end
      end
    end
    flush_valid = flush_busy;
    flush_thread = flush_t;
    flush_lsn = flush_l_target[9:0];
    flush_ssn = flush_s_target[8:0];
    transfer = flush_busy && flush_ready[flush_t];
  endtask

  function automatic bit blocks_flush(lsq_op op, bit [1:0] sent_epoch, int t, bit [1:0] after);
    return op.thread == t && sent_epoch == after;
  endfunction

  // A flush waits until no offered access carries the epoch that the flush will make.
  function automatic bit flush_allowed(int t);
    bit [1:0] after;
    after = model.epoch[t] + 2'd1;
    for (int p = 0; p < 2; p++) begin
      if (la_busy[p]) begin
        if (blocks_flush(la_op[p], la_epoch[p], t, after)) begin
          return 0;
        end
      end
      if (sa_busy[p]) begin
        if (blocks_flush(sa_op[p], sa_epoch[p], t, after)) begin
          return 0;
        end
      end
      if (sd_busy[p]) begin
        if (blocks_flush(sd_op[p], sd_epoch[p], t, after)) begin
          return 0;
        end
      end
    end
    if (flush_pending_l[t] < model.commit_l[t] || flush_pending_s[t] < model.commit_s[t]) begin
      flush_pending[t] = 0;
      return 0;
    end
    return 1;
  endfunction

  // COMMIT PORT
  // A thread whose hold is over transfers first; otherwise a thread with completed work
  // starts its hold, and otherwise a thread on hold is offered again.
  task automatic decide_commit(int at, output bit transfer);
    int cl;
    int cs;
    transfer = 0;
    commit_on = 0;
    if (k_commit_after != null && k_commit_after.data_ok) begin
      k_commit = 1;
      k_commit_after = null;
    end

    // a directed offer made once, at a set edge after a flush of its thread
    if (k_single_offer >= 0 && flush_done_edge[k_single_offer] > k_single_armed &&
        at == flush_done_edge[k_single_offer] + k_single_delay) begin
      if (model.offer_active[k_single_offer]) begin
        commit_on = 1;
        commit_t = k_single_offer;
      end else if (commit_point(k_single_offer, cl, cs)) begin
        commit_on = 1;
        commit_t = k_single_offer;
        start_offer(k_single_offer, cl, cs, at);
      end
      single_offer_edge = commit_on ? at : -1;
      k_single_offer = -1;
    end
    if (at == k_offer_edge && model.offer_active[k_offer_thread]) begin
      commit_on = 1;
      commit_t = k_offer_thread;
    end
    if (k_commit) begin
      // a directed offer may start its hold at the edge at which a directed snoop transfers
      if (k_offer_with_snoop >= 0 && snoop_ready && (snoop_directed || (!snoop_busy && snoop_request))) begin
        if (!model.offer_active[k_offer_with_snoop] && commit_point(k_offer_with_snoop, cl, cs)) begin
          commit_on = 1;
          commit_t = k_offer_with_snoop;
          start_offer(k_offer_with_snoop, cl, cs, at);
        end
        k_offer_with_snoop = -1;
      end

      // a core may also keep one offer on the port until it transfers
      if (!commit_on && commit_valid && model.offer_active[commit_t] && k_commit_mask[commit_t] && chance(k_sticky_pct)) begin
        commit_on = 1;
      end
      for (int i = 0; i < 4 && !commit_on; i++) begin
        int t;
        t = (commit_rr + i) % 4;
        if (model.offer_active[t] && commit_ready[t]) begin
          commit_on = 1;
          commit_t = t;
        end
      end
      for (int i = 0; i < 4 && !commit_on; i++) begin
        int t;
        t = (commit_rr + i) % 4;
        if (model.offer_active[t] || flush_pending[t] || model.report_pending[t] >= 0 || !k_commit_mask[t] ||
            !chance(k_commit_pct)) begin
          continue;
        end
        if (commit_point(t, cl, cs)) begin
          commit_on = 1;
          commit_t = t;
          start_offer(t, cl, cs, at);
        end
      end
      for (int i = 0; i < 4 && !commit_on; i++) begin
        int t;
        t = (commit_rr + i) % 4;
        if (model.offer_active[t] && chance(k_reoffer_pct)) begin
          commit_on = 1;
          commit_t = t;
        end
      end
    end
    if (commit_on) begin
      commit_rr = (commit_t + 1) % 4;
      if (model.hold_start[commit_t] == NEVER) begin
        model.hold_start[commit_t] = at;
        if (commit_ready[commit_t]) begin
          fail($sformatf("commit_ready[%0d] is high in the cycle in which a commit is first offered", commit_t));
        end
      end
    end
    commit_valid = commit_on;
    commit_thread = commit_t;
    commit_lsn = model.offer_l[commit_t][9:0];
    commit_ssn = model.offer_s[commit_t][8:0];
    transfer = commit_on && commit_ready[commit_t];

    // an offer is taken within 600 cycles of commit traffic
    for (int t = 0; t < 4; t++) begin
      if (k_commit && model.offer_active[t]) begin
        commit_waited[t]++;
        if (commit_waited[t] == 600) begin
          fail($sformatf("commit of thread %0d offered since edge %0d is never taken", t, model.offer_first[t]));
        end
      end
    end
  endtask

  function automatic void start_offer(int t, int cl, int cs, int at);
    model.offer_active[t] = 1;
    model.offer_first[t] = at;
    model.offer_l[t] = cl;
    model.offer_s[t] = cs;
    if (model.hold_start[t] == NEVER) begin
      model.hold_start[t] = at;
      if (commit_ready[t]) begin
        fail($sformatf("commit_ready[%0d] is high in the cycle in which a commit is first offered", t));
      end
    end
  endfunction

  // DISPATCH PORT
  task automatic decide_dispatch(int at, bit flush_now, ref lsq_op group[$], ref int slots[$],
                                 output int thread, output bit transfer);
    bit random_allowed;
    transfer = 0;
    thread = 0;
    group.delete();
    slots.delete();
    dispatch_valid = 1'b0;
    dispatch_op_valid = '0;
    dispatch_op_store = '0;
    dispatch_op_kind = '0;

    // the thread field is free while no group is offered, and a test may set it
    if (k_idle_thread >= 0) begin
      dispatch_thread = 2'(k_idle_thread);
    end
    random_allowed = k_fill || chance(k_dispatch_pct);
    for (int i = 0; i < 4; i++) begin
      int t;
      t = (dispatch_rr + i) % 4;
      if (!dispatch_ready[t] || !thread_has_ops(t) || (!random_allowed && script_q[t].size() == 0)) begin
        continue;
      end
      if (flush_pending[t] && !(flush_now && flush_t == t && flush_pending_l[t] == flush_l_target)) begin
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        lsq_op op;
        if (!thread_has_ops(t) || (k_gap_pct > 0 && chance(k_gap_pct))) begin
          continue;
        end
        if (script_q[t].size() == 0 && (model.live_loads(t) + count_loads(group) >= k_cap_loads ||
                                         model.live_stores(t) + group.size() - count_loads(group) >= k_cap_stores)) begin
          break;
        end
        op = peek_op(t);
        if (op.slot_min > k) begin
          continue;
        end

        // while filling, the next op takes the kind of entry that is still free
        if ((k_fill || k_adapt) && script_q[t].size() == 0) begin
          if (op.is_store && !dispatch_store_free[k] && dispatch_load_free[k]) begin
            next_op[t] = generate_op(t, 0);
          end else if (!op.is_store && !dispatch_load_free[k] && dispatch_store_free[k]) begin
            next_op[t] = generate_op(t, 1);
          end
          op = next_op[t];
        end
        if (measuring && !(op.is_store ? dispatch_store_free[k] : dispatch_load_free[k])) begin
          if (op.is_store) begin
            m_lost_no_store++;
          end else begin
            m_lost_no_load++;
          end
        end
        if (op.is_store ? dispatch_store_free[k] : dispatch_load_free[k]) begin
          op.entry = op.is_store ? int'(dispatch_store_entry[7*k +: 7]) : int'(dispatch_load_entry[8*k +: 8]);
          group.push_back(op);
          slots.push_back(k);
          dispatch_op_valid[k] = 1'b1;
          dispatch_op_store[k] = op.is_store;
          dispatch_op_kind[2*k +: 2] = op.is_store ? op.kind : 2'd0;
          take_op(t);
        end
      end
      if (group.size() > 0) begin
        thread = t;
        dispatch_rr = t + 1;
        dispatch_valid = 1'b1;
        dispatch_thread = t;
        transfer = 1;
        break;
      end
    end
  endtask

  function automatic int count_loads(lsq_op group[$]);
    int n;
    n = 0;
    foreach (group[i]) begin
      if (!group[i].is_store) begin
        n++;
      end
    end
    return n;
  endfunction

  // LOAD ADDRESS PORT
  task automatic decide_load_addr(int p, int at, output bit transfer);
    if (!la_busy[p]) begin
      lsq_op op;
      op = pick_pinned(pin_load, p, at);
      if (op == null && chance(k_load_issue_pct)) begin
        op = pick(q_load, at, 0);
      end
      if (op != null) begin
        la_busy[p] = 1;
        la_op[p] = op;
        la_epoch[p] = address_epoch(op, at);
      end
    end
    load_addr_valid[p] = la_busy[p];
    if (la_busy[p]) begin
      load_addr_entry[8*p +: 8] = la_op[p].entry;
      load_addr_thread[2*p +: 2] = la_op[p].thread;
      load_addr_lsn[10*p +: 10] = la_op[p].lseq[9:0];
      load_addr_ssn[9*p +: 9] = la_op[p].sseq[8:0];
      load_addr_epoch[2*p +: 2] = la_epoch[p];
      load_addr_addr[44*p +: 44] = la_op[p].addr;
      load_addr_size[2*p +: 2] = la_op[p].size;
    end
    transfer = la_busy[p] && load_addr_ready[p];
  endtask

  // The core's address stage still holds the epoch before a flush at the edge after it, and the
  // address is then taken. Now and then it carries the new epoch there, which is discarded.
  function automatic bit [1:0] address_epoch(lsq_op op, int at);
    if (at == flush_done_edge[op.thread] + 1 && op.disp_edge < flush_done_edge[op.thread] && op.alive &&
        !chance(k_stale_pct)) begin
      return model.epoch_before[op.thread];
    end
    return op.epoch;
  endfunction

  // STORE ADDRESS PORT
  task automatic decide_store_addr(int p, int at, output bit transfer);
    if (!sa_busy[p]) begin
      lsq_op op;
      op = pick_pinned(pin_store_addr, p, at);
      if (op == null && chance(k_store_issue_pct)) begin
        op = pick(q_store_addr, at, 1);
      end
      if (op != null) begin
        sa_busy[p] = 1;
        sa_op[p] = op;
        sa_epoch[p] = address_epoch(op, at);
      end
    end
    store_addr_valid[p] = sa_busy[p];
    if (sa_busy[p]) begin
      store_addr_entry[7*p +: 7] = sa_op[p].entry;
      store_addr_thread[2*p +: 2] = sa_op[p].thread;
      store_addr_ssn[9*p +: 9] = sa_op[p].sseq[8:0];
      store_addr_lsn[10*p +: 10] = sa_op[p].lseq[9:0];
      store_addr_epoch[2*p +: 2] = sa_epoch[p];
      store_addr_addr[44*p +: 44] = sa_op[p].addr;
      store_addr_size[2*p +: 2] = sa_op[p].size;
    end
    transfer = sa_busy[p] && store_addr_ready[p];
  endtask

  // STORE DATA PORT
  task automatic decide_store_data(int p, int at, output bit transfer);
    if (!sd_busy[p]) begin
      lsq_op op;
      op = null;
      if (chance(k_data_issue_pct)) begin
        op = pick(q_store_data, at, 2);
      end
      if (op != null) begin
        sd_busy[p] = 1;
        sd_op[p] = op;
        sd_epoch[p] = op.epoch;
      end
    end
    store_data_valid[p] = sd_busy[p];
    if (sd_busy[p]) begin
      store_data_entry[7*p +: 7] = sd_op[p].entry;
      store_data_thread[2*p +: 2] = sd_op[p].thread;
      store_data_epoch[2*p +: 2] = sd_epoch[p];
      store_data_data[128*p +: 128] = sd_op[p].data;
    end
    transfer = sd_busy[p] && store_data_ready[p];
  endtask

  // SNOOP PORT
  task automatic decide_snoop(int at, output bit transfer);
    if (!snoop_busy && snoop_request) begin
      snoop_busy = 1;
      snoop_directed = 1;
      snoop_line = snoop_request_line;
      snoop_request = 0;
    end
    if (!snoop_busy && !k_snoop_hold && chance(k_snoop_pct)) begin
      snoop_busy = 1;
      if (recent_count > 0 && chance(k_snoop_hit_pct)) begin
        snoop_line = recent_lines[range(0, (recent_count < 32 ? recent_count : 32) - 1)];
      end else begin
        snoop_line = {6'h3f, 20'h0, 12'(range(0, 4095))};
      end
    end
    snoop_valid = snoop_busy;
    transfer = snoop_busy && snoop_ready;
    if (snoop_busy && !snoop_ready) begin
      snoop_stalls++;
    end
    if (model.trace && snoop_busy) begin
      $display("       [%0d] snoop offered line %h ready %0d", at, snoop_line, snoop_ready);
    end
  endtask

  // READY RULES
  task automatic check_ready_rules(int at);
    for (int t = 0; t < 4; t++) begin
      int loads_left;
      int stores_left;
      loads_left = model.limit_high(t) - model.live_loads(t);
      stores_left = model.limit_high(4 + t) - model.live_stores(t);
      if (dispatch_ready[t] && (loads_left < 4 || stores_left < 4)) begin
        fail($sformatf("dispatch_ready[%0d] is high with %0d load and %0d store entries left below its limits",
                       t, loads_left, stores_left));
      end

      // a thread well below its limits must be able to dispatch
      if (model.limit_low(t) - model.live_loads(t) >= 4 &&
          model.limit_low(4 + t) - model.live_stores(t) - model.undrained_stores(t) >= 4 &&
          !dispatch_ready[t]) begin
        ready_idle[t]++;
        if (ready_idle[t] == 24) begin
          fail($sformatf("dispatch_ready[%0d] stays low with %0d loads and %0d stores held (limits %0d and %0d)",
                         t, model.live_loads(t), model.live_stores(t) + model.undrained_stores(t),
                         model.limit_low(t), model.limit_low(4 + t)));
        end
      end else begin
        ready_idle[t] = 0;
      end

      // a transfer or a flush into the held commit ends the hold, and only an offer starts the next one
      if (model.hold_start[t] == NEVER && commit_ready[t]) begin
        fail($sformatf("commit_ready[%0d] is high although the thread has not offered a commit since its last one or a flush that ended its hold", t));
      end
      if (model.hold_start[t] != NEVER && commit_ready[t] && at - 1 < model.hold_start[t] + 3) begin
        fail($sformatf("commit_ready[%0d] is high after edge %0d, less than three edges after the first offer at edge %0d",
                       t, at - 1, model.hold_start[t]));
      end

      // low from a flush of the thread until flush_ready rises again
      if (flush_ready[t]) begin
        flush_ready_back[t] = 1;
      end
      if (commit_ready[t] && !flush_ready_back[t]) begin
        fail($sformatf("commit_ready[%0d] is high after edge %0d before flush_ready rose after the flush of edge %0d",
                       t, at - 1, flush_done_edge[t]));
      end

      // a store address of the thread holds commit_ready low until its search has reported
      if (commit_ready[t] && model.store_search_open(t, at - 1)) begin
        fail($sformatf("commit_ready[%0d] is high after edge %0d while the address search of one of its next 16 stores has not reported",
                       t, at - 1));
      end

      // no commit of a thread with a report of an operation of the held commit that is not yet flushed
      if (model.report_pending[t] >= 0 && model.report_pending[t] < at - 1 && commit_ready[t] && report_covered(t)) begin
        fail($sformatf("commit_ready[%0d] is high while its violation report of edge %0d (LSN %0d SSN %0d), inside the held commit to %0d/%0d, is not flushed",
                       t, model.report_pending[t], model.report_point_l[t], model.report_point_s[t], model.offer_l[t],
                       model.offer_s[t]));
      end

      // flush_ready stays low for 8 cycles after a flush
      if (flush_ready[t] && at - 1 - flush_done_edge[t] < 8 && flush_done_edge[t] > 0) begin
        fail($sformatf("flush_ready[%0d] is high %0d cycles after the flush of edge %0d", t,
                       at - 1 - flush_done_edge[t], flush_done_edge[t]));
      end
    end

    // store data ports are ready again once the write queues had time to empty
    for (int p = 0; p < 2; p++) begin
      if (!store_data_ready[p] && at - last_data_edge > 12) begin
        fail($sformatf("store_data_ready[%0d] is low %0d cycles after the last store data", p, at - last_data_edge));
        last_data_edge = at;
      end
    end

    // result FIFOs never overflow, and load_addr_ready returns when they empty
    for (int p = 0; p < 2; p++) begin
      if (model.outstanding(p) > RESULT_FIFO_ENTRIES) begin
        fail($sformatf("pipe %0d has %0d loads in flight, more than the %0d-entry result FIFO",
                       p, model.outstanding(p), RESULT_FIFO_ENTRIES));
      end
      if (model.outstanding(p) == 0 && !load_addr_ready[p]) begin
        load_idle[p]++;
        if (load_idle[p] == 16) begin
          fail($sformatf("load_addr_ready[%0d] stays low with no load in flight", p));
        end
      end else begin
        load_idle[p] = 0;
      end
    end
  endtask

  // A store trap is covered by the held commit when the store is, any other report when its load is.
  function automatic bit report_covered(int t);
    if (!model.offer_active[t]) begin
      return 1;
    end
    if (model.report_point_kind[t] == 3) begin
      return model.report_point_s[t] < model.offer_s[t];
    end
    return model.report_point_l[t] < model.offer_l[t];
  endfunction

  // END OF CYCLE
  task automatic end_cycle_checks(int at);
    int loads_now;
    int stores_now;
    loads_now = model.total_live_loads();
    stores_now = model.total_live_stores();
    if (loads_now > peak_loads) begin
      peak_loads = loads_now;
    end
    if (stores_now > peak_stores) begin
      peak_stores = stores_now;
    end
    if (measuring) begin
      m_cycles++;
    end
    if (at - last_progress > 3000) begin
      fail("nothing has moved for 3000 cycles");
      last_progress = at;
    end
  endtask

  // RING NODE MODEL
  int ring_register[11];
  bit ring_header_next = 0;
  bit [1:0] ring_action = 0;
  int ring_action_register = 0;
  bit [15:0] ring_expect_word[$];
  bit [15:0] ring_expect_mask[$];
  int ring_expect_edge[$];
  bit [15:0] ring_tx[$];
  bit [15:0] ring_rx[$];
  bit ring_in_reset_seen = 0;
  int ring_first_word_edge = 0;

  function automatic void ring_defaults();
    for (int r = 0; r < 4; r++) begin
      ring_register[r] = ALL_LOADS;
      ring_register[4 + r] = ALL_STORES;
    end
    ring_register[8] = 1;
    ring_register[9] = 0;
    ring_register[10] = 0;
    ring_header_next = 1;
  endfunction

  function automatic int ring_width(int index);
    if (index < 8) return 16;
    if (index == 8) return 1;
    if (index == 10) return 2;
    return 16;
  endfunction

  // The word taken at ring edge 'at' leaves in the next ring cycle.
  function automatic void ring_take(bit [15:0] word, int at);
    bit [15:0] out_word;
    bit [15:0] care;
    care = 16'hffff;
    out_word = word;
    if (ring_header_next) begin
      ring_action = 0;
      if (word[13:8] != 0) begin
        out_word = {word[15:14], word[13:8] - 6'd1, word[7:0]};
      end else if (word[15:14] == 2'd1 || word[15:14] == 2'd2) begin
        out_word = {2'd3, word[13:0]};
        ring_action = word[15:14];
        ring_action_register = word[7:0];
      end
    end else begin
      if (ring_action == 2'd1) begin
        // the error count is checked by the test that reads it
        if (ring_action_register <= 10 && ring_action_register != 9) begin
          care = 16'((1 << ring_width(ring_action_register)) - 1);
          out_word = 16'(ring_register[ring_action_register]);
        end else begin
          care = 0;
        end
      end else if (ring_action == 2'd2 && (ring_action_register < 9 || ring_action_register == 10)) begin
        int settle;
        ring_register[ring_action_register] = int'(word) & ((1 << ring_width(ring_action_register)) - 1);

        // a limit above the hardware size is stored as the hardware size
        if (ring_action_register < 8) begin
          ring_register[ring_action_register] = model.limit_cap(ring_action_register, ring_register[ring_action_register]);
        end
        settle = core_edges + int'((80.0 + 20.0) / core_period) + 12;
        model.config_change(ring_action_register, ring_register[ring_action_register], settle);
        model.note($sformatf("ring write of register %0d = %0d at core edge %0d, settled by %0d", ring_action_register,
                             ring_register[ring_action_register], core_edges, settle));
      end
    end
    ring_header_next = !ring_header_next;
    ring_expect_word.push_back(out_word);
    ring_expect_mask.push_back(care);
    ring_expect_edge.push_back(at);
  endfunction

  always @(negedge ring_clk) begin
    int at;
    int last;
    at = ring_edges + 1;
    last = ring_edges;
    if (last >= ring_reset_from && last < ring_reset_until) begin
      if (last >= ring_reset_from + 1 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is high while the ring is in reset");
      end
      if (!ring_in_reset_seen) begin
        ring_in_reset_seen = 1;
        ring_defaults();
        ring_expect_word.delete();
        ring_expect_mask.delete();
        ring_expect_edge.delete();
        ring_tx.delete();
        for (int r = 0; r <= 10; r++) begin
          if (r != 9) begin
            model.config_change(r, ring_register[r], core_edges + int'(60.0 / core_period) + 12);
          end
        end
      end

      // words offered in reset must be ignored
      ring_in_valid = (last >= ring_reset_from + 1) ? 1'(rnd()) : 1'b0;
      ring_in_data = 16'(rnd());
    end else if (ring_rst_n == 1'b0 || last < ring_reset_until) begin
      ring_in_valid = 1'b0;
    end else begin
      ring_in_reset_seen = 0;

      // words out
      if (ring_expect_edge.size() > 0 && ring_expect_edge[0] == last) begin
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring word %h not out one ring cycle after it entered", ring_expect_word[0]));
        end else if (((ring_out_data ^ ring_expect_word[0]) & ring_expect_mask[0]) != 0) begin
          fail($sformatf("ring word out %h, expected %h (bits %h)", ring_out_data, ring_expect_word[0], ring_expect_mask[0]));
        end
        ring_rx.push_back(ring_out_data);
        void'(ring_expect_word.pop_front());
        void'(ring_expect_mask.pop_front());
        void'(ring_expect_edge.pop_front());
      end else if (ring_out_valid === 1'b1) begin
        fail($sformatf("ring word %h out with none expected", ring_out_data));
      end

      // words in
      if (ring_tx.size() > 0) begin
        if (ring_first_word_edge < ring_reset_until) begin
          ring_first_word_edge = at;
        end
        ring_in_valid = 1'b1;
        ring_in_data = ring_tx.pop_front();
        ring_take(ring_in_data, at);
      end else begin
        ring_in_valid = 1'b0;
      end
    end
  end

  task automatic ring_frame(bit [1:0] op, int hops, int index, bit [15:0] data, output bit [15:0] header_out,
                            output bit [15:0] data_out);
    int timeout;
    ring_rx.delete();
    ring_tx.push_back({op, 6'(hops), 8'(index)});
    ring_tx.push_back(data);
    timeout = 0;
    while (ring_rx.size() < 2 && timeout < 40) begin
      @(posedge ring_clk);
      timeout++;
    end
    if (ring_rx.size() < 2) begin
      fail("ring frame did not come back");
      header_out = 0;
      data_out = 0;
      return;
    end
    header_out = ring_rx[0];
    data_out = ring_rx[1];
  endtask

  task automatic ring_write(int index, int value);
    bit [15:0] header_out;
    bit [15:0] data_out;
    ring_frame(2'd2, 0, index, 16'(value), header_out, data_out);
    if (index == 10 && value != 0) begin
      inject_written = 1;
    end
  endtask

  // Two write frames back to back
  task automatic ring_write_pair(int first_index, int first_value, int second_index, int second_value);
    int timeout;
    ring_rx.delete();
    ring_tx.push_back({2'd2, 6'd0, 8'(first_index)});
    ring_tx.push_back(16'(first_value));
    ring_tx.push_back({2'd2, 6'd0, 8'(second_index)});
    ring_tx.push_back(16'(second_value));
    timeout = 0;
    while (ring_rx.size() < 4 && timeout < 40) begin
      @(posedge ring_clk);
      timeout++;
    end
    if (ring_rx.size() < 4) begin
      fail("back-to-back ring writes did not come back");
    end
  endtask

  task automatic ring_read(int index, output int value);
    bit [15:0] header_out;
    bit [15:0] data_out;
    ring_frame(2'd1, 0, index, 16'hdead, header_out, data_out);
    value = int'(data_out) & ((1 << ring_width(index)) - 1);
  endtask

  // Waits for a written value to reach the core side.
  task automatic ring_settle();
    repeat (9) @(posedge ring_clk);
    repeat (12) @(posedge core_clk);
  endtask

  // TEST STEPS
  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic submit(lsq_op op);
    script_q[op.thread].push_back(op);
  endtask

  task automatic wait_dispatched(lsq_op op);
    int timeout;
    timeout = 0;
    while (!op.dispatched && timeout < 400) begin
      @(posedge core_clk);
      timeout++;
    end
    if (!op.dispatched) begin
      fail($sformatf("directed op of thread %0d was never dispatched", op.thread));
    end
  endtask

  task automatic wait_results(lsq_op op, int count);
    int timeout;
    wait_dispatched(op);
    timeout = 0;
    while (op.results < count && op.alive && timeout < 600) begin
      @(posedge core_clk);
      timeout++;
    end
    if (op.results < count && op.alive) begin
      fail($sformatf("directed load of thread %0d LSN %0d got no result", op.thread, op.lseq));
    end
  endtask

  task automatic wait_complete(lsq_op op);
    int timeout;
    wait_dispatched(op);
    timeout = 0;
    while (!op.complete && op.alive && timeout < 1500) begin
      @(posedge core_clk);
      timeout++;
    end
    if (!op.complete && op.alive) begin
      fail($sformatf("directed op of thread %0d (LSN %0d SSN %0d) never completed", op.thread, op.lseq, op.sseq));
    end
  endtask

  task automatic wait_committed(lsq_op op);
    int timeout;
    timeout = 0;
    while (!op.committed && op.alive && timeout < 600) begin
      @(posedge core_clk);
      timeout++;
    end
  endtask

  task automatic release_addr(lsq_op op);
    op.hold_addr = 0;
    if (op.is_store) begin
      q_store_addr.push_back(op);
    end else begin
      q_load.push_back(op);
    end
  endtask

  task automatic release_data(lsq_op op);
    op.hold_data = 0;
    q_store_data.push_back(op);
  endtask

  task automatic pin_addr(lsq_op op, int port, int at);
    op.hold_addr = 0;
    op.pin_port = port;
    op.pin_edge = at;
    if (op.is_store) begin
      pin_store_addr.push_back(op);
    end else begin
      pin_load.push_back(op);
    end
  endtask

  task automatic wait_drained(int timeout_cycles);
    int timeout;
    timeout = 0;
    while (model.any_undrained() && timeout < timeout_cycles) begin
      @(posedge core_clk);
      timeout++;
    end
    if (model.any_undrained()) begin
      fail("committed stores did not drain");
    end
  endtask

  function automatic void traffic_off();
    k_threads = 0;
    k_snoop_pct = 0;
    k_flush_max = 0;
    k_stale_pct = 0;
  endfunction

  function automatic void all_ready();
    k_forward_low_pct = 0;
    k_drain_low_pct = 0;
    k_violation_low_pct = 0;
    k_drain_hold = 0;
    k_forward_hold = 0;
    k_forward_hold_pipe = 0;
    k_violation_hold = 0;
  endfunction

  function automatic void release_answers();
    k_answer_hold = 0;
    for (int t = 0; t < 4; t++) begin
      if (answer_held[t]) begin
        request_flush(t, answer_held_l[t], answer_held_s[t]);
        answer_held[t] = 0;
      end
    end
  endfunction

  // Everything in flight completes, commits and drains.
  task automatic quiesce(int limit);
    int calm;
    int timeout;
    traffic_off();
    all_ready();
    release_answers();
    k_commit = 1;
    k_commit_pct = 100;
    k_load_issue_pct = 100;
    k_store_issue_pct = 100;
    k_data_issue_pct = 100;
    k_issue_delay = 0;
    k_commit_mask = 4'hf;
    calm = 0;
    timeout = 0;
    while (calm < 30 && timeout < limit) begin
      @(posedge core_clk);
      timeout++;
      if (busy_anywhere()) begin
        calm = 0;
      end else begin
        calm++;
      end
    end
    if (calm < 30) begin
      fail("the queues did not empty at the end of the test");
      report_state();
    end
  endtask

  function automatic bit busy_anywhere();
    for (int t = 0; t < 4; t++) begin
      if (model.prog[t].size() != 0 || flush_pending[t] || script_q[t].size() != 0) begin
        return 1;
      end
    end
    if (model.any_undrained() || model.outstanding(0) != 0 || model.outstanding(1) != 0) begin
      return 1;
    end
    if (forward_valid != 0 || drain_valid || violation_valid || flush_busy || snoop_busy || snoop_request) begin
      return 1;
    end
    for (int t = 0; t < 4; t++) begin
      if (model.offer_active[t]) begin
        return 1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (la_busy[p] || sa_busy[p] || sd_busy[p]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void report_state();
    for (int t = 0; t < 4; t++) begin
      $display("  thread %0d: next %0d/%0d commit %0d/%0d drained %0d, %0d ops waiting, flush pending %0d, report %0d",
               t, model.next_l[t], model.next_s[t], model.commit_l[t], model.commit_s[t], model.drain_ptr[t],
               model.prog[t].size(), flush_pending[t], model.report_pending[t]);
      if (model.prog[t].size() > 0) begin
        lsq_op op;
        op = model.prog[t][0];
        $display("    oldest: %s lsn %0d ssn %0d complete %0d awaiting %0d trapped %0d addr_ok %0d data_ok %0d results %0d",
                 op.is_store ? "store" : "load", op.lseq, op.sseq, op.complete, op.awaiting, op.trapped, op.addr_ok,
                 op.data_ok, op.results);
      end
    end
    $display("  pipes: %0d and %0d results outstanding; commit offers %b%b%b%b (ready %b), flush busy %0d (ready %b)",
             model.outstanding(0), model.outstanding(1), model.offer_active[3], model.offer_active[2],
             model.offer_active[1], model.offer_active[0], commit_ready, flush_busy, flush_ready);
  endfunction

  // Dispatch every entry without executing anything, count them and flush them again.
  task automatic fill_check();
    int idle;
    int timeout;
    k_fill = 1;
    k_threads = 4'hf;
    k_commit = 0;
    k_cap_loads = 1000;
    k_cap_stores = 1000;
    idle = 0;
    timeout = 0;
    while (idle < 20 && timeout < 400) begin
      int count_before;
      count_before = model.n_dispatch_loads + model.n_dispatch_stores;
      @(posedge core_clk);
      timeout++;
      if (model.n_dispatch_loads + model.n_dispatch_stores == count_before) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    k_threads = 0;
    k_fill = 0;
    for (int t = 0; t < 4; t++) begin
      next_op[t] = null;
      pair_pending[t] = 0;
    end
    if (model.total_live_loads() != ALL_LOADS || model.total_live_stores() != ALL_STORES) begin
      fail($sformatf("only %0d load and %0d store entries could be allocated, expected %0d and %0d",
                     model.total_live_loads(), model.total_live_stores(), ALL_LOADS, ALL_STORES));
    end
    for (int t = 0; t < 4; t++) begin
      request_flush(t, model.commit_l[t], model.commit_s[t]);
    end
    k_commit = 1;
  endtask

  // DIRECTED STEPS
  // Waits for a report of thread t taken after edge 'since'.
  task automatic wait_report(int t, int since, int limit);
    int timeout;
    timeout = 0;
    while (model.last_report_edge[t] <= since && timeout < limit) begin
      @(posedge core_clk);
      timeout++;
    end
  endtask

  task automatic wait_accepted(lsq_op op);
    int timeout;
    timeout = 0;
    while (op.execs == 0 && timeout < 200) begin
      @(posedge core_clk);
      timeout++;
    end
    require(op.execs > 0, "a directed load address accepted");
  endtask

  function automatic bit reported(int t, int since, int kind, int lsn);
    return model.last_report_edge[t] > since && model.last_report_kind[t] == kind && model.last_report_lsn[t] == lsn;
  endfunction

  task automatic wait_flushed(int t);
    int timeout;
    timeout = 0;
    while ((flush_pending[t] || (flush_busy && flush_t == t)) && timeout < 200) begin
      @(posedge core_clk);
      timeout++;
    end
  endtask

  // Offered from the next falling edge, as every input.
  function automatic void snoop_now(bit [37:0] line);
    snoop_request = 1;
    snoop_request_line = line;
  endfunction

  // Ordering searches of a line that entered the queue from edge 'from' to edge 'to'.
  function automatic int searches_between(bit [37:0] line, bit drains_only, int from, int to);
    int n;
    n = 0;
    foreach (model.sources[i]) begin
      if (model.sources[i].line == line && model.sources[i].at >= from && model.sources[i].at <= to &&
          (model.sources[i].is_drain || !drains_only)) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic lsq_op load_in(int slice, int index);
    return model.load_owner[index * SLICES + slice];
  endfunction

  task automatic fill_held_loads(int t, int count, bit [39:0] chunk);
    lsq_op last;
    last = null;
    for (int i = 0; i < count; i++) begin
      last = make_load(t, {chunk, 4'h0}, SIZE_WORD);
      last.hold_addr = 1;
      submit(last);
    end
    wait_dispatched(last);
  endtask

  task automatic run_held(lsq_op op, bit [39:0] chunk, int port);
    set_address(op, chunk, 4'h0, SIZE_WORD);
    pin_addr(op, port, core_edges + 2);
  endtask

  // TESTS
  task automatic test_workload();
    int window;
    int value;
    bit every_cycle;
    k_threads = 4'hf;
    k_dispatch_pct = 100;
    k_balanced = 1;
    k_pair_stores = 1;
    k_private_chunks = 64;
    k_commit = 1;
    k_reoffer_pct = 100;
    k_sticky_pct = 0;
    k_snoop_pct = 25;
    k_snoop_hit_pct = 0;
    k_retry_delay = 3;

    // the offer policy and the snoop rate can be changed to find where the rate is lost
    if ($value$plusargs("sticky_pct=%d", value)) k_sticky_pct = value;
    if ($value$plusargs("snoop_pct=%d", value)) k_snoop_pct = value;

    // snoop_valid stays high, and a new snoop follows each one taken, so the search port is full
    every_cycle = $test$plusargs("snoop_every_cycle");
    if (every_cycle) begin
      k_snoop_pct = 100;
    end

    // result and drain ports stall at random during the warm-up only
    k_forward_low_pct = 2;
    k_forward_low_max = 12;
    k_drain_low_pct = 1;
    k_drain_low_max = 3;
    cycles(400);
    k_forward_low_pct = 0;
    k_drain_low_pct = 0;
    cycles(100);

    window = 2000;
    measuring = 1;
    cycles(window);
    measuring = 0;

    // entries fill while nothing commits
    k_commit = 0;
    k_adapt = 1;
    k_forward_low_pct = 0;
    begin
      int timeout;
      timeout = 0;
      while ((model.total_live_loads() < ALL_LOADS || model.total_live_stores() < ALL_STORES) && timeout < 1200) begin
        @(posedge core_clk);
        timeout++;
      end
    end
    k_commit = 1;
    k_adapt = 0;
    k_snoop_pct = 0;
    quiesce(6000);

    $display("FIGURE loads_per_cycle %0.3f", real'(m_loads) / real'(m_cycles));
    $display("FIGURE store_addresses_per_cycle %0.3f", real'(m_store_addrs) / real'(m_cycles));
    $display("FIGURE store_data_per_cycle %0.3f", real'(m_store_data) / real'(m_cycles));
    $display("FIGURE ordering_searches_per_cycle %0.3f", real'(m_searches) / real'(m_cycles));
    $display("FIGURE loads_in_flight_pct %0.1f", 100.0 * real'(peak_loads) / real'(ALL_LOADS));
    $display("FIGURE stores_in_flight_pct %0.1f", 100.0 * real'(peak_stores) / real'(ALL_STORES));
    $display("workload: %0d cycles measured, %0d loads completed, %0d commits, %0d drains (%0d combined)",
             m_cycles, model.n_results - model.n_retries, model.n_commits, model.n_drains, model.n_combined);
    $display("workload: in the window %0d commits, %0.1f cycles from first offer to transfer, %0.2f stores and %0.2f loads each",
             m_commits, real'(m_commit_wait) / real'(m_commits), real'(m_commit_stores) / real'(m_commits),
             real'(m_commit_loads) / real'(m_commits));
    $display("workload: %0.2f ops dispatched a cycle, no thread ready %0.1f%%, slots without a load entry %0.1f%%, without a store entry %0.1f%%",
             real'(m_dispatched) / real'(m_cycles), 100.0 * real'(m_dispatch_blocked) / real'(m_cycles),
             25.0 * real'(m_slot_no_load) / real'(m_cycles), 25.0 * real'(m_slot_no_store) / real'(m_cycles));
    $display("workload: ready low per port: load %0.1f%%, store address %0.1f%%, store data %0.1f%%, snoop %0.1f%%",
             50.0 * real'(m_load_ready_low) / real'(m_cycles), 50.0 * real'(m_store_ready_low) / real'(m_cycles),
             50.0 * real'(m_data_ready_low) / real'(m_cycles), 100.0 * real'(m_snoop_ready_low) / real'(m_cycles));
    $display("workload: nothing to send per port: load %0.1f%%, store address %0.1f%%, store data %0.1f%%",
             50.0 * real'(m_load_idle) / real'(m_cycles), 50.0 * real'(m_store_idle) / real'(m_cycles),
             50.0 * real'(m_data_idle) / real'(m_cycles));
    $display("workload: %0.3f drains a cycle with %0.2f stores each, %0.1f cycles from commit to drain, no drain offered with committed stores waiting %0.1f%%",
             real'(m_drains) / real'(m_cycles), real'(m_drained_stores) / real'(m_drains),
             real'(m_commit_to_drain) / real'(m_drained_stores), 100.0 * real'(m_drain_waiting) / real'(m_cycles));
    $display("workload: on average %0.1f loads, %0.1f stores and %0.1f committed stores not yet drained",
             real'(m_live_loads) / real'(m_cycles), real'(m_live_stores) / real'(m_cycles), real'(m_undrained) / real'(m_cycles));
    $display("workload: a drained store took %0.1f cycles from dispatch to its address and data, %0.1f more to commit and %0.1f more to drain",
             real'(m_dispatch_to_done) / real'(m_drained_stores), real'(m_done_to_commit) / real'(m_drained_stores),
             real'(m_commit_to_drain) / real'(m_drained_stores));
    $display("workload: dispatched a cycle %0.3f loads and %0.3f stores, %0.1f%% of cycles short of four ops, slots lost a cycle: no store entry %0.3f, no load entry %0.3f, no thread ready %0.3f",
             real'(m_loads_dispatched) / real'(m_cycles), real'(m_stores_dispatched) / real'(m_cycles),
             100.0 * real'(m_dispatch_short) / real'(m_cycles), real'(m_lost_no_store) / real'(m_cycles),
             real'(m_lost_no_load) / real'(m_cycles), real'(m_lost_no_thread) / real'(m_cycles));
    $display("workload: load addresses presented again a cycle: %0.3f after retry, %0.3f after a discard; %0d flushes, reports %0d ordering, %0d store-address, %0d load-trap, %0d store-trap",
             real'(m_retries) / real'(m_cycles), real'(m_again) / real'(m_cycles), m_flushes, m_reports[0], m_reports[1],
             m_reports[2], m_reports[3]);
    $display("workload: commit port with an offer on hold %0.1f%%, without an offer %0.1f%%, %0.2f threads on hold on average",
             100.0 * real'(m_hold_on_port) / real'(m_cycles), 100.0 * real'(m_no_commit_offer) / real'(m_cycles),
             real'(m_threads_on_hold) / real'(m_cycles));
    $display("workload: snoop offered %0.1f%% and taken %0.1f%% of cycles, drain held back with snoop_ready low %0.1f%%",
             100.0 * real'(m_snoop_offered) / real'(m_cycles), 100.0 * real'(m_snoops_taken) / real'(m_cycles),
             100.0 * real'(m_drain_blocked_full) / real'(m_cycles));
    $display("workload: ordering queue as specified: %0.3f searches a cycle (%0.3f of drains), %0.2f drain searches a drain, %0d merges, %0.1f entries on average, 7 or more %0.1f%%, no search issued %0.1f%%",
             real'(m_queue_searches) / real'(m_cycles), real'(m_queue_drain_searches) / real'(m_cycles),
             real'(m_queue_drain_searches) / real'(m_drains > 0 ? m_drains : 1), m_queue_merges,
             real'(m_queue_occupancy) / real'(m_cycles), 100.0 * real'(m_queue_full) / real'(m_cycles),
             100.0 * real'(m_queue_idle) / real'(m_cycles));
    if (every_cycle && m_snoop_offered != m_cycles) begin
      fail($sformatf("a snoop was offered in %0d of %0d cycles", m_snoop_offered, m_cycles));
    end
    if (model.n_forwarded == 0 || model.n_combined == 0) begin
      fail("the workload forwarded or combined nothing");
    end
  endtask

  task automatic test_random();
    k_sticky_pct = 50;
    k_threads = 4'hf;
    k_dispatch_pct = 70;
    k_store_pct = 45;
    k_atomic_pct = 3;
    k_misalign_pct = 1;
    k_private_chunks = 16;
    k_shared_pct = 10;
    k_load_issue_pct = 60;
    k_store_issue_pct = 50;
    k_data_issue_pct = 50;
    k_issue_delay = 6;
    k_commit = 1;
    k_commit_pct = 60;
    k_forward_low_pct = 3;
    k_drain_low_pct = 3;
    k_drain_low_max = 10;
    k_violation_low_pct = 10;
    k_snoop_pct = 30;
    k_snoop_hit_pct = 20;
    k_flush_min = 30;
    k_flush_max = 80;
    k_stale_pct = 20;
    k_gap_pct = 10;
    cycles(3000);
    quiesce(6000);
    require(model.n_forwarded > 0, "forwarded results");
    require(model.n_reports[0] > 0 && model.n_reports[1] > 0, "ordering and store-address reports");
  endtask

  function automatic void require(bit condition, string what);
    if (!condition) begin
      fail($sformatf("test did not exercise: %s", what));
    end
  endfunction

  task automatic test_forward();
    lsq_op s1;
    lsq_op s2;
    lsq_op s3;
    lsq_op s4;
    lsq_op s5;
    lsq_op ld;
    bit [43:0] base;
    traffic_off();
    all_ready();
    k_commit = 0;
    base = {private_chunk(0, 3), 4'h0};

    // youngest older store across slices, and partial cover
    s1 = make_store(0, base, SIZE_DOUBLE, random_data(), KIND_STORE);
    s2 = make_store(0, base, SIZE_WORD, random_data(), KIND_STORE);
    s3 = make_store(0, base + 4, SIZE_WORD, random_data(), KIND_STORE);
    submit(s1);
    submit(s2);
    submit(s3);
    wait_complete(s3);
    wait_complete(s2);
    wait_complete(s1);
    cycles(12);
    ld = make_load(0, base, SIZE_DOUBLE);
    ld.expect_kind = EXPECT_RETRY;
    submit(ld);
    wait_results(ld, 1);
    ld.expect_kind = EXPECT_NONE;
    ld = make_load(0, base + 4, SIZE_WORD);
    ld.expect_kind = EXPECT_FORWARD;
    ld.expect_mask = 16'h00f0;
    submit(ld);
    wait_results(ld, 1);
    ld = make_load(0, base, SIZE_WORD);
    ld.expect_kind = EXPECT_FORWARD;
    ld.expect_mask = 16'h000f;
    submit(ld);
    wait_results(ld, 1);
    ld = make_load(0, base + 2, SIZE_HALF);
    ld.expect_kind = EXPECT_FORWARD;
    ld.expect_mask = 16'h000c;
    submit(ld);
    wait_results(ld, 1);

    // another thread sees none of it
    ld = make_load(1, base, SIZE_DOUBLE);
    ld.expect_kind = EXPECT_CLEAN;
    submit(ld);
    wait_results(ld, 1);

    // data not yet written
    s4 = make_store(0, base + 8, SIZE_DOUBLE, random_data(), KIND_STORE);
    s4.hold_data = 1;
    submit(s4);
    wait_dispatched(s4);
    cycles(12);
    ld = make_load(0, base + 8, SIZE_WORD);
    ld.expect_kind = EXPECT_RETRY;
    ld.hold_addr = 1;
    submit(ld);
    wait_dispatched(ld);
    cycles(4);
    release_addr(ld);
    wait_results(ld, 1);
    ld.expect_kind = EXPECT_NONE;
    release_data(s4);
    wait_complete(ld);
    require(ld.last_mask == 16'h0f00, "forwarding after the data arrived");

    // atomic
    s5 = make_store(0, base + 12, SIZE_WORD, random_data(), KIND_SWAP);
    submit(s5);
    wait_complete(s5);
    cycles(12);
    ld = make_load(0, base + 12, SIZE_WORD);
    ld.expect_kind = EXPECT_RETRY;
    ld.hold_addr = 1;
    submit(ld);
    wait_dispatched(ld);
    release_addr(ld);
    wait_results(ld, 1);
    ld.expect_kind = EXPECT_NONE;
    k_commit = 1;
    wait_complete(ld);
    quiesce(3000);

    // random forwarding traffic on few chunks
    k_threads = 4'hf;
    k_dispatch_pct = 60;
    k_store_pct = 50;
    k_atomic_pct = 4;
    k_private_chunks = 4;
    k_load_issue_pct = 70;
    k_store_issue_pct = 60;
    k_data_issue_pct = 40;
    k_issue_delay = 8;
    k_commit = 1;
    k_commit_pct = 40;
    k_forward_low_pct = 4;
    k_drain_low_pct = 4;
    k_drain_low_max = 8;
    k_cap_loads = 24;
    k_cap_stores = 16;
    cycles(1800);
    quiesce(4000);
    require(model.n_forwarded > 20, "forwarded results");
    require(model.n_retries > 20, "retries");
    entry_forwards();
    reused_store_entry();
  endtask

  // On equal SSNs the merge keeps column 0, and within a column the lower slice.
  function automatic bit merge_prefers(int slice, int other);
    if (slice % 2 != other % 2) begin
      return slice % 2 == 0;
    end
    return slice < other;
  endfunction

  task automatic submit_forward(lsq_op ld, bit [15:0] mask);
    ld.expect_kind = EXPECT_FORWARD;
    ld.expect_mask = mask;
    ld.hold_addr = 1;
    submit(ld);
  endtask

  // Thread 2 holds stores with no address in the lower 30 entries of every slice. A word store in
  // entry 26 must forward to a doubleword load with no retry. Of two stores of one chunk with
  // successive SSNs, the younger in entry 12 with an odd SSN and the older in a slice that the merge
  // keeps on equal SSNs, the younger must forward. Each load runs on both pipes.
  task automatic entry_forwards();
    lsq_op partial;
    lsq_op younger;
    lsq_op older;
    traffic_off();
    all_ready();
    younger = null;
    older = null;
    for (int attempt = 0; attempt < 4 && younger == null; attempt++) begin
      lsq_op last;
      quiesce(3000);

      // a committed store moves the SSNs against the slice rotation
      if (attempt > 0) begin
        last = make_store(2, {private_chunk(2, 90), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
        submit(last);
        wait_complete(last);
        quiesce(3000);
      end
      k_commit = 0;
      for (int i = 0; i < 30 * SLICES; i++) begin
        last = make_store(2, {private_chunk(2, 91), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
        last.hold_addr = 1;
        last.hold_data = 1;
        submit(last);
      end
      wait_dispatched(last);
      for (int s = 0; s < SLICES && younger == null; s++) begin
        lsq_op st;
        st = model.store_owner[12 * SLICES + s];
        if (st == null || st.sseq % 2 == 0) begin
          continue;
        end
        for (int e = 0; e < ALL_STORES; e++) begin
          lsq_op other;
          other = model.store_owner[e];
          if (other != null && other.thread == 2 && other.sseq == st.sseq - 1 && merge_prefers(e % SLICES, s)) begin
            younger = st;
            older = other;
          end
        end
      end
      if (younger == null) begin
        request_flush(2, model.commit_l[2], model.commit_s[2]);
        k_commit = 1;
      end
    end
    require(younger != null, "an odd SSN in entry 12 whose predecessor sits in a slice the merge prefers");
    partial = model.store_owner[26 * SLICES + 1];
    require(partial != null, "a store in entry 26 of slice 1");

    // word store in entry 26
    set_address(partial, private_chunk(2, 92), 4'h0, SIZE_WORD);
    pin_addr(partial, 0, core_edges + 2);
    release_data(partial);
    wait_complete(partial);
    cycles(12);
    for (int p = 0; p < 2; p++) begin
      lsq_op ld;
      ld = make_load(2, {private_chunk(2, 92), 4'h0}, SIZE_DOUBLE);
      submit_forward(ld, 16'h000f);
      wait_dispatched(ld);
      pin_addr(ld, p, core_edges + 2);
      wait_results(ld, 1);
      ld.expect_kind = EXPECT_NONE;
    end

    // successive SSNs, one in entry 12
    set_address(younger, private_chunk(2, 93), 4'h0, SIZE_DOUBLE);
    set_address(older, private_chunk(2, 93), 4'h0, SIZE_DOUBLE);
    pin_addr(older, 0, core_edges + 2);
    pin_addr(younger, 1, core_edges + 2);
    release_data(older);
    release_data(younger);
    wait_complete(older);
    wait_complete(younger);
    cycles(12);
    for (int p = 0; p < 2; p++) begin
      lsq_op ld;
      ld = make_load(2, {private_chunk(2, 93), 4'h0}, SIZE_WORD);
      submit_forward(ld, 16'h000f);
      wait_dispatched(ld);
      pin_addr(ld, p, core_edges + 2);
      wait_results(ld, 1);
      ld.expect_kind = EXPECT_NONE;
      require(ld.results > 0 && !ld.last_retry && ld.last_data[31:0] == younger.data[31:0],
              "forwarding from the younger of two stores with successive SSNs");
    end
    request_flush(2, model.commit_l[2], model.commit_s[2]);
    k_commit = 1;
    quiesce(3000);
  endtask

  // A store address on port 0 is followed by addresses on port 1 only. Its store, in entry 0 of a
  // slice, is flushed, a later store of the thread takes the entry, and the address that this one
  // brings on port 1 must stay.
  task automatic reused_store_entry();
    lsq_op first;
    lsq_op again;
    lsq_op ld;
    traffic_off();
    all_ready();
    quiesce(3000);
    k_commit = 0;
    first = null;
    again = null;
    for (int i = 0; i < ALL_STORES / 2 && again == null; i++) begin
      lsq_op st;
      st = make_store(3, {private_chunk(3, 41), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
      st.hold_addr = 1;
      st.hold_data = 1;
      submit(st);
      wait_dispatched(st);
      if (first == null && st.entry < SLICES) begin
        first = st;
        set_address(first, private_chunk(3, 40), 4'h0, SIZE_DOUBLE);
        pin_addr(first, 0, core_edges + 2);
        while (!first.addr_ok) begin
          @(posedge core_clk);
        end
        request_flush(3, first.lseq, first.sseq);
        wait_flushed(3);
      end else if (first != null && st.entry == first.entry) begin
        again = st;
      end
    end
    require(again != null, "a later store in the entry of a flushed one");
    pin_addr(again, 1, core_edges + 2);
    release_data(again);
    wait_complete(again);
    cycles(12);
    ld = make_load(3, {private_chunk(3, 41), 4'h0}, SIZE_WORD);
    submit_forward(ld, 16'h000f);
    wait_dispatched(ld);
    pin_addr(ld, 0, core_edges + 2);
    wait_results(ld, 1);
    ld.expect_kind = EXPECT_NONE;
    request_flush(3, model.commit_l[3], model.commit_s[3]);
    k_commit = 1;
    quiesce(3000);
  endtask

  // Store and younger load of one chunk, swept from 3 edges before to 8 after.
  int dr1_seen[int];

  task automatic test_dr1();
    traffic_off();
    all_ready();
    k_commit = 1;
    for (int combo = 0; combo < 4; combo++) begin
      for (int k = -3; k <= 8; k++) begin
        lsq_op st;
        lsq_op ld;
        bit [43:0] address;
        int start;
        int got;
        address = {private_chunk(0, range(0, 7)), 4'h0};
        st = make_store(0, address, SIZE_DOUBLE, random_data(), KIND_STORE);
        st.hold_addr = 1;
        ld = make_load(0, address, (k % 2) ? SIZE_DOUBLE : SIZE_WORD);
        ld.hold_addr = 1;
        submit(st);
        submit(ld);
        wait_dispatched(ld);
        wait_complete_data(st);
        cycles(10);
        start = core_edges + 4;
        if (k >= 0) begin
          pin_addr(st, combo % 2, start);
          pin_addr(ld, combo / 2, start + k);
        end else begin
          pin_addr(ld, combo / 2, start);
          pin_addr(st, combo % 2, start - k);
        end
        if (k < 0) begin
          ld.expect_kind = EXPECT_CLEAN;
        end else if (k == 0) begin
          ld.expect_kind = EXPECT_RETRY;
        end else begin
          ld.expect_kind = EXPECT_FORWARD;
          ld.expect_mask = ld.mask;
        end
        wait_results(ld, 1);
        ld.expect_kind = EXPECT_NONE;
        got = ld.first_exec - st.addr_edge;
        dr1_seen[got] = 1;
        if (got != k) begin
          $display("note: DR-1 pair wanted %0d edges apart, got %0d", k, got);
        end
        quiesce(1500);
        cycles(20);
      end
    end
    for (int k = -3; k <= 8; k++) begin
      require(dr1_seen.exists(k), $sformatf("store/load pair %0d edges apart", k));
    end
    require(model.n_reports[1] >= 12, "store-address violations of the early loads");
  endtask

  task automatic wait_complete_data(lsq_op op);
    int timeout;
    wait_dispatched(op);
    timeout = 0;
    while (!op.data_ok && timeout < 200) begin
      @(posedge core_clk);
      timeout++;
    end
  endtask

  task automatic test_violation();
    k_threads = 4'hf;
    k_dispatch_pct = 50;
    k_store_pct = 40;
    k_private_chunks = 6;
    k_shared_pct = 25;
    k_load_issue_pct = 80;
    k_store_issue_pct = 25;
    k_data_issue_pct = 50;
    k_issue_delay = 10;
    k_commit = 1;
    k_commit_pct = 50;
    k_violation_low_pct = 20;
    k_snoop_pct = 20;
    k_snoop_hit_pct = 60;
    k_cap_loads = 20;
    k_cap_stores = 12;
    cycles(3500);
    quiesce(5000);
    require(model.n_reports[0] >= 5, "ordering reports");
    require(model.n_reports[1] >= 5, "store-address reports");
    require(model.n_required >= 10, "required violations");
    group_snoops();
    upper_group_snoops();
    entry_searches();
    flushed_store_hits();
    flushed_entry_hits();
    report_streams();
    report_turn_after_push();
    commit_passes_hit();
  endtask

  // Thread 1 holds eight executed loads of eight lines behind a load that has not executed, so none of
  // them is exempt. Snoops then flag them in every cycle or every second cycle for 80 cycles, the same
  // load, ever older or ever younger ones, and the first report must still come within 24 edges of the
  // first snoop. Round 4 does the same on thread 2. In round 5 threads 0, 2 and 3 make two
  // store-address reports each meanwhile, which may not pass thread 1's report.
  task automatic report_streams();
    int round_thread[$] = '{1, 1, 1, 1, 2, 1};
    int round_stride[$] = '{1, 2, 1, 1, 1, 1};
    int round_order[$] = '{0, 0, 1, 2, 0, 0};          // 0 one line, 1 ever older loads, 2 ever younger
    traffic_off();
    all_ready();
    foreach (round_thread[round]) begin
      lsq_op head;
      lsq_op loads[8];
      lsq_op held_stores[$];
      lsq_op other_loads[$];
      int t;
      int stride;
      int since;
      int start;
      int first_snoop;
      int first_report;
      int snoops;
      int others;
      t = round_thread[round];
      stride = round_stride[round];
      quiesce(1500);
      k_commit = 0;
      head = make_load(t, {private_chunk(t, 200), 4'h0}, SIZE_WORD);
      head.hold_addr = 1;
      submit(head);
      for (int i = 0; i < 8; i++) begin
        loads[i] = make_load(t, {private_chunk(t, 204 + 4 * i), 4'h8}, SIZE_DOUBLE);
        submit(loads[i]);
      end

      // two stores of each other thread wait for their addresses, each with a younger load that overlaps
      if (round == 5) begin
        for (int u = 0; u < 4; u++) begin
          for (int j = 0; j < 2 && u != t; j++) begin
            lsq_op st;
            lsq_op ld;
            st = make_store(u, {private_chunk(u, 240 + j), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
            st.hold_addr = 1;
            ld = make_load(u, {private_chunk(u, 240 + j), 4'h4}, SIZE_WORD);
            submit(st);
            submit(ld);
            held_stores.push_back(st);
            other_loads.push_back(ld);
          end
        end
      end
      for (int i = 0; i < 8; i++) begin
        wait_complete(loads[i]);
      end
      foreach (other_loads[i]) begin
        wait_complete(other_loads[i]);
        wait_complete_data(held_stores[i]);
      end
      cycles(12);

      // the stream
      since = model.last_report_edge[t];
      start = core_edges;
      snoops = model.n_snoops;
      others = 0;
      for (int u = 0; u < 4; u++) begin
        others -= (u != t) ? reports_taken[u] : 0;
      end
      first_snoop = -1;
      first_report = -1;
      for (int c = 0; c < 80; c++) begin
        if (c % stride == 0) begin
          int n;
          n = c / stride;
          snoop_now(loads[(round_order[round] == 0) ? 3 : (round_order[round] == 1) ? 7 - n % 8 : n % 8].line);
        end

        // the younger store of each pair first, then the older one
        if (c == 35 || c == 60) begin
          foreach (held_stores[i]) begin
            if (i % 2 == (c == 35 ? 1 : 0)) begin
              release_addr(held_stores[i]);
            end
          end
        end
        @(posedge core_clk);
        if (first_snoop < 0 && last_snoop_edge > start) begin
          first_snoop = last_snoop_edge;
        end
        if (first_report < 0 && model.last_report_edge[t] > since) begin
          first_report = model.last_report_edge[t];
        end
      end
      for (int c = 0; c < 100 && first_report < 0; c++) begin
        @(posedge core_clk);
        if (model.last_report_edge[t] > since) begin
          first_report = model.last_report_edge[t];
        end
      end
      for (int u = 0; u < 4; u++) begin
        others += (u != t) ? reports_taken[u] : 0;
      end
      require(model.n_snoops - snoops >= 80 / stride - 1, "a snoop in every planned cycle of the stream");
      require(round != 5 || others >= 6, "store-address reports of the other threads during the stream");
      if (first_report < 0) begin
        fail($sformatf("thread %0d's loads were flagged by snoops from edge %0d in %0s, and no report of the thread was taken within 180 edges (round-robin report of a recorded event)",
                       t, first_snoop, stride == 1 ? "every cycle" : "every second cycle"));
      end else if (first_report - first_snoop > 24) begin
        fail($sformatf("thread %0d's loads were flagged by snoops from edge %0d in %0s, and its first report was taken only at edge %0d, %0d edges later (round-robin report of a recorded event)",
                       t, first_snoop, stride == 1 ? "every cycle" : "every second cycle", first_report, first_report - first_snoop));
      end
      wait_flushed(t);
      request_flush(t, model.commit_l[t], model.commit_s[t]);
      wait_flushed(t);
      k_commit = 1;
    end
    quiesce(1500);
  endtask

  // A report of thread 1 leaves the turn at thread 2. Thread 3 then holds executed loads of lines z and y
  // behind its oldest load, and threads 0 to 2 an executed load of line x behind one of their own. Line y
  // is snooped at edge s, line x at s + 1 and line z at s + 3, so threads 0 to 2 are recorded while the
  // record of thread 3 stands for its push. That push moves the turn to thread 0, so the reports must
  // come for threads 3, 0 and 1 in that order, and none of threads 0 to 2 may follow more than three
  // reports of other threads.
  task automatic report_turn_after_push();
    lsq_op own[4];
    lsq_op on_x[3];
    lsq_op on_y;
    lsq_op on_z;
    lsq_op on_w;
    bit [39:0] chunk_x;
    int others[4];
    int since;
    int snoop_at[3];
    int recorded;
    int seen[4];
    int order[$];
    int order_lsn[$];
    int order_edge[$];
    int expect_thread[3];
    int expect_lsn[3];
    string got;
    string want;
    traffic_off();
    all_ready();
    quiesce(1500);
    k_commit = 0;

    // the loads, all executed
    chunk_x = private_chunk(0, 260);
    for (int t = 0; t < 4; t++) begin
      own[t] = make_load(t, {private_chunk(t, 256), 4'h0}, SIZE_WORD);
      submit(own[t]);
    end
    on_z = make_load(3, {private_chunk(3, 268), 4'h0}, SIZE_WORD);
    on_y = make_load(3, {private_chunk(3, 272), 4'h0}, SIZE_WORD);
    submit(on_z);
    submit(on_y);
    for (int t = 0; t < 3; t++) begin
      on_x[t] = make_load(t, {chunk_x, 4'h0}, SIZE_WORD);
      submit(on_x[t]);
    end
    on_w = make_load(1, {private_chunk(1, 276), 4'h0}, SIZE_WORD);
    submit(on_w);
    for (int t = 0; t < 4; t++) begin
      wait_complete(own[t]);
    end
    wait_complete(on_z);
    wait_complete(on_y);
    for (int t = 0; t < 3; t++) begin
      wait_complete(on_x[t]);
    end
    wait_complete(on_w);
    require(on_z.lseq == own[3].lseq + 1 && on_y.lseq == own[3].lseq + 2, "thread 3 loads at LSN n, n + 1 and n + 2");
    cycles(12);

    // turn at thread 2
    for (int t = 0; t < 4; t++) begin
      others[t] = reports_taken[t];
    end
    since = model.last_report_edge[1];
    snoop_now(on_w.line);
    wait_report(1, since, 100);
    require(reported(1, since, 0, on_w.lseq), "a report of thread 1 ahead of the others");
    wait_flushed(1);
    cycles(20);
    require(reports_taken[0] == others[0] && reports_taken[2] == others[2] && reports_taken[3] == others[3] &&
            reports_taken[1] == others[1] + 1 && !violation_valid, "thread 1's report alone");

    // snoops of y, x and z at s, s + 1 and s + 3, and the reports that follow
    for (int t = 0; t < 4; t++) begin
      seen[t] = model.last_report_edge[t];
    end
    for (int c = 0; c < 200 && order.size() < 5; c++) begin
      if (c == 0) begin
        snoop_now(on_y.line);
      end else if (c == 1) begin
        snoop_now(chunk_x[39:2]);
      end else if (c == 3) begin
        snoop_now(on_z.line);
      end
      @(posedge core_clk);
      if (c == 0 || c == 1 || c == 3) begin
        snoop_at[c == 0 ? 0 : c == 1 ? 1 : 2] = last_snoop_edge;
      end
      for (int t = 0; t < 4; t++) begin
        if (model.last_report_edge[t] != seen[t]) begin
          seen[t] = model.last_report_edge[t];
          order.push_back(t);
          order_lsn.push_back(model.last_report_lsn[t]);
          order_edge.push_back(seen[t]);
        end
      end
    end
    require(snoop_at[1] == snoop_at[0] + 1 && snoop_at[2] == snoop_at[0] + 3, "snoops of y, x and z at s, s + 1 and s + 3");

    // Threads 0 to 2 are recorded at E8 of the search of line x, and a report first offered three
    // edges later was chosen with them in the records.
    recorded = snoop_at[1] + SEARCH_ISSUE + RECORD_EDGE;
    require(order.size() > 0 && order[0] == 3 && order_edge[0] >= recorded + TURN_OFFER,
            "thread 3's first report offered after threads 0 to 2 were recorded");

    got = "";
    foreach (order[i]) begin
      got = {got, $sformatf(" t%0d/%0d@%0d", order[i], order_lsn[i], order_edge[i])};
    end
    expect_thread = '{3, 0, 1};
    expect_lsn = '{on_y.lseq, on_x[0].lseq, on_x[1].lseq};
    want = $sformatf(" t3/%0d t0/%0d t1/%0d", expect_lsn[0], expect_lsn[1], expect_lsn[2]);
    $display("violation: report turn after a push, snoops of y, x and z at edges %0d, %0d and %0d, reports (thread/LSN@edge)%s",
             snoop_at[0], snoop_at[1], snoop_at[2], got);
    if (order.size() < 5) begin
      fail($sformatf("report turn after a push: %0d of 5 reports within 200 edges of the snoops (thread/LSN@edge:%s)",
                     order.size(), got));
    end
    for (int i = 0; i < 3; i++) begin
      if (i >= order.size() || order[i] != expect_thread[i] || order_lsn[i] != expect_lsn[i]) begin
        fail($sformatf("report turn after a push: reports (thread/LSN@edge)%s, expected%s first, since the turn passes to the thread after the one pushed (round-robin report turn)",
                       got, want));
        break;
      end
    end
    for (int t = 0; t < 3; t++) begin
      int ahead;
      ahead = 0;
      foreach (order[i]) begin
        if (order[i] == t) begin
          break;
        end
        ahead++;
      end
      if (ahead > 3) begin
        fail($sformatf("report turn after a push: thread %0d, recorded by edge %0d, followed %0d reports of other threads (reports%s), at most three are allowed (round-robin report turn)",
                       t, recorded, ahead, got));
      end
    end
    wait_flushed(3);
    k_commit = 1;
    quiesce(1500);
  endtask

  // Thread 1 holds executed loads J, K, L and M, each of a line of its own, J the oldest. A commit of
  // J and K is offered once and left open, a snoop of L's line is reported, and the answer is held
  // back. A snoop of K's line then transfers at edge s, the held commit is offered at s + 8, s + 9 or
  // s + 10 alone, and a flush from M follows. From s + 9 on, K commits while its hit is at E6 or E7,
  // so the hit names the head, L, which is the event already recorded and reported. No second
  // report of L may come before the answer.
  task automatic commit_passes_hit();
    int t;
    int delays[3] = '{8, 9, 10};
    t = 1;
    foreach (delays[round]) begin
      lsq_op load_j;
      lsq_op load_k;
      lsq_op load_l;
      lsq_op load_m;
      lsq_source search;
      int since;
      int first_report;
      int reports_before;
      int snoop_edge;
      int flush_edge;
      int answer_edge;
      int second_edge;
      int repeats;
      int timeout;
      traffic_off();
      all_ready();
      quiesce(1500);
      k_commit = 0;

      // J, K, L and M, all executed
      load_j = make_load(t, {private_chunk(t, 280), 4'h0}, SIZE_WORD);
      load_k = make_load(t, {private_chunk(t, 284), 4'h0}, SIZE_WORD);
      load_l = make_load(t, {private_chunk(t, 288), 4'h0}, SIZE_WORD);
      load_m = make_load(t, {private_chunk(t, 292), 4'h0}, SIZE_WORD);
      load_l.commit_stop = 1;
      submit(load_j);
      submit(load_k);
      submit(load_l);
      submit(load_m);
      wait_complete(load_j);
      wait_complete(load_k);
      wait_complete(load_l);
      wait_complete(load_m);
      require(model.commit_l[t] == load_j.lseq && load_k.lseq == load_j.lseq + 1 && load_l.lseq == load_j.lseq + 2 &&
              load_m.lseq == load_j.lseq + 3, "loads J, K, L and M in order, J the oldest");
      cycles(12);

      // one offer of J and K, left open
      k_commit = 1;
      while (!model.offer_active[t]) begin
        @(posedge core_clk);
      end
      k_commit = 0;
      require(model.offer_l[t] == load_l.lseq, "a commit of J and K offered once");
      timeout = 0;
      do begin
        @(negedge core_clk);
        timeout++;
      end while (!commit_ready[t] && timeout < 20);
      require(commit_ready[t], "commit_ready of the open hold");

      // the report of L, not answered
      k_answer_hold[t] = 1'b1;
      since = model.last_report_edge[t];
      snoop_now(load_l.line);
      wait_report(t, since, 60);
      require(reported(t, since, 0, load_l.lseq), "a report of L");
      first_report = model.last_report_edge[t];
      reports_before = reports_taken[t];
      cycles(2);

      // the snoop of K's line at s, and the commit at s + 8, s + 9 or s + 10
      snoop_now(load_k.line);
      timeout = 0;
      while (last_snoop_edge <= first_report && timeout < 10) begin
        @(posedge core_clk);
        timeout++;
      end
      snoop_edge = last_snoop_edge;
      k_offer_thread = t;
      k_offer_edge = snoop_edge + delays[round];
      search = model.sources[model.sources.size() - 1];
      require(snoop_edge > first_report && search.at == snoop_edge && search.issue == snoop_edge + SEARCH_ISSUE,
              "the search of K's line issued four edges after its snoop");
      while (core_edges < k_offer_edge) begin
        @(posedge core_clk);
      end
      k_offer_edge = -1;
      require(load_k.committed && load_k.commit_edge == snoop_edge + delays[round] && !load_l.committed,
              "the commit of J and K at the planned edge after the snoop of K's line");

      // a flush from M, which keeps L and does not answer the report
      request_flush(t, load_m.lseq, load_m.sseq);
      wait_flushed(t);
      flush_edge = flush_done_edge[t];
      require(flush_edge > load_k.commit_edge && flush_edge <= load_k.commit_edge + 4 && load_l.alive && !load_m.alive,
              "a flush from M a few edges after the commit");

      // reports until the answer, 40 edges after the flush
      repeats = 0;
      second_edge = -1;
      for (int c = 0; c < 40; c++) begin
        @(posedge core_clk);
        if (reports_taken[t] != reports_before) begin
          reports_before = reports_taken[t];
          repeats++;
          if (second_edge < 0) begin
            second_edge = model.last_report_edge[t];
          end
        end
      end
      release_answers();
      wait_flushed(t);
      answer_edge = flush_done_edge[t];
      require(answer_edge > flush_edge && !load_l.alive, "the answer at L");
      $display("violation: commit passes a hit, report of L (LSN %0d) at edge %0d, snoop of K at s = %0d, commit at s + %0d, flush from M at %0d, answer at %0d, %0d more reports",
               load_l.lseq, first_report, snoop_edge, delays[round], flush_edge, answer_edge, repeats);
      if (repeats > 0) begin
        fail($sformatf("commit passes a hit: thread %0d's report naming LSN %0d transferred at edge %0d, and before the answer another report transferred at edge %0d, %0d edges after a flush from LSN %0d; K (LSN %0d) was committed at s + %0d before the search of its line (s = %0d) reported, so its hit names the head, the event already reported (each event is reported once)",
                       t, load_l.lseq, first_report, second_edge, second_edge - flush_edge, load_m.lseq, load_k.lseq, delays[round], snoop_edge));
      end
      k_commit = 1;
    end
    quiesce(1500);
  endtask

  // Thread 1 holds a load in every entry. A snoop must flag a lone load in entry 54 of slice 2
  // (group 6), and a snoop of entries 32 and 34 there (group 4) must name entry 32.
  task automatic upper_group_snoops();
    bit [39:0] chunk;
    lsq_op lone;
    lsq_op first;
    lsq_op second;
    int since;
    traffic_off();
    all_ready();
    quiesce(3000);
    k_commit = 0;
    fill_held_loads(1, ALL_LOADS, private_chunk(1, 160));
    require(model.total_live_loads() == ALL_LOADS, "every load entry held by thread 1");

    // entry 54 goes first, because its report flushes the younger loads
    lone = load_in(2, 54);
    chunk = private_chunk(1, 132);
    run_held(lone, chunk, 0);
    wait_results(lone, 1);
    cycles(4);
    since = model.last_report_edge[1];
    snoop_now(chunk[39:2]);
    wait_report(1, since, 200);
    if (!reported(1, since, 0, lone.lseq)) begin
      fail($sformatf("snoop of entry 54 of slice 2 must name it (LSN %0d), got kind %0d LSN %0d",
                     lone.lseq, model.last_report_kind[1], model.last_report_lsn[1]));
    end
    wait_flushed(1);
    cycles(10);

    first = load_in(2, 32);
    second = load_in(2, 34);
    require(first.lseq < second.lseq, "entry 32 of slice 2 older than entry 34");
    chunk = private_chunk(1, 136);
    run_held(first, chunk, 0);
    run_held(second, chunk + 40'd1, 1);
    wait_results(first, 1);
    wait_results(second, 1);
    cycles(4);
    since = model.last_report_edge[1];
    snoop_now(chunk[39:2]);
    wait_report(1, since, 200);
    if (!reported(1, since, 0, first.lseq)) begin
      fail($sformatf("snoop of entries 32 and 34 of slice 2 must name entry 32 (LSN %0d) for thread 1, got kind %0d LSN %0d",
                     first.lseq, model.last_report_kind[1], model.last_report_lsn[1]));
    end
    wait_flushed(1);
    request_flush(1, model.commit_l[1], model.commit_s[1]);
    k_commit = 1;
    quiesce(3000);
  endtask

  // As below, with the dropped load in entry 42 of slice 1 behind held loads of its thread, and the
  // store address on port 1.
  task automatic flushed_entry_hits();
    traffic_off();
    all_ready();
    for (int delay = 1; delay <= 3; delay++) begin
      lsq_op st;
      lsq_op gone;
      int since;
      int flush_edge;
      quiesce(1500);
      k_commit = 0;
      st = make_store(1, {private_chunk(1, 186 + delay), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
      st.hold_addr = 1;
      submit(st);
      fill_held_loads(1, 50 * SLICES, private_chunk(1, 160));
      gone = load_in(1, 42);
      set_address(gone, st.chunk, 4'h4, SIZE_WORD);
      pin_addr(gone, 0, core_edges + 2);
      wait_results(gone, 1);
      wait_complete_data(st);
      cycles(10);
      since = model.last_report_edge[1];
      request_flush(1, gone.lseq, gone.sseq);
      pin_addr(st, 1, core_edges + 2 + delay);
      cycles(8 + delay);
      flush_edge = flush_done_edge[1];
      require(st.addr_ok && st.addr_edge == flush_edge + delay, "a store address at the planned edge after the flush");
      cycles(30);
      if (model.last_report_edge[1] > since && model.last_report_kind[1] == 1) begin
        fail($sformatf("store address of thread 1 (SSN %0d) at edge %0d, %0d after the flush at edge %0d that dropped entry 42 of slice 1 (LSN %0d), was reported at edge %0d",
                       st.sseq, st.addr_edge, delay, flush_edge, gone.lseq, model.last_report_edge[1]));
      end
      request_flush(1, model.commit_l[1], model.commit_s[1]);
      k_commit = 1;
    end
    quiesce(1500);
  endtask

  // A store address transfers one to three edges after a flush of its thread that keeps the store but
  // drops a younger executed load that the store overlaps. The slices may still hold the load when the
  // store's search compares, and that hit must not be reported.
  task automatic flushed_store_hits();
    traffic_off();
    all_ready();
    for (int round = 0; round < 6; round++) begin
      lsq_op st;
      lsq_op kept;
      lsq_op gone;
      int t;
      int delay;
      int since;
      int flush_edge;
      t = round % 4;
      delay = 1 + round % 3;
      quiesce(1500);
      k_commit = 0;
      st = make_store(t, {private_chunk(t, 180 + round), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
      st.hold_addr = 1;
      kept = make_load(t, {private_chunk(t, 190 + round), 4'h0}, SIZE_WORD);
      gone = make_load(t, {private_chunk(t, 180 + round), 4'h4}, SIZE_WORD);
      submit(st);
      submit(kept);
      submit(gone);
      wait_complete(kept);
      wait_complete(gone);
      wait_complete_data(st);
      cycles(10);
      since = model.last_report_edge[t];
      request_flush(t, gone.lseq, gone.sseq);
      pin_addr(st, round % 2, core_edges + 2 + delay);
      cycles(8 + delay);
      flush_edge = flush_done_edge[t];
      require(st.addr_ok && st.addr_edge == flush_edge + delay, "a store address at the planned edge after the flush");
      cycles(30);
      if (model.last_report_edge[t] > since && model.last_report_kind[t] == 1) begin
        fail($sformatf("store address of thread %0d (SSN %0d, colour %0d) at edge %0d, %0d after the flush at edge %0d that dropped LSN %0d, was reported at edge %0d",
                       t, st.sseq, st.lseq, st.addr_edge, delay, flush_edge, gone.lseq, model.last_report_edge[t]));
      end
      k_commit = 1;
    end
    quiesce(1500);
  endtask

  // Thread 0 holds about fifty loads in every slice. In slice 1, entries 34 to 39 (group 4) read one
  // line and entries 44 to 47 (group 5) another, and a snoop of each line must name the oldest.
  task automatic group_snoops();
    bit [39:0] chunk_x;
    bit [39:0] chunk_y;
    int lsn34;
    int lsn44;
    int since;
    traffic_off();
    all_ready();
    quiesce(3000);
    chunk_x = private_chunk(0, 124);
    chunk_y = private_chunk(0, 128);
    k_commit = 0;
    fill_held_loads(0, 200, private_chunk(0, 160));
    lsn44 = load_in(1, 44).lseq;

    // Bit 8 of entry 44's LSN must be set, so the thread's numbers are moved on once when it is not.
    if (lsn44[8] == 1'b0) begin
      int pad;
      request_flush(0, model.commit_l[0], model.commit_s[0]);
      quiesce(2000);
      pad = (384 - lsn44 % 512 + 512) % 512;
      for (int i = 0; i < pad; i++) begin
        submit(make_load(0, {private_chunk(0, 170 + i % 8), 4'h0}, SIZE_WORD));
      end
      quiesce(4000);
      k_commit = 0;
      fill_held_loads(0, 200, private_chunk(0, 160));
      lsn44 = load_in(1, 44).lseq;
    end
    lsn34 = load_in(1, 34).lseq;
    require(lsn44[8] == 1'b1, "LSN with bit 8 set in entry 44 of slice 1");
    for (int i = 35; i < 48; i++) begin
      if (i != 44) begin
        require(load_in(1, i).lseq > load_in(1, (i < 44) ? 34 : 44).lseq && (i > 44 || load_in(1, i).lseq < lsn44),
                "loads of slice 1 in program order from entry 34 to 47");
      end
    end

    // group 5 goes first, because its report flushes everything from entry 44 on
    for (int i = 44; i < 48; i++) begin
      run_held(load_in(1, i), chunk_y + 40'(i % 4), i % 2);
    end
    for (int i = 34; i < 40; i++) begin
      run_held(load_in(1, i), chunk_x + 40'(i % 4), i % 2);
    end
    for (int i = 34; i < 48; i++) begin
      if (i < 40 || i >= 44) begin
        wait_results(load_in(1, i), 1);
      end
    end
    cycles(4);
    since = model.last_report_edge[0];
    snoop_now(chunk_y[39:2]);
    wait_report(0, since, 200);
    if (!reported(0, since, 0, lsn44)) begin
      fail($sformatf("snoop of group 5 of slice 1 must name entry 44 (LSN %0d), got kind %0d LSN %0d",
                     lsn44, model.last_report_kind[0], model.last_report_lsn[0]));
    end
    wait_flushed(0);
    cycles(10);
    since = model.last_report_edge[0];
    snoop_now(chunk_x[39:2]);
    wait_report(0, since, 200);
    if (!reported(0, since, 0, lsn34)) begin
      fail($sformatf("snoop of group 4 of slice 1 must name entry 34 (LSN %0d), got kind %0d LSN %0d",
                     lsn34, model.last_report_kind[0], model.last_report_lsn[0]));
    end
    wait_flushed(0);
    request_flush(0, model.commit_l[0], model.commit_s[0]);
    k_commit = 1;
    quiesce(3000);

    // group 4 again, with entries 32 and 34 flagged and 33 between them not executed
    k_commit = 0;
    fill_held_loads(0, 200, private_chunk(0, 160));
    require(load_in(1, 32).lseq < load_in(1, 34).lseq, "entry 32 of slice 1 older than entry 34");
    run_held(load_in(1, 32), chunk_x, 0);
    run_held(load_in(1, 34), chunk_x + 40'd1, 1);
    wait_results(load_in(1, 32), 1);
    wait_results(load_in(1, 34), 1);
    cycles(4);
    lsn34 = load_in(1, 32).lseq;
    since = model.last_report_edge[0];
    snoop_now(chunk_x[39:2]);
    wait_report(0, since, 200);
    if (!reported(0, since, 0, lsn34)) begin
      fail($sformatf("snoop of entries 32 and 34 of slice 1 must name entry 32 (LSN %0d), got kind %0d LSN %0d",
                     lsn34, model.last_report_kind[0], model.last_report_lsn[0]));
    end
    wait_flushed(0);
    request_flush(0, model.commit_l[0], model.commit_s[0]);
    k_commit = 1;
    quiesce(3000);
  endtask

  // Every load entry is filled by four threads, each behind a store of its own. Entries 51 and 60 of
  // slice 3 and 62 of slice 2 then execute while the dispatch port shows another thread, and the
  // store of their thread must find them.
  task automatic entry_searches();
    int targets[3];
    bit done[3];
    targets[0] = 51 * SLICES + 3;
    targets[1] = 60 * SLICES + 3;
    targets[2] = 62 * SLICES + 2;
    done = '{0, 0, 0};
    traffic_off();
    all_ready();
    for (int round = 0; round < 4 && !(done[0] && done[1] && done[2]); round++) begin
      lsq_op st[4];
      bit used[4];
      int timeout;
      quiesce(3000);
      k_commit = 0;
      for (int t = 0; t < 4; t++) begin
        used[t] = 0;
        st[t] = make_store(t, {private_chunk(t, 140), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
        st[t].hold_addr = 1;
        st[t].hold_data = 1;
        submit(st[t]);
        for (int i = 0; i < LOAD_ENTRIES; i++) begin
          lsq_op ld;
          ld = make_load(t, {private_chunk(t, 141), 4'h0}, SIZE_WORD);
          ld.hold_addr = 1;
          submit(ld);
        end
      end
      timeout = 0;
      while (model.total_live_loads() < ALL_LOADS && timeout < 400) begin
        @(posedge core_clk);
        timeout++;
      end
      require(model.total_live_loads() == ALL_LOADS, "every load entry held");
      for (int i = 0; i < 3; i++) begin
        lsq_op ld;
        int t;
        int since;
        bit [39:0] chunk;
        if (done[i]) begin
          continue;
        end
        ld = model.load_owner[targets[i]];
        if (ld == null) begin
          continue;
        end
        t = ld.thread;
        if (used[t]) begin
          continue;
        end
        used[t] = 1;
        k_idle_thread = (t + 1) % 4;
        cycles(4);
        chunk = private_chunk(t, 150 + i);
        run_held(ld, chunk, (targets[i] % SLICES == 2) ? 0 : i % 2);
        wait_results(ld, 1);
        since = model.last_report_edge[t];
        set_address(st[t], chunk, 4'h0, SIZE_DOUBLE);
        pin_addr(st[t], i % 2, core_edges + 2);
        release_data(st[t]);
        wait_report(t, since, 100);
        if (!reported(t, since, 1, st[t].lseq)) begin
          fail($sformatf("store of thread %0d did not report load entry %0d (slice %0d, index %0d), executed with thread %0d on the dispatch port",
                         t, targets[i], targets[i] % SLICES, targets[i] / SLICES, k_idle_thread));
        end
        done[i] = 1;
        wait_flushed(t);
      end
      k_idle_thread = -1;
      for (int t = 0; t < 4; t++) begin
        request_flush(t, model.commit_l[t], model.commit_s[t]);
      end
      k_commit = 1;
      quiesce(3000);
    end
    require(done[0] && done[1] && done[2], "loads in entries 51 and 60 of slice 3 and 62 of slice 2 found by a store");
  endtask

  task automatic test_flush();
    int reports;

    // a flush keeps a store whose address search is still in flight, and a commit follows at once
    traffic_off();
    all_ready();
    for (int round = 0; round < 4; round++) begin
      lsq_op older;
      lsq_op st;
      lsq_op young;
      lsq_op tail;
      bit [43:0] address;
      k_commit = 0;
      address = {private_chunk(0, 8 + round), 4'h0};
      older = make_load(0, {private_chunk(0, 30 + round), 4'h0}, SIZE_WORD);
      st = make_store(0, address, SIZE_DOUBLE, random_data(), KIND_STORE);
      st.hold_addr = 1;
      young = make_load(0, address, SIZE_DOUBLE);
      tail = make_load(0, {private_chunk(0, 40 + round), 4'h0}, SIZE_WORD);
      tail.hold_addr = 1;
      submit(older);
      submit(st);
      submit(young);
      submit(tail);
      wait_complete(young);
      wait_complete(older);
      wait_complete_data(st);
      cycles(10);
      reports = model.n_reports[1];
      pin_addr(st, round % 2, core_edges + 3);
      while (!st.addr_ok) begin
        @(posedge core_clk);
      end
      request_flush(0, tail.lseq, tail.sseq);
      k_commit = 1;
      cycles(40);
      require(model.n_reports[1] > reports, "store-address report after a flush that kept the store");
      quiesce(1000);
    end

    // Two threads have a store-address violation each while the report port is stalled. One report is
    // offered, and the other thread is flushed, dropping its flagged load, at the edge at which the port
    // takes the first. The flushed thread's report must not follow.
    for (int round = 0; round < 4; round++) begin
      lsq_op st[2];
      lsq_op ld[2];
      int th[2];
      int first;
      int other;
      int since;
      th[0] = round;
      th[1] = (round + 1 + round / 2) % 4;
      k_commit = 0;
      for (int i = 0; i < 2; i++) begin
        st[i] = make_store(th[i], {private_chunk(th[i], 12 + round), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
        st[i].hold_addr = 1;
        ld[i] = make_load(th[i], {private_chunk(th[i], 12 + round), 4'h0}, SIZE_WORD);
        submit(st[i]);
        submit(ld[i]);
      end
      for (int i = 0; i < 2; i++) begin
        wait_complete(ld[i]);
        wait_complete_data(st[i]);
      end
      k_violation_hold = 1;
      pin_addr(st[0], 0, core_edges + 2);
      pin_addr(st[1], 1, core_edges + 2);
      cycles(30);
      require(violation_valid, "a report offered while the port is stalled");
      first = (violation_thread == th[0]) ? 0 : 1;
      other = 1 - first;
      since = model.last_report_edge[th[other]];
      request_flush(th[other], st[other].lseq, st[other].sseq + 1);
      k_violation_hold = 0;
      cycles(30);
      require(flush_done_edge[th[other]] == model.last_report_edge[th[first]],
              "a flush of one thread at the edge that takes the other thread's report");
      if (model.last_report_edge[th[other]] > since) begin
        fail($sformatf("thread %0d reported LSN %0d after a flush at edge %0d dropped the load",
                       th[other], model.last_report_lsn[th[other]], flush_done_edge[th[other]]));
      end
      k_commit = 1;
      quiesce(1000);
    end

    k_threads = 4'hf;
    k_dispatch_pct = 100;
    k_store_pct = 45;
    k_private_chunks = 32;
    k_issue_delay = 4;
    k_commit = 1;
    k_commit_pct = 70;
    k_forward_low_pct = 2;
    k_flush_min = 5;
    k_flush_max = 20;
    k_stale_pct = 40;
    k_snoop_pct = 10;
    cycles(3000);
    k_flush_max = 0;
    quiesce(5000);
    require(model.n_flushes >= 100, "flushes");
    require(model.n_discarded >= 10, "accesses discarded by their epoch");
    $display("flush: %0d accesses of surviving ops discarded by their epoch and presented again", n_presented_again);
    $display("flush: addresses at a flush edge or the next with the old epoch: %0d kept, %0d dropped with their op; %0d with the new epoch discarded",
             model.n_kept_over_flush, model.n_dropped_over_flush, model.n_new_epoch_early);
    require(n_presented_again >= 5, "accesses of surviving ops presented again after a flush");
    require(model.n_kept_over_flush >= 10, "addresses of surviving ops taken at a flush edge or the next");
    require(model.n_dropped_over_flush >= 1, "addresses of dropped ops taken at a flush edge or the next");
    require(model.n_new_epoch_early >= 1, "addresses with the new epoch discarded at the edge after a flush");
    fill_check();
    quiesce(2000);
  endtask

  int dr2_seen[int];

  task automatic test_drain();
    lsq_op a;
    lsq_op b;
    lsq_op c;
    bit [43:0] base;
    int mark;
    traffic_off();
    all_ready();

    // two stores of one commit, both to bytes 0-7 of different chunks
    k_commit = 0;
    a = make_store(0, 44'h000_0000_1000 + {private_chunk(0, 0), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
    b = make_store(0, 44'h000_0000_2000 + {private_chunk(0, 0), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
    submit(a);
    submit(b);
    wait_complete(b);
    wait_complete(a);
    k_commit = 1;
    wait_committed(b);
    wait_drained(200);
    require(a.commit_edge == b.commit_edge, "two stores committed in one cycle");
    require(a.drained && b.drained, "both stores of the pair drained");

    // byte into halfword, with an older entry at the head
    for (int pass = 0; pass < 2; pass++) begin
      bit [127:0] half_data;
      bit [127:0] byte_data;
      if (pass == 1) begin
        ring_write(8, 0);
        ring_settle();
      end
      base = {private_chunk(0, 9 + pass), 4'h0};
      half_data = random_data();
      half_data[15:0] = 16'h1234;
      byte_data = random_data();
      byte_data[15:8] = 8'h56;
      k_drain_hold = 1;
      a = make_store(0, {private_chunk(0, 20), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
      b = make_store(0, base, SIZE_HALF, half_data, KIND_STORE);
      c = make_store(0, base + 1, SIZE_BYTE, byte_data, KIND_STORE);
      submit(a);
      submit(b);
      submit(c);
      wait_complete(c);
      cycles(60);
      mark = drains_seen;
      k_drain_hold = 0;
      wait_drained(200);
      if (pass == 0) begin
        require(drains_seen - mark == 2 && drain_log_mask[mark + 1] == 16'h0003 &&
                drain_log_data[mark + 1][15:0] == 16'h5634, "byte combined into the halfword entry");
      end else begin
        require(drains_seen - mark == 3, "no combining with write-combining off");
        ring_write(8, 1);
        ring_settle();
      end
    end

    // A store of thread 1 meets the held second store of a pair of thread 0 and joins the open
    // entry of its own chunk beside it. The drain port waits on thread 1's first store, so no
    // entry behind it drains meanwhile.
    begin
      lsq_op waiting;
      lsq_op open_store;
      lsq_op joining;
      lsq_op run[$];
      bit [39:0] joined_chunk;
      bit [39:0] run_chunk;
      int joined_drains;
      int run_drains;
      joined_chunk = private_chunk(1, 13);
      run_chunk = private_chunk(0, 14);
      k_commit = 0;
      k_drain_hold = 1;
      waiting = make_store(1, {private_chunk(1, 12), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
      open_store = make_store(1, {joined_chunk, 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
      submit(waiting);
      submit(open_store);
      wait_complete(open_store);
      k_commit_mask = 4'b0010;
      k_commit = 1;
      wait_committed(open_store);
      cycles(30);

      // 15 stores to one half of a chunk, then one to the same half of another chunk, so the
      // last request of the run is a pair that must split
      k_commit = 0;
      for (int i = 0; i < 16; i++) begin
        lsq_op st;
        st = make_store(0, {(i < 15) ? run_chunk : private_chunk(0, 15), 4'h0}, SIZE_DOUBLE, random_data(),
                        KIND_STORE);
        submit(st);
        run.push_back(st);
      end
      joining = make_store(1, {joined_chunk, 4'h8}, SIZE_DOUBLE, random_data(), KIND_STORE);
      submit(joining);
      wait_complete(joining);
      foreach (run[i]) begin
        wait_complete(run[i]);
      end
      mark = drains_seen;
      k_commit_mask = 4'b0001;
      k_commit = 1;
      wait_committed(run[15]);
      k_commit_mask = 4'b0010;
      wait_committed(joining);
      cycles(40);
      k_drain_hold = 0;
      k_commit_mask = 4'hf;
      wait_drained(300);
      require(run[0].commit_edge == run[15].commit_edge, "16 stores of thread 0 committed at once");
      require(joining.commit_edge > run[15].commit_edge, "the joining store committed after the run");
      joined_drains = 0;
      run_drains = 0;
      for (int d = mark; d < drains_seen; d++) begin
        if (drain_log_chunk[d] == joined_chunk) begin
          joined_drains++;
          require(drain_log_mask[d] == 16'hffff, "the joining store combined with the open entry of its chunk");
        end
        if (drain_log_chunk[d] == run_chunk) begin
          run_drains++;
        end
      end
      require(joined_drains == 1, "one drain for the open entry and the store that joined it");
      require(run_drains == 1, "one drain for the 15 stores to one chunk");
    end

    // load swept around the drain of a store of its thread
    dr2_seen.delete();
    for (int k = -10; k <= 10; k++) begin
      lsq_op st;
      lsq_op ld;
      int drain_at;
      base = {private_chunk(1, range(0, 7)), 4'h0};
      st = make_store(1, base, SIZE_DOUBLE, random_data(), KIND_STORE);
      k_drain_hold = 1;
      submit(st);
      wait_complete(st);
      ld = make_load(1, base + 4, SIZE_WORD);
      ld.hold_addr = 1;
      submit(ld);
      wait_dispatched(ld);
      while (!st.committed) begin
        @(posedge core_clk);
      end
      cycles(30);

      // the test sees the edge count of the previous edge at a rising edge
      drain_at = core_edges + 14;
      pin_addr(ld, k & 1, drain_at + k);
      while (core_edges < drain_at - 2) begin
        @(posedge core_clk);
      end
      k_drain_hold = 0;
      wait_drained(100);
      wait_complete(ld);
      dr2_seen[ld.first_exec - st.drain_edge] = 1;
      $display("DR-2: load %0d edges from the drain at edge %0d: %0d results, %0d retries",
               ld.first_exec - st.drain_edge, st.drain_edge, ld.results, ld.retries);
      quiesce(1000);
    end
    for (int k = -10; k <= 10; k++) begin
      require(dr2_seen.exists(k), $sformatf("load %0d edges from a drain of its thread", k));
    end

    // random commit and drain with the drain port stalling
    k_threads = 4'hf;
    k_dispatch_pct = 60;
    k_store_pct = 60;
    k_private_chunks = 8;
    k_commit = 1;
    k_drain_low_pct = 8;
    k_drain_low_max = 30;
    k_cap_loads = 30;
    cycles(1600);
    quiesce(5000);
    require(model.n_combined > 10, "combined drains");
    commit_behind_queue();
    paired_store_rate();
  endtask

  // Each thread commits 16 doubleword stores at once, the two halves of eight chunks in SSN order, so
  // the stores pair in chunks and each pair fills one entry. Two stores a cycle are then sustained
  // and the 32 entries drain at one a cycle (the specification, Drain order and Store rates). At one
  // store a cycle the 64 stores would need 64 cycles of transfer requests.
  task automatic paired_store_rate();
    for (int round = 0; round < 2; round++) begin
      lsq_op st[$];
      int first_commit;
      int last_commit;
      int first_drain;
      int last_drain;
      int mark;
      int full;
      traffic_off();
      all_ready();
      quiesce(2000);
      k_commit = 0;
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < 16; i++) begin
          lsq_op op;
          op = make_store(t, {private_chunk(t, 100 + 8 * round + i / 2), (i % 2 == 0) ? 4'h0 : 4'h8},
                          SIZE_DOUBLE, random_data(), KIND_STORE);
          submit(op);
          st.push_back(op);
        end
      end
      foreach (st[i]) begin
        wait_complete(st[i]);
      end
      cycles(10);
      mark = drains_seen;
      k_commit_pct = 100;
      k_reoffer_pct = 100;
      k_sticky_pct = 0;
      k_commit = 1;
      foreach (st[i]) begin
        wait_committed(st[i]);
      end
      wait_drained(400);
      k_reoffer_pct = 50;
      k_sticky_pct = 100;
      first_commit = st[0].commit_edge;
      last_commit = st[0].commit_edge;
      first_drain = st[0].drain_edge;
      last_drain = st[0].drain_edge;
      foreach (st[i]) begin
        first_commit = (st[i].commit_edge < first_commit) ? st[i].commit_edge : first_commit;
        last_commit = (st[i].commit_edge > last_commit) ? st[i].commit_edge : last_commit;
        first_drain = (st[i].drain_edge < first_drain) ? st[i].drain_edge : first_drain;
        last_drain = (st[i].drain_edge > last_drain) ? st[i].drain_edge : last_drain;
      end
      full = 0;
      for (int d = mark; d < drains_seen; d++) begin
        full += (drain_log_mask[d] == 16'hffff);
      end
      $display("PAIRED STORES: round %0d, commits at edges %0d to %0d, %0d drains (%0d of 16 bytes) at edges %0d to %0d",
               round, first_commit, last_commit, drains_seen - mark, full, first_drain, last_drain);
      require(st[15].commit_edge == st[0].commit_edge && st[63].commit_edge == st[48].commit_edge,
              "each thread's 16 stores committed at once");
      require(last_commit - first_commit <= 8, "the four commits within 8 edges");
      if (drains_seen - mark != 32 || full != 32) begin
        fail($sformatf("paired stores: %0d drains, %0d of them of 16 bytes, where each pair fills one entry of 32",
                       drains_seen - mark, full));
      end
      if (last_drain - first_drain > 40) begin
        fail($sformatf("paired stores: 32 entries drained from edge %0d to %0d, over more than 40 edges",
                       first_drain, last_drain));
      end
    end
  endtask

  // A commit of two stores is offered while the second has no data, and transfers at the edge after
  // that data, which follows the data of other stores of its slice so that the slice's write queue is
  // full. The second store is then not yet written when the buffer reads it as the second of a pair.
  task automatic commit_behind_queue();
    int late;
    late = 0;
    for (int round = 0; round < 8; round++) begin
      lsq_op st[$];
      lsq_op others[$];
      lsq_op last;
      int t;
      t = round % 4;
      traffic_off();
      all_ready();
      quiesce(2000);
      k_commit = 0;
      for (int i = 0; i < 24; i++) begin
        lsq_op op;
        op = make_store(t, {private_chunk(t, 70 + i), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
        op.hold_data = 1;
        submit(op);
        st.push_back(op);
      end
      last = st[1];
      wait_dispatched(st[23]);
      for (int i = 2; i < 24; i++) begin
        if (st[i].entry % SLICES == last.entry % SLICES && others.size() < 5) begin
          others.push_back(st[i]);
        end
      end
      release_data(st[0]);
      wait_complete(st[0]);
      foreach (st[i]) begin
        while (!st[i].addr_ok) begin
          @(posedge core_clk);
        end
      end
      cycles(10);

      // the offer is shown for two cycles, and the hold stays open without it
      start_offer(t, model.commit_l[t], last.sseq + 1, core_edges + 1);
      k_reoffer_pct = 100;
      k_commit = 1;
      cycles(2);
      k_commit = 0;
      k_reoffer_pct = 50;
      cycles(12);
      require(commit_ready[t] && !last.committed, "an open hold over a store without data");

      foreach (others[i]) begin
        release_data(others[i]);
      end
      while (!others[0].data_ok) begin
        @(posedge core_clk);
      end
      release_data(last);
      k_commit_after = last;
      wait_committed(last);
      require(last.committed && last.commit_edge == last.data_edge + 1, "a commit at the edge after its last store's data");
      foreach (st[i]) begin
        if (st[i].hold_data) begin
          release_data(st[i]);
        end
      end
      if (others.size() >= 3 && last.data_edge > others[others.size() - 1].data_edge) begin
        late++;
      end
      quiesce(2000);
    end
    require(late > 0, "the last data for a slice behind three others");
  endtask

  task automatic test_atomic();
    lsq_op release_store;
    lsq_op ldstub;
    lsq_op probe;
    bit [43:0] lock;
    int mark;
    traffic_off();
    all_ready();
    k_commit = 1;

    // release, then ldstub of the same lock while the release waits
    lock = {private_chunk(0, 5), 4'h6};
    k_drain_hold = 1;
    release_store = make_store(0, lock, SIZE_BYTE, random_data() & ~(128'hff << 48), KIND_STORE);
    ldstub = make_store(0, lock, SIZE_BYTE, random_data() | (128'hff << 48), KIND_TAS);
    submit(release_store);
    submit(ldstub);
    wait_complete(ldstub);
    mark = drains_seen;
    cycles(20);
    k_drain_hold = 0;
    wait_drained(200);
    require(drains_seen - mark == 2 && drain_log_kind[mark] == KIND_STORE && drain_log_kind[mark + 1] == KIND_TAS,
            "release and ldstub drained separately, in order");

    // a swap waits for the older stores of its thread
    k_drain_hold = 1;
    for (int i = 0; i < 3; i++) begin
      submit(make_store(2, {private_chunk(2, i), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE));
    end
    probe = make_store(2, {private_chunk(2, 0), 4'h4}, SIZE_WORD, random_data(), KIND_SWAP);
    submit(probe);
    submit(make_store(2, {private_chunk(2, 0), 4'h8}, SIZE_WORD, random_data(), KIND_STORE));
    wait_complete(probe);
    cycles(40);
    mark = drains_seen;
    k_drain_hold = 0;
    wait_drained(300);
    require(drains_seen - mark == 5 && drain_log_kind[mark + 3] == KIND_SWAP, "swap drained after the older stores");

    // alignment traps of every size, loads and stores
    for (int size = 1; size < 4; size++) begin
      for (int offset = 1; offset < 16; offset++) begin
        if (offset % (1 << size) == 0) begin
          continue;
        end
        submit(make_load(offset % 4, {private_chunk(offset % 4, 1), 4'(offset)}, 2'(size)));
        submit(make_store((offset + 1) % 4, {private_chunk((offset + 1) % 4, 1), 4'(offset)}, 2'(size), random_data(), KIND_STORE));
        quiesce(600);
      end
    end
    submit(make_load(0, {private_chunk(0, 1), 4'h7}, SIZE_BYTE));
    submit(make_store(0, {private_chunk(0, 1), 4'h3}, SIZE_BYTE, random_data(), KIND_STORE));
    quiesce(1000);
    require(model.n_reports[2] >= 34 && model.n_reports[3] >= 34, "a load and a store alignment trap of every misaligned size and offset");

    // an ordering flag of a load, then a trap of the store just before it, wait on a stalled report port
    for (int round = 0; round < 4; round++) begin
      lsq_op older;
      lsq_op bad;
      lsq_op next;
      older = make_load(1, {private_chunk(1, 20 + round), 4'h0}, SIZE_WORD);
      bad = make_store(1, {private_chunk(1, 24 + round), 4'h2}, SIZE_WORD, random_data(), KIND_STORE);
      bad.hold_addr = 1;
      next = make_load(1, {private_chunk(1, 28 + round), 4'h0}, SIZE_DOUBLE);
      k_commit = 0;
      submit(older);
      submit(bad);
      submit(next);
      wait_complete(next);
      wait_complete(older);
      k_violation_hold = 1;
      snoop_now(next.line);
      cycles(20);
      release_addr(bad);
      while (!bad.trapped) begin
        @(posedge core_clk);
      end
      cycles(20);
      k_violation_hold = 0;
      quiesce(1500);
    end
    require(model.n_reports[3] >= 4 + 34, "a report of every store trap");
    slot3_atomics();
    lock_holder();

    // random atomics among stores and loads
    k_threads = 4'hf;
    k_dispatch_pct = 60;
    k_store_pct = 50;
    k_atomic_pct = 25;
    k_private_chunks = 6;
    k_misalign_pct = 3;
    k_drain_low_pct = 5;
    k_drain_low_max = 20;
    k_snoop_pct = 10;
    k_snoop_hit_pct = 40;
    k_cap_loads = 20;
    k_cap_stores = 12;
    cycles(2500);
    quiesce(5000);
    require(model.n_atomic_drains > 20, "atomic drains");
    atomics_in_every_slice();
    exemption_after_drain();
  endtask

  // A thread's test-and-set is committed alone and waits at the stalled drain port, and the load behind
  // it, now the thread's oldest, has executed. The load's line is snooped, and the atomic drains at the
  // snoop's edge or one or two edges later. The snoop's search is queued up to the drain, so the
  // exemption stays off for it and the load must be flagged.
  task automatic exemption_after_drain();
    traffic_off();
    all_ready();
    for (int round = 0; round < 6; round++) begin
      lsq_op atom;
      lsq_op ld;
      bit [127:0] data;
      int t;
      int delay;
      int since;
      int timeout;
      t = round % 4;
      delay = round % 3;
      quiesce(1500);
      k_commit = 0;
      data = random_data();
      data[8*5 +: 8] = 8'hff;
      atom = make_store(t, {private_chunk(t, 140 + 4 * round), 4'h5}, SIZE_BYTE, data, KIND_TAS);
      ld = make_load(t, {private_chunk(t, 170 + 4 * round), 4'h8}, SIZE_DOUBLE);
      ld.commit_stop = 1;
      submit(atom);
      submit(ld);
      wait_complete(atom);
      wait_complete(ld);

      // the atomic alone is committed and offered to the stalled drain port
      k_drain_hold = 1;
      k_commit = 1;
      timeout = 0;
      while (!(drain_valid && drain_thread == t && atom.in_csb_edge != NEVER) && timeout < 200) begin
        @(posedge core_clk);
        timeout++;
      end
      k_commit = 0;
      require(atom.committed && !ld.committed && atom.in_csb_edge != NEVER,
              "a test-and-set committed alone and offered to the stalled drain port");
      cycles(3);

      // the snoop transfers at the next edge, and the drain port opens 'delay' edges after it
      since = model.last_report_edge[t];
      snoop_now(ld.line);
      cycles(delay);
      k_drain_hold = 0;
      timeout = 0;
      while (!atom.drained && timeout < 50) begin
        @(posedge core_clk);
        timeout++;
      end
      require(atom.drained && atom.drain_edge - last_snoop_edge == delay,
              "a test-and-set drained at the planned edge from the snoop of its thread's oldest load");
      wait_report(t, since, 100);
      if (!reported(t, since, 0, ld.lseq)) begin
        fail($sformatf("snoop at edge %0d, %0d edges before the drain of thread %0d's test-and-set at edge %0d, must flag the thread's oldest load (LSN %0d): the exemption stays off until the searches queued up to that drain have reported",
                       last_snoop_edge, atom.drain_edge - last_snoop_edge, t, atom.drain_edge, ld.lseq));
      end
      ld.commit_stop = 0;
      k_commit = 1;
    end
    quiesce(1500);
  endtask

  // An atomic of a thread sits in a store entry of a chosen slice, behind the thread's oldest load,
  // which has executed. A flush drops the atomic at the edge a snoop of the load's line transfers,
  // and the load must not be flagged. A second atomic then takes the same entry, and a snoop well
  // after its dispatch must flag the load. Both snoops come long after the dispatch, so only the
  // slice's atomic flag withholds the exemption. The first 16 rounds take every thread to every
  // slice, the last three take one thread to one store entry of slice 3 each.
  task automatic atomics_in_every_slice();
    int round_thread[$] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 0, 0, 3};
    int round_slice[$] = '{3, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 0, 3, 3, 3};
    int round_index[$] = '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 20, 15, 1};
    int flagged;
    int exempt;
    flagged = 0;
    exempt = 0;
    foreach (round_thread[round]) begin
      lsq_op ld;
      lsq_op atom;
      int slice;
      int index;
      int entry;
      int t;
      int since;
      t = round_thread[round];
      slice = round_slice[round];
      index = round_index[round];
      quiesce(1500);
      k_commit = 0;
      ld = make_load(t, {private_chunk(t, 80 + round), 4'h8}, SIZE_WORD);
      submit(ld);
      wait_complete(ld);
      cycles(5);

      // flush at the snoop's edge
      slice_atomic(t, slice, index, 2 * round, atom);
      entry = atom.entry;
      cycles(20);
      since = model.last_report_edge[t];
      request_flush(t, ld.lseq + 1, atom.sseq);
      snoop_now(ld.line);
      wait_flushed(t);
      cycles(40);
      require(atom.drop_edge >= 0 && atom.drop_edge == last_snoop_edge,
              "a flush that drops the thread's only atomic at the edge of the snoop");
      if (model.last_report_edge[t] > since) begin
        fail($sformatf("snoop at edge %0d, at the flush that dropped thread %0d's only atomic (store entry %0d, slice %0d), brought a report of LSN %0d; its oldest load (LSN %0d) is exempt",
                       last_snoop_edge, t, atom.entry, slice, model.last_report_lsn[t], ld.lseq));
      end else begin
        exempt++;
      end

      // atomic held in the same entry, unless a wrong report above flushed the load
      if (!ld.alive) begin
        k_commit = 1;
        continue;
      end
      slice_atomic(t, slice, entry / SLICES, 2 * round + 1, atom);
      cycles(20);
      since = model.last_report_edge[t];
      snoop_now(ld.line);
      wait_report(t, since, 100);
      if (!reported(t, since, 0, ld.lseq)) begin
        fail($sformatf("snoop at edge %0d must flag thread %0d's oldest load (LSN %0d) while its atomic waits in store entry %0d of slice %0d",
                       last_snoop_edge, t, ld.lseq, atom.entry, slice));
      end else begin
        flagged++;
      end
      k_commit = 1;
    end
    quiesce(1500);
    require(exempt == round_thread.size() && flagged == round_thread.size(),
            "each slice's atomic flag dropped at a flush and held for a snoop");
  endtask

  // A lone atomic of thread t, dispatched in the slot that maps to the slice, returned once dispatched.
  // With an index, plain stores of another thread first take the slice's entries that the dispatch
  // port offers ahead of that one.
  task automatic slice_atomic(input int t, input int slice, input int index, input int which, output lsq_op atom);
    bit [127:0] data;
    if (index >= 0) begin
      offer_store_entry(slice, index, (t + 1) % 4);
    end
    data = random_data();
    if (which % 2 == 0) begin
      data[8*5 +: 8] = 8'hff;
      atom = make_store(t, {private_chunk(t, 100 + which % 8), 4'h5}, SIZE_BYTE, data, KIND_TAS);
    end else begin
      atom = make_store(t, {private_chunk(t, 100 + which % 8), 4'hc}, SIZE_WORD, data, KIND_SWAP);
    end
    require(model.pointer_known, "a known slice pointer before a directed atomic");
    atom.slot_min = (slice - model.pointer) & 3;
    submit(atom);
    wait_dispatched(atom);
    if (atom.entry % SLICES != slice || (index >= 0 && atom.entry / SLICES != index)) begin
      fail($sformatf("directed atomic of thread %0d took store entry %0d, not %0s of slice %0d", t, atom.entry,
                     index >= 0 ? $sformatf("entry %0d", index) : "one", slice));
    end
  endtask

  // Plain stores of thread u, each dispatched alone into the slice, until the dispatch port offers
  // the slice's store entry 'index'.
  task automatic offer_store_entry(int slice, int index, int u);
    for (int n = 0; n < 40; n++) begin
      int k;
      lsq_op filler;
      cycles(2);
      k = (slice - model.pointer) & 3;
      if (dispatch_store_free[k] && dispatch_store_entry[7*k +: 7] == 7'(index * SLICES + slice)) begin
        return;
      end
      filler = make_store(u, {private_chunk(u, 110 + n % 4), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
      filler.slot_min = k;
      submit(filler);
      wait_dispatched(filler);
    end
    fail($sformatf("slice %0d never offered its store entry %0d", slice, index));
  endtask

  // A thread's oldest load has executed when an atomic of the thread is dispatched alone in slot 3, and
  // the load's line is snooped from one edge before to two edges after that dispatch. From the
  // dispatch on, the load is no longer exempt.
  task automatic slot3_atomics();
    traffic_off();
    all_ready();
    for (int round = 0; round < 16; round++) begin
      lsq_op ld;
      lsq_op atom;
      bit [127:0] data;
      int offset;
      int since;
      int t;
      t = round / 4;
      offset = round % 4 - 1;
      quiesce(1500);
      k_commit = 0;
      ld = make_load(t, {private_chunk(t, 40 + round), 4'h0}, SIZE_WORD);
      submit(ld);
      wait_complete(ld);
      cycles(5);
      data = random_data();
      if (round % 2 == 0) begin
        data[8*3 +: 8] = 8'hff;
        atom = make_store(t, {private_chunk(t, 60 + round), 4'h3}, SIZE_BYTE, data, KIND_TAS);
      end else begin
        atom = make_store(t, {private_chunk(t, 60 + round), 4'h4}, SIZE_WORD, data, KIND_SWAP);
      end
      atom.slot_min = 3;
      since = model.last_report_edge[t];
      if (offset < 0) begin
        snoop_now(ld.line);
        cycles(-offset);
        submit(atom);
      end else begin
        submit(atom);
        cycles(offset);
        snoop_now(ld.line);
      end
      wait_dispatched(atom);
      cycles(40);
      require(atom.slot == 3, "an atomic dispatched in slot 3");
      require(last_snoop_edge - atom.disp_edge == offset, "a snoop at the planned edge from the atomic's dispatch");
      if (offset >= 0 && !reported(t, since, 0, ld.lseq)) begin
        fail($sformatf("snoop at edge %0d must flag thread %0d's oldest load (LSN %0d) behind the atomic dispatched in slot 3 at edge %0d",
                       last_snoop_edge, t, ld.lseq, atom.disp_edge));
      end
      k_commit = 1;
    end
    quiesce(1500);
  endtask

  // SPINNERS
  bit spin_on = 0;
  int spinners = 0;
  int spin_drains = 0;
  int spin_start = 0;

  // Test-and-set of a lock, again and again, each a few cycles after the last one drained.
  task automatic spinner(int t, bit [43:0] lock);
    spinners++;
    while (spin_on) begin
      lsq_op tas;
      bit [127:0] data;
      int timeout;
      // forked spinners take no random numbers, so the run is the same in every simulator
      data = {16{8'h5a}};
      data[8*lock[3:0] +: 8] = 8'hff;
      tas = make_store(t, lock, SIZE_BYTE, data, KIND_TAS);
      submit(tas);
      timeout = 0;
      while (!tas.drained && timeout < 800) begin
        @(posedge core_clk);
        timeout++;
      end
      spin_drains += tas.drained;
      cycles(1 + t);
    end
    spinners--;
  endtask

  task automatic stop_spinners();
    spin_on = 0;
    while (spinners > 0) begin
      @(posedge core_clk);
    end
  endtask

  // Runs a load of thread 0 again after every flush until one commits; returns the executions.
  task automatic load_until_committed(bit [43:0] address, bit [43:0] atomic_address, bit atomic_first, int limit,
                                      output lsq_op word, output int runs, output int cycles_taken);
    lsq_op atom;
    int start;
    int released;
    bit atom_sent;
    runs = 0;
    word = null;
    atom = null;
    released = 0;
    atom_sent = 0;
    start = core_edges;
    while (core_edges - start < limit) begin
      if (word == null || (!word.alive && !word.committed)) begin
        bit [127:0] data;
        data = random_data();
        // a flush at the load keeps an older test-and-set
        if (atomic_first && !atom_sent) begin
          atom_sent = 1;
          data[8*atomic_address[3:0] +: 8] = 8'hff;
          atom = make_store(0, atomic_address, SIZE_BYTE, data, KIND_TAS);
          submit(atom);
        end
        word = make_load(0, address, SIZE_WORD);
        word.check_value = 0;
        submit(word);
        if (!atomic_first) begin
          atom = make_store(0, atomic_address, SIZE_WORD, data, KIND_SWAP);
          atom.hold_addr = 1;
          submit(atom);
          released = 0;
        end
        runs++;
      end

      // the swap's address comes 40 cycles after the load's data, as after a TLB miss
      if (!atomic_first && !released && word.complete && core_edges - word.last_edge > 40 && atom.alive) begin
        release_addr(atom);
        released = 1;
      end
      if (word.committed) begin
        break;
      end
      @(posedge core_clk);
    end
    cycles_taken = core_edges - start;
    if (!atomic_first && !released && atom.alive) begin
      release_addr(atom);
    end
  endtask

  // Thread 0 takes a lock with test-and-set and then loads a word of the lock's line, while threads 1
  // to 3 spin on the lock with test-and-set and drain to its line every few cycles.
  task automatic lock_holder();
    bit [43:0] lock;
    bit [43:0] word_address;
    lsq_op take;
    bit [127:0] data;
    int total_searches;
    traffic_off();
    all_ready();
    quiesce(1500);
    lock = {private_chunk(0, 88), 4'h0};
    k_commit = 1;
    k_commit_mask = 4'hf;
    data = random_data();
    data[7:0] = 8'hff;
    take = make_store(0, lock, SIZE_BYTE, data, KIND_TAS);
    submit(take);
    wait_complete(take);
    while (!take.drained) begin
      @(posedge core_clk);
    end
    spin_on = 1;
    spin_drains = 0;
    spin_start = core_edges;
    fork
      spinner(1, lock);
      spinner(2, lock);
      spinner(3, lock);
    join_none
    cycles(60);

    // the holder's load is its oldest and the thread holds no atomic, so it is exempt and commits
    total_searches = 0;
    for (int round = 0; round < 6; round++) begin
      lsq_op word;
      int since;
      int start;
      int searches;
      since = model.last_report_edge[0];
      word = make_load(0, {private_chunk(0, 89), 4'(4 * (round % 4))}, SIZE_WORD);
      word.check_value = 0;
      submit(word);
      wait_complete(word);
      start = core_edges;
      while (!word.committed && word.alive && core_edges - start < 300) begin
        @(posedge core_clk);
      end
      searches = searches_between(lock[43:6], 1, word.first_exec - 3, word.commit_edge - 1);
      total_searches += searches;
      $display("atomic: lock holder's load of the lock line executed at edge %0d, committed at edge %0d, %0d spinner drain searches of the line in between",
               word.first_exec, word.commit_edge, searches);
      if (!word.committed) begin
        fail($sformatf("the lock holder's oldest load (LSN %0d) did not commit within 300 cycles of its data while threads spin on the lock",
                       word.lseq));
      end
      if (model.last_report_edge[0] > since) begin
        fail($sformatf("the lock holder's oldest load (LSN %0d) was reported (kind %0d LSN %0d), although it is exempt",
                       word.lseq, model.last_report_kind[0], model.last_report_lsn[0]));
      end
      cycles(7 * round);
    end
    require(total_searches >= 6, "spinner drain searches of the lock line while the holder's load waited to commit");
    $display("atomic: the spinners drained to the lock line %0d times in %0d cycles", spin_drains, core_edges - spin_start);

    // the load right behind a test-and-set of its thread is not exempt until that drains and its search reports
    for (int round = 0; round < 3; round++) begin
      lsq_op word;
      int runs;
      int taken_cycles;
      load_until_committed({private_chunk(0, 89), 4'h8}, lock, 1, 2000, word, runs, taken_cycles);
      $display("atomic: load behind its thread's test-and-set of the lock committed after %0d executions in %0d cycles",
               runs, taken_cycles);
      if (!word.committed) begin
        fail($sformatf("a load behind thread 0's test-and-set was flagged in all of %0d executions over %0d cycles while threads spin on the lock",
                       runs, taken_cycles));
      end
    end

    // The load before a swap of its thread is not exempt while the swap waits in the store queue. The
    // specification allows this to go on while the line is written, so the run only measures it.
    for (int round = 0; round < 2; round++) begin
      lsq_op word;
      int runs;
      int taken_cycles;
      load_until_committed({private_chunk(0, 89), 4'h8}, {private_chunk(0, 96), 4'h4}, 0, 2000, word, runs, taken_cycles);
      if (word.committed) begin
        $display("atomic: load before a swap of its thread committed after %0d executions in %0d cycles", runs, taken_cycles);
      end else begin
        $display("atomic: load before a swap of its thread flagged in all of %0d executions over %0d cycles while threads spin on its line",
                 runs, taken_cycles);
      end
      stop_spinners();
      quiesce(2000);
      spin_on = 1;
      fork
        spinner(1, lock);
        spinner(2, lock);
        spinner(3, lock);
      join_none
      cycles(60);
    end
    stop_spinners();
    quiesce(2000);
  endtask

  task automatic test_hold();
    lsq_op older;
    lsq_op younger;
    lsq_op alone;
    int reports;
    int full_seen;
    traffic_off();
    all_ready();

    // two threads offer in turn with nothing queued, and each hold must end in a transfer
    k_sticky_pct = 0;
    k_reoffer_pct = 100;
    for (int round = 0; round < 4; round++) begin
      lsq_op first;
      lsq_op second;
      int start;
      k_commit = 0;
      first = make_load(round % 4, {private_chunk(round % 4, 56), 4'h0}, SIZE_WORD);
      second = make_load((round + 1) % 4, {private_chunk((round + 1) % 4, 56), 4'h0}, SIZE_WORD);
      submit(first);
      submit(second);
      wait_complete(first);
      wait_complete(second);
      cycles(10);
      start = core_edges;
      k_commit = 1;
      while ((!first.committed || !second.committed) && core_edges - start < 100) begin
        @(posedge core_clk);
      end
      if (!first.committed || !second.committed) begin
        fail($sformatf("commits of threads %0d and %0d, offered in turn from edge %0d with no search queued, not taken in 100 cycles",
                       round % 4, (round + 1) % 4, start + 1));
      end
      quiesce(1000);
    end

    // threads 0 and 3 drain stores and the fabric snoops every cycle, so the ordering queue stays full
    k_threads = 4'b1001;
    k_dispatch_pct = 100;
    k_store_pct = 90;
    k_private_chunks = 64;
    k_commit = 1;
    k_commit_mask = 4'b1001;
    k_snoop_pct = 100;
    k_snoop_hit_pct = 0;
    k_cap_loads = 16;
    k_cap_stores = 40;
    cycles(200);
    full_seen = snoop_stalls;

    for (int round = 0; round < 6; round++) begin
      // thread 1 loads B then A, both complete
      k_commit_mask = 4'b1001;
      older = make_load(1, {private_chunk(1, 40 + round), 4'h0}, SIZE_DOUBLE);
      younger = make_load(1, {private_chunk(1, 48 + round), 4'h0}, SIZE_DOUBLE);
      submit(older);
      submit(younger);
      wait_complete(younger);
      wait_complete(older);

      // A is snooped behind the full queue
      k_snoop_hold = 1;
      while (snoop_request || snoop_busy) begin
        @(posedge core_clk);
      end
      snoop_now(younger.line);
      while (snoop_request || snoop_busy) begin
        @(posedge core_clk);
      end
      k_snoop_hold = 0;
      reports = model.n_reports[0];

      // the commit offered now must wait for the search of A
      k_commit_mask = 4'b1011;
      cycles(80);
      require(model.n_reports[0] > reports, "ordering report for the younger load behind a full ordering queue");
    end
    $display("hold: the snoop port stalled %0d cycles", snoop_stalls - full_seen);
    require(snoop_stalls > full_seen, "a full ordering queue");

    // Thread 1's older load returns its data late, held in the result FIFO, and the line of its younger
    // load, read long before, is snooped behind the full queue after that. The commit of both is first
    // offered only then, so its hold must cover the snoop and the younger load must be flagged.
    for (int round = 0; round < 4; round++) begin
      lsq_op late;
      lsq_op early;
      int since;
      int timeout;
      int snoop_edge;
      k_commit_mask = 4'b1001;
      late = make_load(1, {private_chunk(1, 32 + round), 4'h0}, SIZE_DOUBLE);
      early = make_load(1, {private_chunk(1, 36 + round), 4'h8}, SIZE_DOUBLE);
      late.hold_addr = 1;
      early.hold_addr = 1;
      submit(late);
      submit(early);
      wait_dispatched(early);
      pin_addr(early, 1, core_edges + 2);
      wait_complete(early);
      pin_addr(late, 0, core_edges + 2);
      wait_accepted(late);
      k_forward_hold_pipe[0] = 1'b1;
      cycles(30);
      require(late.results == 0, "a result held in the FIFO for 30 cycles");
      k_forward_hold_pipe[0] = 1'b0;
      wait_complete(late);

      // The snoop waits for the full queue. In the last two rounds the commit is first offered at the
      // edge at which the snoop transfers, and the hold must still count it.
      k_snoop_hold = 1;
      while (snoop_request || snoop_busy) begin
        @(posedge core_clk);
      end
      since = model.last_report_edge[1];
      if (round >= 2) begin
        k_offer_with_snoop = 1;
      end
      snoop_now(early.line);
      while (snoop_request || snoop_busy) begin
        @(posedge core_clk);
      end
      snoop_edge = last_snoop_edge;
      k_snoop_hold = 0;
      k_commit_mask = 4'b1011;
      timeout = 0;
      while (!model.offer_active[1] && timeout < 50) begin
        @(posedge core_clk);
        timeout++;
      end
      if (round >= 2) begin
        require(model.offer_active[1] && model.offer_l[1] > early.lseq && model.offer_first[1] == snoop_edge,
                "a commit of both loads first offered at the edge of the snoop");
      end else begin
        require(model.offer_active[1] && model.offer_l[1] > early.lseq && model.offer_first[1] > snoop_edge &&
                model.offer_first[1] < snoop_edge + 11,
                "a commit of both loads first offered after the snoop and before its search can report");
      end
      wait_report(1, since, 300);
      if (!reported(1, since, 0, early.lseq)) begin
        fail($sformatf("snoop of edge %0d, before the first commit offer at edge %0d, must flag thread 1's younger load (LSN %0d)",
                       snoop_edge, model.offer_first[1], early.lseq));
      end
      require(!late.committed && !early.committed, "no commit of the two loads before the snoop's search reported");
      wait_committed(late);
      require(late.committed && !early.alive, "the older load committed alone after the flush");
    end
    quiesce(3000);

    // A commit is first offered one edge after the address of one of its stores, whose search flags a
    // younger load of the commit.
    traffic_off();
    all_ready();
    k_commit_mask = 4'hf;
    k_sticky_pct = 100;
    for (int round = 0; round < 4; round++) begin
      lsq_op st;
      lsq_op young;
      int since;
      int timeout;
      k_commit = 0;
      st = make_store(3, {private_chunk(3, 100 + round), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
      st.hold_addr = 1;
      young = make_load(3, {private_chunk(3, 100 + round), 4'h4 * round[0]}, SIZE_WORD);
      submit(st);
      submit(young);
      wait_complete(young);
      wait_complete_data(st);
      cycles(10);
      since = model.last_report_edge[3];
      pin_addr(st, round % 2, core_edges + 2);
      while (!st.addr_ok) begin
        @(posedge core_clk);
      end
      k_commit = 1;
      timeout = 0;
      while (!model.offer_active[3] && timeout < 20) begin
        @(posedge core_clk);
        timeout++;
      end
      require(model.offer_active[3] && model.offer_first[3] == st.addr_edge + 1 && model.offer_s[3] > st.sseq &&
              model.offer_l[3] > young.lseq, "a commit of the store and the load first offered one edge after the store address");
      wait_report(3, since, 100);
      if (!reported(3, since, 1, st.lseq)) begin
        fail($sformatf("store address of edge %0d must flag thread 3's younger load (LSN %0d) before the commit offered at edge %0d",
                       st.addr_edge, young.lseq, model.offer_first[3]));
      end
      require(!young.committed, "no commit of the flagged load");
      quiesce(1000);
    end
    k_sticky_pct = 0;
    quiesce(3000);

    // Each thread offers a commit of one load once and then stops, so its hold is open while nothing
    // is offered, and a store address of the thread follows. Then a commit of the next store is
    // offered once, one edge after that store's address. The store is then part of the held commit,
    // so commit_ready must stay low until its search has reported, which the ready rules check every
    // cycle, and then rise with nothing offered.
    for (int round = 0; round < 8; round++) begin
      lsq_op ld;
      lsq_op st;
      lsq_op next;
      int t;
      t = round % 4;
      k_commit = 0;
      ld = make_load(t, {private_chunk(t, 110 + round), 4'h0}, SIZE_WORD);
      st = make_store(t, {private_chunk(t, 120 + round), 4'h0}, SIZE_DOUBLE, random_data(), KIND_STORE);
      st.hold_addr = 1;
      next = make_store(t, {private_chunk(t, 120 + round), 4'h8}, SIZE_DOUBLE, random_data(), KIND_STORE);
      next.hold_addr = 1;
      submit(ld);
      submit(st);
      submit(next);
      wait_complete(ld);
      wait_complete_data(st);
      wait_complete_data(next);
      k_commit = 1;
      while (!model.offer_active[t]) begin
        @(posedge core_clk);
      end
      k_commit = 0;
      cycles(20);
      @(negedge core_clk);
      require(commit_ready[t] && !ld.committed, "an open hold with no commit offered");
      pin_addr(st, round / 4, core_edges + 2);
      cycles(20);
      require(st.addr_ok, "a store address while the hold is open");
      k_commit = 1;
      wait_committed(st);
      k_commit = 0;
      cycles(4);

      // one offer of the next store, one edge after its address
      pin_addr(next, 1 - round / 4, core_edges + 2);
      while (!next.addr_ok) begin
        @(posedge core_clk);
      end
      k_commit = 1;
      while (!model.offer_active[t]) begin
        @(posedge core_clk);
      end
      k_commit = 0;
      require(model.offer_first[t] == next.addr_edge + 1 && model.offer_s[t] > next.sseq,
              "a commit of a store first offered one edge after its address");
      cycles(20);
      @(negedge core_clk);
      require(commit_ready[t] && !next.committed, "an open hold of a store whose search has reported");
      k_commit = 1;
      quiesce(1000);
    end

    // the oldest load of a thread with no atomic is not flagged
    k_commit = 0;
    for (int round = 0; round < 4; round++) begin
      alone = make_load(2, {private_chunk(2, 60 + round), 4'h0}, SIZE_WORD);
      submit(alone);
      wait_complete(alone);
      reports = model.n_reports[0];
      snoop_now(alone.line);
      cycles(40);
      require(model.n_reports[0] == reports, "no report for the exempt oldest load");
      k_commit = 1;
      quiesce(1000);
      k_commit = 0;
    end
    k_commit = 1;
    offer_after_flush();
    snooped_line_commits();
    ready_through_searches();
  endtask

  // A commit of completed loads is offered once, one or two edges after a flush of the thread that
  // drops none of them, and then not again, so commit_ready must rise as after any first offer. In
  // round 3 an offer made before the flush holds the same boundaries, and the flush leaves its hold in
  // place. In round 2 a flush into an earlier offer ends its hold, the offer after the flush meets a
  // snoop of its second load, and commit_ready must stay low until that load is reported.
  task automatic offer_after_flush();
    traffic_off();
    all_ready();
    k_sticky_pct = 0;
    for (int round = 0; round < 4; round++) begin
      lsq_op loads[3];
      int t;
      int delay;
      int armed;
      int flush_edge;
      int rise;
      int since;
      int timeout;
      t = round;
      delay = (round == 1) ? 2 : 1;
      quiesce(1000);
      k_commit = 0;
      for (int i = 0; i < 3; i++) begin
        loads[i] = make_load(t, {private_chunk(t, 130 + 4 * i), 4'h0}, SIZE_WORD);
        submit(loads[i]);
      end
      for (int i = 0; i < 3; i++) begin
        wait_complete(loads[i]);
      end
      cycles(4);

      // an earlier offer of the three loads, made once
      if (round >= 2) begin
        k_commit = 1;
        while (!model.offer_active[t]) begin
          @(posedge core_clk);
        end
        k_commit = 0;
        require(model.offer_l[t] == loads[2].lseq + 1, "an offer of three loads before the flush");
        cycles(2);
      end

      // the flush, and one offer at the planned edge after it
      armed = core_edges;
      k_single_offer = t;
      k_single_delay = delay;
      k_single_armed = armed;
      if (round == 2) begin
        request_flush(t, loads[2].lseq, loads[2].sseq);
      end else begin
        request_flush(t, model.next_l[t], model.next_s[t]);
      end
      timeout = 0;
      while (flush_done_edge[t] <= armed && timeout < 100) begin
        @(posedge core_clk);
        timeout++;
      end
      flush_edge = flush_done_edge[t];
      since = model.last_report_edge[t];
      if (round == 2) begin
        snoop_now(loads[1].line);
      end

      // commit_ready as seen after each edge, with nothing more offered
      rise = -1;
      for (int c = 0; c < 60 && rise < 0; c++) begin
        @(negedge core_clk);
        if (round == 2 && model.last_report_edge[t] > since) begin
          break;
        end
        if (commit_ready[t]) begin
          rise = core_edges;
        end
      end
      require(flush_edge > armed && single_offer_edge == flush_edge + delay,
              "one commit offer at the planned edge after a flush of its thread");
      if (round == 2) begin
        require(last_snoop_edge == flush_edge + 1, "a snoop of the offer's second load with the offer after the flush");
        if (rise >= 0) begin
          fail($sformatf("commit_ready[%0d] is high after edge %0d, before the snoop of edge %0d that flags LSN %0d of the commit first offered with it at edge %0d has reported (the hold counts the searches up to its own first offer)",
                         t, rise, last_snoop_edge, loads[1].lseq, single_offer_edge));
        end
        wait_report(t, since, 100);
        if (!reported(t, since, 0, loads[1].lseq)) begin
          fail($sformatf("snoop of edge %0d must flag thread %0d's LSN %0d", last_snoop_edge, t, loads[1].lseq));
        end
      end else if (rise < 0) begin
        fail($sformatf("commit_ready[%0d] never rose in 60 cycles after one commit offer at edge %0d, %0d edges after a flush at edge %0d that kept every load of the offer (%0s)",
                       t, single_offer_edge, delay, flush_edge,
                       round == 3 ? "the flush keeps the hold of the earlier offer" : "an offer after the flush starts a hold"));
      end else if (rise > flush_edge + 16) begin
        fail($sformatf("commit_ready[%0d] rose only after edge %0d for one commit offer at edge %0d, %0d edges after a flush at edge %0d",
                       t, rise, single_offer_edge, delay, flush_edge));
      end

      // the commit then transfers, in round 2 of the first load alone after the flush at the second
      k_commit = 1;
      wait_committed(loads[0]);
      require(loads[0].committed, "the commit after the single offer");
    end
    quiesce(1000);
  endtask

  // Thread 2 runs loads (80%) and stores (20%) of one line, every access at the earliest edge, while
  // the fabric snoops the line in every third cycle. The bench answers each report with a flush at the
  // named load and offers its longest completed prefix in every cycle. The oldest load, which is
  // exempt, and the operations ahead of the first flagged load must commit while the snoops go on.
  task automatic snooped_line_commits();
    bit [39:0] chunk;
    int t;
    int start_l;
    int start_s;
    int flushes;
    int commits;
    int committed;
    t = 2;
    traffic_off();
    all_ready();
    quiesce(2000);
    chunk = private_chunk(t, 0);
    k_threads = 4'b1 << t;
    k_dispatch_pct = 100;
    k_store_pct = 20;
    k_atomic_pct = 0;
    k_misalign_pct = 0;
    k_private_chunks = 4;
    k_shared_pct = 0;
    k_load_issue_pct = 100;
    k_store_issue_pct = 100;
    k_data_issue_pct = 100;
    k_issue_delay = 0;
    k_cap_loads = 16;
    k_cap_stores = 8;
    k_commit = 1;
    k_commit_pct = 100;
    k_commit_mask = 4'hf;
    k_sticky_pct = 100;
    start_l = model.commit_l[t];
    start_s = model.commit_s[t];
    flushes = model.n_flushes;
    commits = model.n_commits;
    for (int c = 0; c < 1500; c++) begin
      if (c % 3 == 0) begin
        snoop_now(chunk[39:2]);
      end
      @(posedge core_clk);
    end
    committed = model.commit_l[t] - start_l + model.commit_s[t] - start_s;
    $display("hold: thread %0d committed %0d operations in %0d commits over 1500 cycles with its line snooped in every third cycle, %0d flushes",
             t, committed, model.n_commits - commits, model.n_flushes - flushes);
    require(model.n_flushes - flushes >= 20, "flushes at loads flagged by the snoops");
    if (model.n_commits - commits < 20) begin
      fail($sformatf("thread %0d made only %0d commits (%0d operations) in 1500 cycles with its line snooped in every third cycle: a flagged load younger than the held commit must not keep the older operations from committing",
                     t, model.n_commits - commits, committed));
    end
    traffic_off();
    k_sticky_pct = 0;
    quiesce(3000);
  endtask

  // Thread 0 offers a commit of one executed load once, and a snoop of a fresh line is offered in
  // every cycle for 200 snoops, so the ordering queue runs a search a cycle and flags nothing. The
  // hold counts only the searches queued up to its first offer, so commit_ready must rise within
  // HOLD_REPORTED edges, stay high through the stream and after it, and the commit offered again in
  // every cycle must transfer within HOLD_REPORTED edges.
  task automatic ready_through_searches();
    lsq_op ld;
    int t;
    int first;
    int rise;
    int fell;
    int snoops;
    int stream_end;
    int offered;
    int timeout;
    t = 0;
    traffic_off();
    all_ready();
    quiesce(1000);
    k_commit = 0;
    ld = make_load(t, {private_chunk(t, 150), 4'h0}, SIZE_WORD);
    submit(ld);
    wait_complete(ld);
    cycles(4);

    // one offer, then none
    k_commit = 1;
    while (!model.offer_active[t]) begin
      @(posedge core_clk);
    end
    k_commit = 0;
    first = model.offer_first[t];
    rise = -1;
    for (int c = 0; c < HOLD_REPORTED && rise < 0; c++) begin
      @(negedge core_clk);
      if (commit_ready[t]) begin
        rise = core_edges;
      end
    end
    if (rise < 0) begin
      fail($sformatf("commit_ready[%0d] did not rise within %0d edges of the first offer at edge %0d, with no search queued",
                     t, HOLD_REPORTED, first));
    end

    // a snoop of a fresh line in every cycle that snoop_ready allows, 200 in all
    snoops = model.n_snoops;
    k_snoop_pct = 100;
    k_snoop_hit_pct = 0;
    fell = -1;
    timeout = 0;
    while (model.n_snoops - snoops < 200 && timeout < 1000) begin
      @(posedge core_clk);
      timeout++;
      if (model.n_snoops - snoops >= 200) begin
        k_snoop_pct = 0;
      end
      @(negedge core_clk);
      if (rise >= 0 && fell < 0 && !commit_ready[t]) begin
        fell = core_edges;
        fail($sformatf("commit_ready[%0d] fell after edge %0d, %0d snoops after the rise that followed the first offer at edge %0d, with every search of the hold reported and no load of the thread flagged: nothing holds the commit (Commit)",
                       t, fell, model.n_snoops - snoops, first));
      end
    end
    k_snoop_pct = 0;
    stream_end = core_edges;
    require(model.n_snoops - snoops >= 200 && stream_end - rise < 400, "200 snoops at about one a cycle");

    // the same commit in every cycle
    k_commit = 1;
    k_commit_mask = 4'b1 << t;
    k_sticky_pct = 100;
    offered = core_edges + 1;
    while (!ld.committed && core_edges < offered + HOLD_REPORTED) begin
      @(negedge core_clk);
      if (fell < 0 && !ld.committed && !commit_ready[t]) begin
        fell = core_edges;
        fail($sformatf("commit_ready[%0d] fell after edge %0d, %0d edges after the last of 200 snoops, with every search of the hold reported and no load of the thread flagged: nothing holds the commit (Commit)",
                       t, fell, fell - stream_end));
      end
      @(posedge core_clk);
    end
    $display("hold: ready through searches, first offer at edge %0d, commit_ready from edge %0d, 200 snoops to edge %0d, offered again from edge %0d, committed at edge %0d",
             first, rise, stream_end, offered, ld.committed ? ld.commit_edge : -1);
    if (!ld.committed) begin
      fail($sformatf("commit of thread %0d, first offered at edge %0d and offered again in every cycle from edge %0d, not taken within %0d edges, with every search of the hold reported (the hold lasts as long as the ordering queue takes to report)",
                     t, first, offered, HOLD_REPORTED));
      request_flush(t, model.commit_l[t], model.commit_s[t]);
      wait_flushed(t);
    end
    k_commit_mask = 4'hf;
    k_sticky_pct = 0;
    quiesce(1000);
  endtask

  task automatic test_parity();
    bit [127:0] patterns[8];
    int value;
    int errors_seen[4];
    traffic_off();
    all_ready();
    k_commit = 1;
    patterns[0] = '0;
    patterns[1] = '1;
    patterns[2] = {8{16'haaaa}};
    patterns[3] = {8{16'h0001}};
    patterns[4] = {8{16'h8000}};
    patterns[5] = {8{16'h7fff}};
    patterns[6] = {16'h0000, 16'h0001, 16'h0003, 16'h0007, 16'h000f, 16'h001f, 16'h003f, 16'h007f};
    patterns[7] = {16'hffff, 16'hfffe, 16'hfffc, 16'hfff8, 16'hfff0, 16'hffe0, 16'hffc0, 16'hff80};

    // every group at even and odd weight, with no error injected
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++) begin
        lsq_op st;
        lsq_op ld;
        bit [43:0] address;
        address = {private_chunk(i % 4, 100 + round * 8 + i), 4'h0};
        st = make_store(i % 4, address, SIZE_DOUBLE, patterns[(i + round) % 8], KIND_STORE);
        ld = make_load(i % 4, address, SIZE_DOUBLE);
        submit(st);
        submit(make_store(i % 4, address + 8, SIZE_DOUBLE, ~patterns[(i + round) % 8], KIND_STORE));
        submit(ld);
      end
      cycles(100);
    end
    quiesce(3000);
    k_threads = 4'hf;
    k_dispatch_pct = 80;
    k_store_pct = 50;
    k_private_chunks = 8;
    k_drain_low_pct = 5;
    cycles(1000);
    quiesce(4000);
    ring_settle();
    ring_read(9, value);
    if (value != 0) begin
      fail($sformatf("parity error count is %0d after traffic with no injected error", value));
    end
    require(model.n_forwarded > 10, "forwarded results");
    require(model.n_poisoned == 0 && model.n_parity_retries == 0, "no parity error without injection");

    // copy 0 bad, copy 1 bad, both bad: stores held uncommitted, a group 0 load on each pipe, then drain
    for (int mode = 1; mode <= 3; mode++) begin
      lsq_op st[8];
      int count_before;
      int low;
      int high;
      low = model.parity_errors_min;
      high = model.parity_errors_max;
      count_before = value;
      k_commit = 0;
      ring_write(10, mode);
      ring_settle();
      for (int i = 0; i < 8; i++) begin
        st[i] = make_store(i % 4, {private_chunk(i % 4, 200 + mode * 8 + i), 4'h0}, (i < 4) ? SIZE_DOUBLE : SIZE_HALF,
                           patterns[i], KIND_STORE);
        submit(st[i]);
      end
      for (int i = 0; i < 8; i++) begin
        wait_complete(st[i]);
      end
      cycles(12);
      ring_write(10, 0);
      ring_settle();
      for (int i = 0; i < 8; i++) begin
        for (int p = 0; p < 2; p++) begin
          lsq_op ld;
          ld = make_load(i % 4, st[i].addr, (i % 2) ? SIZE_BYTE : SIZE_WORD);
          ld.hold_addr = 1;
          ld.expect_kind = mode[p] ? EXPECT_RETRY : EXPECT_FORWARD;
          ld.expect_mask = ld.mask & st[i].mask;
          submit(ld);
          wait_dispatched(ld);
          pin_addr(ld, p, core_edges + 2);
          wait_results(ld, 1);
          ld.expect_kind = EXPECT_NONE;
        end
      end
      k_commit = 1;
      quiesce(3000);
      ring_settle();
      ring_read(9, value);
      errors_seen[mode] = value - count_before;
      $display("parity: inject %0d, %0d transfer-read errors counted (%0d to %0d allowed), %0d drains poisoned so far",
               mode, value - count_before, model.parity_errors_min - low, model.parity_errors_max - high, model.n_poisoned);
      if (value - count_before < model.parity_errors_min - low || value - count_before > model.parity_errors_max - high) begin
        fail($sformatf("parity error count rose by %0d with inject %0d, expected %0d to %0d", value - count_before, mode,
                       model.parity_errors_min - low, model.parity_errors_max - high));
      end
    end
    require(errors_seen[1] + errors_seen[2] > 0, "a transfer read that found one bad copy and read the other");
    require(model.n_poisoned >= 8, "poisoned drains with both copies bad");
    require(model.n_parity_retries >= 32, "forwarding retries on a bad copy");

    // random traffic while copy 1 is bad
    begin
      int retries;
      int count_before;
      int low;
      int high;
      retries = model.n_parity_retries;
      count_before = value;
      low = model.parity_errors_min;
      high = model.parity_errors_max;
      ring_write(10, 2);
      ring_settle();
      k_threads = 4'hf;
      k_private_chunks = 4;
      cycles(800);
      traffic_off();
      ring_write(10, 0);
      quiesce(4000);
      ring_settle();
      ring_read(9, value);
      $display("parity: random traffic with copy 1 bad, %0d transfer-read errors counted (%0d to %0d allowed)",
               value - count_before, model.parity_errors_min - low, model.parity_errors_max - high);
      if (value - count_before < model.parity_errors_min - low || value - count_before > model.parity_errors_max - high) begin
        fail($sformatf("parity error count rose by %0d in random traffic with copy 1 bad, expected %0d to %0d",
                       value - count_before, model.parity_errors_min - low, model.parity_errors_max - high));
      end
      require(model.n_parity_retries > retries, "forwarding retries in random traffic with copy 1 bad");
    end
  endtask

  // Dispatches loads or stores of one thread until its limit stops it.
  task automatic limit_probe(int t, int limit, bit stores);
    int held;
    int timeout;
    k_cap_loads = 1000;
    k_threads = 4'b1 << t;
    k_dispatch_pct = 100;
    k_store_pct = stores ? 100 : 0;
    k_load_issue_pct = 0;
    k_store_issue_pct = 0;
    k_data_issue_pct = 0;
    k_commit = 0;
    timeout = 0;
    while (timeout < 200 && (dispatch_ready[t] || timeout < 20)) begin
      @(posedge core_clk);
      timeout++;
    end
    k_threads = 0;
    cycles(10);
    held = stores ? model.live_stores(t) : model.live_loads(t);
    if (held > limit || held < limit - 3 || dispatch_ready[t]) begin
      fail($sformatf("thread %0d holds %0d %s under a limit of %0d (dispatch_ready %b)", t, held,
                     stores ? "stores" : "loads", limit, dispatch_ready[t]));
    end
    next_op[t] = null;
    request_flush(t, model.commit_l[t], model.commit_s[t]);
    k_load_issue_pct = 100;
    k_store_issue_pct = 100;
    k_data_issue_pct = 100;
    k_commit = 1;
    quiesce(1000);
  endtask

  task automatic test_ring();
    int value;
    bit [15:0] header_out;
    bit [15:0] data_out;
    traffic_off();
    all_ready();
    k_commit = 1;

    // defaults
    for (int r = 0; r <= 10; r++) begin
      int expect_value;
      ring_read(r, value);
      expect_value = (r < 4) ? ALL_LOADS : (r < 8) ? ALL_STORES : (r == 8) ? 1 : 0;
      if (value != expect_value) begin
        fail($sformatf("ring register %0d reads %0d after reset, expected %0d", r, value, expect_value));
      end
    end

    // frames for nodes further down pass with one hop less
    ring_frame(2'd2, 3, 1, 16'h0005, header_out, data_out);
    ring_frame(2'd1, 1, 9, 16'h1234, header_out, data_out);
    ring_frame(2'd3, 0, 2, 16'h4321, header_out, data_out);
    ring_frame(2'd0, 0, 2, 16'h5555, header_out, data_out);
    ring_read(1, value);
    if (value != ALL_LOADS) begin
      fail("a frame with hops above 0 changed a register");
    end

    // writes and reads
    for (int r = 0; r < 9; r++) begin
      int written;
      written = (r < 4) ? 16 + r : (r < 8) ? 20 + r : 0;
      ring_write(r, written);
      ring_read(r, value);
      if (value != written) begin
        fail($sformatf("ring register %0d reads %0d after a write of %0d", r, value, written));
      end
    end
    ring_write(9, 77);
    ring_read(9, value);
    if (value != 0) begin
      fail("the parity error count took a write");
    end
    for (int written = 3; written >= 0; written--) begin
      ring_write(10, written);
      ring_read(10, value);
      if (value != written) begin
        fail($sformatf("inject register reads %0d after a write of %0d", value, written));
      end
    end
    ring_write(8, 1);
    ring_settle();

    // limits take effect
    ring_write(1, 8);
    ring_settle();
    limit_probe(1, 8, 0);
    ring_write(1, 300);
    ring_settle();
    limit_probe(1, ALL_LOADS, 0);

    // The second write arrives while the first is still crossing to the core clock, so it
    // must follow once the first is acknowledged.
    ring_write_pair(1, 20, 1, 10);
    ring_settle();
    limit_probe(1, 10, 0);

    // a core reset during a ring write keeps the written limit
    for (int pass = 0; pass < 2; pass++) begin
      int limit;
      limit = 12 + 4 * pass;
      fork
        ring_write(2, limit);
        begin
          repeat (1) @(posedge ring_clk);
          #(1.3);
          core_reset_in_traffic(pass == 0 ? 5.0 : 200.0);
        end
      join
      ring_settle();
      limit_probe(2, limit, 0);
      ring_read(2, value);
      if (value != limit) begin
        fail($sformatf("load limit of thread 2 reads %0d after a core reset during its write of %0d", value, limit));
      end
    end

    // store limits, the second above the hardware size
    ring_write(7, 6);
    ring_settle();
    limit_probe(3, 6, 1);
    ring_write(7, 200);
    ring_settle();
    limit_probe(3, ALL_STORES, 1);

    // limits beyond the width of the hardware counts read back as the hardware size and act as it
    begin
      int big_register[$] = '{1, 3, 0, 6, 7, 5};
      int big_value[$] = '{512, 1024, 600, 256, 32768, 300};
      foreach (big_register[i]) begin
        int r;
        int hardware;
        r = big_register[i];
        hardware = (r < 4) ? ALL_LOADS : ALL_STORES;
        ring_write(r, big_value[i]);
        ring_read(r, value);
        if (value != hardware) begin
          fail($sformatf("ring register %0d reads %0d after a write of %0d, expected the hardware size %0d",
                         r, value, big_value[i], hardware));
        end
        ring_settle();
        limit_probe(r % 4, hardware, r >= 4);
        ring_write(r, hardware);
      end
      ring_settle();
    end
    for (int r = 0; r < 8; r++) begin
      ring_write(r, (r < 4) ? ALL_LOADS : ALL_STORES);
    end
    ring_settle();
  endtask

  // Core reset while traffic is in flight, with an access in the first cycle after it.
  task automatic core_reset_in_traffic(real length_ns);
    int release_edge;
    k_hold_traffic = 1;
    cycles(2);
    fork
      core_reset_pulse(length_ns);
    join
    release_edge = core_reset_until;
    first_dispatch_after_reset = -1;
    k_hold_traffic = 0;
    submit(make_load(0, {private_chunk(0, 2), 4'h0}, SIZE_WORD));
    submit(make_store(0, {private_chunk(0, 2), 4'h0}, SIZE_WORD, random_data(), KIND_STORE));
    while (core_edges < release_edge + 4) begin
      @(posedge core_clk);
    end
    // release_edge is the second edge after the pin rose, so the fourth is release_edge + 2
    if (first_dispatch_after_reset != release_edge + 2) begin
      fail($sformatf("first dispatch after the core reset taken at edge %0d, expected edge %0d (fourth after the pin rose)",
                     first_dispatch_after_reset, release_edge + 2));
    end
  endtask

  task automatic test_reset();
    int value;
    k_threads = 4'hf;
    k_dispatch_pct = 80;
    k_store_pct = 50;
    k_private_chunks = 16;
    k_commit = 1;
    k_snoop_pct = 20;
    k_forward_low_pct = 2;
    cycles(600);

    // committed stores wait on a stalled drain port while the core resets
    k_drain_hold = 1;
    cycles(100);
    core_reset_in_traffic(37.0);
    k_drain_hold = 0;
    cycles(600);
    ring_read(0, value);
    if (value != ALL_LOADS) begin
      fail("configuration lost in a core reset");
    end
    core_reset_in_traffic(6.1);
    cycles(600);

    // ring reset in traffic returns the limits, control and inject to their defaults
    ring_write(0, 8);
    ring_write(8, 0);
    ring_write(10, 1);
    ring_settle();
    cycles(200);
    fork
      ring_reset_pulse(43.0);
      begin
        // a read waits in the ring driver and goes in the first ring cycle after the reset
        while (!ring_in_reset_seen) begin
          @(posedge ring_clk);
        end
        ring_rx.delete();
        ring_tx.push_back({2'd1, 6'd0, 8'd4});
        ring_tx.push_back(16'h0);
      end
    join
    while (ring_rx.size() < 2) begin
      @(posedge ring_clk);
    end
    if (ring_first_word_edge != ring_reset_until + 1) begin
      fail($sformatf("first ring word after the ring reset entered at ring edge %0d, reset left at %0d",
                     ring_first_word_edge, ring_reset_until));
    end
    if (ring_rx[1] != ALL_STORES) begin
      fail($sformatf("store limit 0 reads %0d in the first frame after the ring reset", ring_rx[1]));
    end
    ring_settle();
    cycles(300);
    quiesce(4000);
    for (int r = 0; r <= 10; r++) begin
      int expect_value;
      if (r == 9) begin
        continue;
      end
      ring_read(r, value);
      expect_value = (r < 4) ? ALL_LOADS : (r < 8) ? ALL_STORES : (r == 8) ? 1 : 0;
      if (value != expect_value) begin
        fail($sformatf("ring register %0d reads %0d after the ring reset", r, value));
      end
    end
    limit_probe(0, ALL_LOADS, 0);
    require(model.n_drains > 50, "drains");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model.trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", model.max_errors));

    // edges from a dispatch to the first access of its ops, 2 by the specification
    void'($value$plusargs("issue_min=%d", k_issue_min));
    model.test_name = test_name;
    rng_state = seed * 32'h9e3779b1 + 32'h7f4a7c15;
    if (rng_state == 0) rng_state = 1;
    ring_defaults();
    drive_idle();
    clear_driver();
    for (int p = 0; p < 2; p++) begin
      forward_seen_thread[p] = 0;
      forward_payload[p] = 0;
    end
    for (int t = 0; t < 4; t++) begin
      ready_idle[t] = 0;
      flush_pending_l[t] = 0;
      flush_pending_s[t] = 0;
    end
    last_progress = 0;
    next_random_flush = 0;

    // both domains start in reset
    #1.0;
    core_reset_from = 2;
    ring_reset_from = 2;
    repeat (3) @(posedge ring_clk);
    #0.7;
    ring_rst_n = 1'b1;
    ring_reset_until = ring_edges + 2;
    #0.37;
    core_rst_n = 1'b1;
    core_reset_until = core_edges + 2;
    repeat (6) @(posedge core_clk);

    case (test_name)
      "workload": test_workload();
      "forward": test_forward();
      "dr1": test_dr1();
      "violation": test_violation();
      "flush": test_flush();
      "drain": test_drain();
      "atomic": test_atomic();
      "hold": test_hold();
      "parity": test_parity();
      "ring": test_ring();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    quiesce(4000);
    model.final_checks();
    check_parity_count();
    finish_run();
  end

  // Without an injected error no read of either copy may fail parity.
  task automatic check_parity_count();
    int value;
    if (inject_written) begin
      return;
    end
    ring_read(9, value);
    if (value != 0) begin
      fail($sformatf("parity_errors reads %0d at the end of a run that injected no error", value));
    end
  endtask

  task automatic finish_run();
    finished = 1;
    $display("%s: %0d cycles, %0d loads and %0d stores dispatched, %0d results (%0d forwarded, %0d retries, %0d value checks), %0d drains, %0d commits, %0d flushes, reports %0d/%0d/%0d/%0d",
             test_name, core_edges, model.n_dispatch_loads, model.n_dispatch_stores, model.n_results, model.n_forwarded,
             model.n_retries, model.n_value_checks, model.n_drains, model.n_commits, model.n_flushes,
             model.n_reports[0], model.n_reports[1], model.n_reports[2], model.n_reports[3]);
    if (model.errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
      $error("%0d errors", model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(40_000.0);
    if (!finished) begin
      fail("watchdog: the run did not finish in time");
      report_state();
      finish_run();
    end
  end

  always @(posedge core_clk) begin
    if (model.errors >= model.max_errors && !finished) begin
      report_state();
      finish_run();
    end
  end

endmodule
