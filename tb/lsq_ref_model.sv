package lsq_ref_model_pkg;
  import lsq_pkg::*;

  localparam int ALL_LOADS = LOAD_ENTRIES * SLICES;
  localparam int ALL_STORES = STORE_ENTRIES * SLICES;
  localparam int NEVER = 32'h3fffffff;

  // REPORT TURNS
  localparam int RECORD_EDGE = 7;                // E1 of an access or search to its E8, at which the record is made
  localparam int SEARCH_ISSUE = 4;               // edges from a snoop or drain to its search at the earliest
  localparam int TURN_OFFER = 3;                 // edges from a record to the first offer of its report at the earliest
  localparam int TURN_SETTLE = 12;               // edges from a flush of the thread to a settled record
  localparam int DRAIN_SEARCH_WINDOW = 30;       // edges after an atomic drain that its earlier searches may take to report

  // EXPECTATIONS OF DIRECTED LOADS
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_RETRY = 1;
  localparam int EXPECT_FORWARD = 2;
  localparam int EXPECT_CLEAN = 3;

  // EXECUTION OF ONE LOAD ADDRESS
  class lsq_op;
    int uid;
    int thread;
    bit is_store;
    bit [1:0] kind;
    int lseq;                        // load: LSN, store: load colour (unbounded)
    int sseq;                        // store: SSN, load: store tag (unbounded)
    int entry = -1;
    bit [43:0] addr;
    bit [1:0] size;
    bit [15:0] mask;
    bit [39:0] chunk;
    bit [37:0] line;
    bit misaligned;
    bit [127:0] data;
    bit [1:0] epoch;
    bit check_value = 1;             // only its own thread writes the chunk

    // life
    bit dispatched;
    int disp_edge = -1;
    bit alive;
    bit committed;
    int commit_edge = -1;
    int drop_edge = -1;
    bit trapped;
    bit complete;

    // load
    int first_exec = NEVER;
    int execs;
    bit awaiting;
    int oldest_since = NEVER;

    // store
    bit addr_ok;
    int addr_edge = NEVER;
    bit data_ok;
    int data_edge = NEVER;
    bit [1:0] inject_must;           // copies whose group 0 parity was certainly inverted
    bit [1:0] inject_may;            // copies whose group 0 parity may have been inverted
    bit drained;
    int drain_edge = NEVER;
    int in_csb_edge = NEVER;

    // driver
    bit hold_addr;
    bit hold_data;
    int ready_edge;
    int pin_port = -1;
    int pin_edge = 0;
    int retry_at = 0;
    int slot_min = 0;                // directed ops: first dispatch slot allowed
    bit commit_stop;                 // directed loads: commits stop before this one
    int slot = -1;

    // results
    int results;
    int retries;
    bit last_retry;
    bit [15:0] last_mask;
    bit [127:0] last_data;
    int last_edge = -1;
    int expect_kind;
    bit [15:0] expect_mask;
    bit value_checked;
  endclass

  class lsq_exec;
    lsq_op op;
    int pipe;
    int accept_edge;
    bit [127:0] l1d;                 // chunk as the L1D read it at acceptance
    bit dropped;
    int drop_edge = NEVER;
  endclass

  // ORDERING-SEARCH SOURCE (SNOOP OR DRAIN)
  class lsq_source;
    int at;
    bit [37:0] line;
    bit [3:0] threads;
    bit is_drain;
    int drain_thread;
    int protect_lsn[4];
    bit protect_atomic[4];
    bit evaluated;

    // search issue, at or after the design's
    int ready;
    int issue;
    bit merged;                      // may have merged into the search of the source before it
  endclass

  // VIOLATION OR TRAP EVENT
  class lsq_event;
    int kind;
    int thread;
    int lsn;
    int ssn;
    int created;
    bit required;
    bit resolved;
    int resolved_edge = NEVER;
    bit reported;
    int load_uid;
    lsq_source source;               // ordering: the search that flags the load
  endclass

  class lsq_ref_model;
    // RUN STATE
    int now;
    int errors;
    int max_errors = 20;
    bit trace;
    string test_name;

    // THREADS
    int next_l[4];
    int next_s[4];
    int commit_l[4];
    int commit_s[4];
    int drain_ptr[4];
    bit [1:0] epoch[4];
    bit [1:0] epoch_before[4];       // epoch before the thread's last flush
    int uncommitted_atomics[4];
    int buffered_atomics[4];         // committed atomics not yet drained
    int last_atomic_drain[4];
    int atomic_free_since[4];        // first edge of a source that finds the thread without an atomic
    int last_atomic_dispatch[4];
    lsq_op loads[4][1024];
    lsq_op stores[4][512];
    lsq_op prog[4][$];
    lsq_op load_owner[ALL_LOADS];
    lsq_op store_owner[ALL_STORES];
    int uid_count;

    // RESULT PIPES
    lsq_exec pipe_q[2][$];
    int last_result_edge[2];
    int last_drop_edge[2];
    int last_hide_edge[2];

    // MEMORY IMAGES
    bit [127:0] l1d_visible[bit [39:0]];
    bit [127:0] drained_image[bit [39:0]];
    bit [127:0] committed_image[bit [39:0]];
    int vis_edge[$];
    bit [39:0] vis_chunk[$];
    bit [15:0] vis_mask[$];
    bit [127:0] vis_data[$];

    // ORDERING SOURCES AND EVENTS
    lsq_source sources[$];
    lsq_source search_queue[$];      // unissued searches, one per snoop and drain
    int last_issue;
    lsq_event events[$];
    int report_pending[4];           // report taken, flush not yet made
    int report_point_l[4];           // flush point of that report
    int report_point_s[4];
    int report_point_kind[4];
    int passed_over[4];              // reports of other threads taken while the thread's event waited
    int last_order_report[4];
    int last_order_report_uid[4];
    int last_commit_edge[4];
    int last_flush_edge[4];
    int last_report_kind[4];
    int last_report_lsn[4];
    int last_report_edge[4];
    bit last_item_drain;
    bit [37:0] last_item_line;
    int last_item_thread;

    // COMMIT OFFERS, ONE PER THREAD
    bit offer_active[4];
    int offer_first[4];
    int offer_l[4];
    int offer_s[4];
    int hold_start[4];               // first offer of the hold, NEVER without a hold

    // QUIET HISTORY (no committed store waiting)
    bit busy_ring[64];

    // DISPATCH POINTER
    bit pointer_known;
    int pointer;

    // CONFIGURATION AS SEEN BY THE CORE
    int limit_now[8];
    int limit_old[8];
    int limit_settle[8];
    bit combine_now;
    int combine_settle;
    bit [1:0] inject_now;
    bit [1:0] inject_old_any;        // bits set in some earlier value still settling
    bit [1:0] inject_old_all;        // bits set in every earlier value still settling
    int inject_settle;

    // COUNTS
    int n_dispatch_loads;
    int n_dispatch_stores;
    int n_load_addr;
    int n_store_addr;
    int n_store_data;
    int n_discarded;
    int n_kept_over_flush;
    int n_dropped_over_flush;
    int n_new_epoch_early;
    int n_results;
    int n_forwarded;
    int n_retries;
    int n_value_checks;
    int n_drains;
    int n_combined;
    int n_atomic_drains;
    int n_commits;
    int n_flushes;
    int n_reports[4];
    int n_required;
    int n_snoops;
    int n_searches;
    int n_traps;
    int n_quiet_checks;
    int n_flags_after_drain;
    int n_dropped_atomic_flags;
    int n_head_reports;
    int n_poisoned;
    int n_parity_retries;
    int parity_errors_min;
    int parity_errors_max;

    function new();
      for (int r = 0; r < 8; r++) begin
        limit_now[r] = (r < 4) ? ALL_LOADS : ALL_STORES;
        limit_old[r] = limit_now[r];
        limit_settle[r] = 0;
      end
      combine_now = 1;
      combine_settle = 0;
      inject_now = 0;
      inject_old_any = 0;
      inject_old_all = 0;
      inject_settle = 0;
      reset_core(0);
    endfunction

    // REPORTING
    function void fail(string message);
      errors++;
      if (errors <= max_errors) begin
        $display("ERROR [%s edge %0d] %s", test_name, now, message);
      end
    endfunction

    function void note(string message);
      if (trace) begin
        $display("       [%0d] %s", now, message);
      end
    endfunction

    // UNBOUNDED SEQUENCE NUMBERS
    function int lsn_unbounded(int t, bit [9:0] lsn);
      return commit_l[t] + int'((lsn - commit_l[t][9:0]) & 10'h3ff);
    endfunction

    function int ssn_unbounded(int t, bit [8:0] ssn);
      return commit_s[t] + int'((ssn - commit_s[t][8:0]) & 9'h1ff);
    endfunction

    // CHUNK READS AND MERGES
    static function bit [127:0] initial_chunk(bit [39:0] chunk);
      bit [127:0] value;
      bit [31:0] x;
      x = chunk[31:0] ^ {24'h0, chunk[39:32]} ^ 32'h9e3779b9;
      for (int w = 0; w < 4; w++) begin
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        value[32*w +: 32] = x;
      end
      return value;
    endfunction

    static function bit [127:0] merge_bytes(bit [127:0] old_value, bit [127:0] new_value, bit [15:0] mask);
      bit [127:0] value;
      value = old_value;
      for (int b = 0; b < 16; b++) begin
        if (mask[b]) begin
          value[8*b +: 8] = new_value[8*b +: 8];
        end
      end
      return value;
    endfunction

    static function bit [127:0] byte_select(bit [15:0] mask);
      bit [127:0] value;
      for (int b = 0; b < 16; b++) begin
        value[8*b +: 8] = {8{mask[b]}};
      end
      return value;
    endfunction

    function bit [127:0] read_visible(bit [39:0] chunk);
      if (l1d_visible.exists(chunk)) begin
        return l1d_visible[chunk];
      end
      return initial_chunk(chunk);
    endfunction

    function bit [127:0] read_drained(bit [39:0] chunk);
      if (drained_image.exists(chunk)) begin
        return drained_image[chunk];
      end
      return initial_chunk(chunk);
    endfunction

    function bit [127:0] read_committed(bit [39:0] chunk);
      if (committed_image.exists(chunk)) begin
        return committed_image[chunk];
      end
      return initial_chunk(chunk);
    endfunction

    // CORE RESET
    function void reset_core(int at);
      for (int t = 0; t < 4; t++) begin
        next_l[t] = 0;
        next_s[t] = 0;
        commit_l[t] = 0;
        commit_s[t] = 0;
        drain_ptr[t] = 0;
        epoch[t] = 0;
        epoch_before[t] = 0;
        uncommitted_atomics[t] = 0;
        buffered_atomics[t] = 0;
        last_atomic_drain[t] = -1000;
        atomic_free_since[t] = at;
        last_atomic_dispatch[t] = -1000;
        prog[t].delete();
        report_pending[t] = -1;
        report_point_l[t] = 0;
        report_point_s[t] = 0;
        report_point_kind[t] = 0;
        passed_over[t] = 0;
        last_order_report[t] = -1000;
        last_order_report_uid[t] = -1;
        last_commit_edge[t] = -1000;
        last_flush_edge[t] = -1000;
        last_report_kind[t] = -1;
        last_report_lsn[t] = -1;
        last_report_edge[t] = -1;
        for (int i = 0; i < 1024; i++) begin
          if (loads[t][i] != null) begin
            loads[t][i].alive = 0;
          end
          loads[t][i] = null;
        end
        for (int i = 0; i < 512; i++) begin
          if (stores[t][i] != null) begin
            stores[t][i].alive = 0;
          end
          stores[t][i] = null;
        end
      end
      for (int e = 0; e < ALL_LOADS; e++) begin
        load_owner[e] = null;
      end
      for (int e = 0; e < ALL_STORES; e++) begin
        store_owner[e] = null;
      end
      pipe_q[0].delete();
      pipe_q[1].delete();
      last_result_edge[0] = at;
      last_result_edge[1] = at;
      last_drop_edge[0] = -1000;
      last_drop_edge[1] = -1000;
      last_hide_edge[0] = -1000;
      last_hide_edge[1] = -1000;
      sources.delete();
      search_queue.delete();
      last_issue = at;
      events.delete();
      last_item_drain = 0;
      for (int t = 0; t < 4; t++) begin
        offer_active[t] = 0;
        hold_start[t] = NEVER;
      end
      pointer_known = 0;
      for (int i = 0; i < 64; i++) begin
        busy_ring[i] = 0;
      end

      // Stores that were committed but not drained are lost with the reset.
      committed_image = drained_image;
    endfunction

    // CONFIGURATION
    function void config_change(int index, int value, int settle);
      if (index < 8) begin
        limit_old[index] = (now < limit_settle[index]) ? min_int(limit_old[index], limit_now[index]) : limit_now[index];
        limit_now[index] = value;
        limit_settle[index] = settle;
      end else if (index == 8) begin
        combine_now = value[0];
        combine_settle = settle;
      end else if (index == 10) begin
        if (now < inject_settle) begin
          inject_old_any |= inject_now;
          inject_old_all &= inject_now;
        end else begin
          inject_old_any = inject_now;
          inject_old_all = inject_now;
        end
        inject_now = value[1:0];
        inject_settle = settle;

        // data that may still wait in a write queue can be written either way
        for (int t = 0; t < 4; t++) begin
          for (int q = 0; q < 512; q++) begin
            if (stores[t][q] != null) begin
              if (stores[t][q].data_ok && stores[t][q].data_edge >= now - 16) begin
                stores[t][q].inject_may |= value[1:0];
                stores[t][q].inject_must &= value[1:0];
              end
            end
          end
        end
      end
    endfunction

    static function int min_int(int a, int b);
      return (a < b) ? a : b;
    endfunction

    static function int max_int(int a, int b);
      return (a > b) ? a : b;
    endfunction

    function int limit_cap(int index, int value);
      int hardware;
      hardware = (index < 4) ? ALL_LOADS : ALL_STORES;
      return min_int(value, hardware);
    endfunction

    function int limit_high(int index);
      if (now < limit_settle[index]) begin
        return max_int(limit_cap(index, limit_now[index]), limit_cap(index, limit_old[index]));
      end
      return limit_cap(index, limit_now[index]);
    endfunction

    function int limit_low(int index);
      if (now < limit_settle[index]) begin
        return min_int(limit_cap(index, limit_now[index]), limit_cap(index, limit_old[index]));
      end
      return limit_cap(index, limit_now[index]);
    endfunction

    // OCCUPANCY
    function int live_loads(int t);
      return next_l[t] - commit_l[t];
    endfunction

    function int live_stores(int t);
      return next_s[t] - commit_s[t];
    endfunction

    function int undrained_stores(int t);
      return commit_s[t] - drain_ptr[t];
    endfunction

    function int total_live_loads();
      int n;
      n = 0;
      for (int t = 0; t < 4; t++) begin
        n += live_loads(t);
      end
      return n;
    endfunction

    function int total_live_stores();
      int n;
      n = 0;
      for (int t = 0; t < 4; t++) begin
        n += live_stores(t);
      end
      return n;
    endfunction

    function bit any_undrained();
      for (int t = 0; t < 4; t++) begin
        if (undrained_stores(t) != 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // START OF A CYCLE
    // Called before anything of now 'at' is applied.
    function void begin_cycle(int at);
      now = at;

      // drains become visible to L1D reads three edges later
      while (vis_edge.size() > 0 && vis_edge[0] + 3 <= at) begin
        l1d_visible[vis_chunk[0]] = merge_bytes(read_visible(vis_chunk[0]), vis_data[0], vis_mask[0]);
        void'(vis_edge.pop_front());
        void'(vis_chunk.pop_front());
        void'(vis_mask.pop_front());
        void'(vis_data.pop_front());
      end

      // searches whose loads are known three edges after the source
      foreach (sources[i]) begin
        if (!sources[i].evaluated && sources[i].at + 3 <= at - 1) begin
          evaluate_source(sources[i]);
        end
      end
      while (sources.size() > 0 && sources[0].at < at - 400) begin
        void'(sources.pop_front());
      end

      // required reports must arrive
      foreach (events[i]) begin
        if (events[i].required && !events[i].resolved && at - events[i].created > 600) begin
          fail($sformatf("no report or flush for a required %s event of thread %0d, LSN %0d, created at edge %0d",
                         kind_name(events[i].kind), events[i].thread, events[i].lsn, events[i].created));
          events[i].resolved = 1;
        end
      end
      while (events.size() > 0 && (events[0].resolved || !events[0].required) && events[0].created < at - 800) begin
        void'(events.pop_front());
      end

      busy_ring[at & 63] = any_undrained();
    endfunction

    static function string kind_name(int kind);
      case (kind)
        0: return "ordering";
        1: return "store-address";
        2: return "load-trap";
        default: return "store-trap";
      endcase
    endfunction

    function bit quiet_around(int at);
      if (now - at > 50) begin
        return 0;
      end
      for (int e = at - 12; e <= at + 2; e++) begin
        if (busy_ring[e & 63]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // DISPATCH OFFER
    // Entries shown as free must be free, and slot k maps to slice (p + k) mod 4.
    function void check_offer(bit [3:0] load_free, bit [3:0] store_free,
                              bit [31:0] load_entry, bit [27:0] store_entry);
      int p;
      bit seen;
      seen = 0;
      p = 0;
      for (int k = 0; k < 4; k++) begin
        int e;
        int slot_p;
        if (load_free[k]) begin
          e = load_entry[8*k +: 8];
          if (e >= ALL_LOADS) begin
            fail($sformatf("slot %0d offers load entry %0d, beyond %0d entries", k, e, ALL_LOADS));
          end else if (load_owner[e] != null) begin
            fail($sformatf("slot %0d offers load entry %0d, still held by thread %0d LSN %0d",
                           k, e, load_owner[e].thread, load_owner[e].lseq));
          end
          slot_p = (e - k) & 3;
          if (seen && slot_p != p) begin
            fail($sformatf("slot %0d offers load entry %0d of slice %0d, not slice (p + %0d) mod 4 with p = %0d", k, e, e & 3, k, p));
          end
          p = slot_p;
          seen = 1;
        end
        if (store_free[k]) begin
          e = store_entry[7*k +: 7];
          if (store_owner[e] != null) begin
            if (!store_owner[e].committed) begin
              fail($sformatf("slot %0d offers store entry %0d, still held by thread %0d SSN %0d",
                             k, e, store_owner[e].thread, store_owner[e].sseq));
            end
          end
          slot_p = (e - k) & 3;
          if (seen && slot_p != p) begin
            fail($sformatf("slot %0d offers store entry %0d of slice %0d, not slice (p + %0d) mod 4 with p = %0d", k, e, e & 3, k, p));
          end
          p = slot_p;
          seen = 1;
        end
      end
      if (seen) begin
        if (pointer_known && p != pointer) begin
          fail($sformatf("rotating slice pointer is %0d, expected %0d", p, pointer));
        end
        pointer = p;
        pointer_known = 1;
      end
    endfunction

    // DISPATCH
    // Applied after a flush of the same now. Ops come in slot order.
    function void dispatch(int t, lsq_op ops[$], int slots[$]);
      for (int i = 0; i < ops.size(); i++) begin
        lsq_op op;
        op = ops[i];
        op.thread = t;
        op.dispatched = 1;
        op.alive = 1;
        op.disp_edge = now;
        op.slot = slots[i];
        op.ready_edge = now + 1;
        op.epoch = epoch[t];
        if (op.uid == 0) begin
          uid_count++;
          op.uid = uid_count;
        end
        if (op.is_store) begin
          op.sseq = next_s[t];
          op.lseq = next_l[t];
          next_s[t]++;
          if (stores[t][op.sseq & 511] != null) begin
            if (stores[t][op.sseq & 511].alive && !stores[t][op.sseq & 511].drained) begin
              fail($sformatf("SSN %0d of thread %0d reused while its older store is not drained", op.sseq, t));
            end
          end
          stores[t][op.sseq & 511] = op;
          store_owner[op.entry] = op;
          n_dispatch_stores++;
          if (op.kind != 0) begin
            uncommitted_atomics[t]++;
            atomic_free_since[t] = NEVER;
            last_atomic_dispatch[t] = now;
          end
        end else begin
          op.lseq = next_l[t];
          op.sseq = next_s[t];
          next_l[t]++;
          loads[t][op.lseq & 1023] = op;
          load_owner[op.entry] = op;
          n_dispatch_loads++;
          if (op.lseq == commit_l[t]) begin
            op.oldest_since = now;
          end
        end
        prog[t].push_back(op);
        note($sformatf("dispatch t%0d %s entry %0d lsn %0d ssn %0d addr %h size %0d kind %0d", t,
                       op.is_store ? "store" : "load", op.entry, op.lseq, op.sseq, op.addr, op.size, op.kind));
      end
      if (ops.size() > 0) begin
        pointer = (pointer + 1) & 3;
      end
    endfunction

    // Entries may not be handed out twice. Checked against the state before the now.
    function void check_dispatch_entries(lsq_op ops[$]);
      foreach (ops[i]) begin
        if (ops[i].is_store) begin
          lsq_op holder;
          holder = store_owner[ops[i].entry];
          if (holder != null) begin
            if (holder.alive && !holder.committed) begin
              fail($sformatf("store entry %0d allocated while held by thread %0d SSN %0d",
                             ops[i].entry, holder.thread, holder.sseq));
            end
          end
        end else begin
          if (load_owner[ops[i].entry] != null) begin
            fail($sformatf("load entry %0d allocated while held by thread %0d LSN %0d",
                           ops[i].entry, load_owner[ops[i].entry].thread, load_owner[ops[i].entry].lseq));
          end
        end
      end
    endfunction

    // ADDRESS EPOCH
    // The address ports see a flush two edges after it transfers, so an address of the flush edge or
    // the next one is compared with the epoch before the flush.
    function bit address_current(int t, bit [1:0] sent_epoch);
      if (now - last_flush_edge[t] <= 1) begin
        return sent_epoch == epoch_before[t];
      end
      return sent_epoch == epoch[t];
    endfunction

    function void count_over_flush(lsq_op op, bit [1:0] sent_epoch);
      if (now - last_flush_edge[op.thread] > 1) begin
        return;
      end
      if (sent_epoch == epoch_before[op.thread]) begin
        if (op.alive) begin
          n_kept_over_flush++;
        end else begin
          n_dropped_over_flush++;
        end
      end else if (sent_epoch == epoch[op.thread]) begin
        n_new_epoch_early++;
      end
    endfunction

    // STORE ADDRESS
    function void store_addr(int port, lsq_op op, bit [1:0] sent_epoch);
      n_store_addr++;
      count_over_flush(op, sent_epoch);
      if (!address_current(op.thread, sent_epoch) || !op.alive) begin
        n_discarded++;
        note($sformatf("store address t%0d ssn %0d discarded (epoch %0d, now %0d)", op.thread, op.sseq, sent_epoch, epoch[op.thread]));
        return;
      end
      if (op.addr_ok || op.trapped) begin
        fail($sformatf("bench sent the address of store t%0d SSN %0d twice", op.thread, op.sseq));
      end
      if (op.misaligned) begin
        lsq_event ev;
        op.trapped = 1;
        ev = new();
        ev.kind = 3;
        ev.thread = op.thread;
        ev.lsn = op.lseq;
        ev.ssn = op.sseq;
        ev.created = now;
        ev.required = 1;
        ev.load_uid = op.uid;
        events.push_back(ev);
        n_traps++;
        note($sformatf("store trap t%0d ssn %0d", op.thread, op.sseq));
        return;
      end
      op.addr_ok = 1;
      op.addr_edge = now;
      note($sformatf("store address t%0d ssn %0d port %0d chunk %h mask %h", op.thread, op.sseq, port, op.chunk, op.mask));

      // younger executed loads of the thread that overlap
      for (int l = op.lseq; l < next_l[op.thread]; l++) begin
        lsq_op ld;
        ld = loads[op.thread][l & 1023];
        if (ld == null) begin
          continue;
        end
        if (!ld.alive || ld.committed || ld.trapped || ld.lseq != l) begin
          continue;
        end
        if (ld.first_exec > now || ld.chunk != op.chunk || (ld.mask & op.mask) == 0) begin
          continue;
        end
        begin
          lsq_event ev;
          ev = new();
          ev.kind = 1;
          ev.thread = op.thread;
          ev.lsn = op.lseq;
          ev.ssn = op.sseq;
          ev.created = now;
          ev.required = (ld.first_exec < now);
          ev.load_uid = ld.uid;
          events.push_back(ev);
          if (ev.required) begin
            n_required++;
            note($sformatf("required store-address violation: store t%0d ssn %0d flags lsn %0d", op.thread, op.sseq, ld.lseq));
          end
        end
      end
    endfunction

    // STORE DATA
    function void store_data(int port, lsq_op op, bit [1:0] sent_epoch);
      n_store_data++;
      if (sent_epoch != epoch[op.thread] || !op.alive) begin
        n_discarded++;
        return;
      end
      if (op.data_ok) begin
        fail($sformatf("bench sent the data of store t%0d SSN %0d twice", op.thread, op.sseq));
      end
      op.data_ok = 1;
      op.data_edge = now;
      note($sformatf("store data t%0d ssn %0d port %0d data %h", op.thread, op.sseq, port, op.data));
      if (now < inject_settle) begin
        op.inject_must = inject_now & inject_old_all;
        op.inject_may = inject_now | inject_old_any;
      end else begin
        op.inject_must = inject_now;
        op.inject_may = inject_now;
      end
    endfunction

    function void update_store_complete(lsq_op op);
      if (op.addr_ok && op.data_ok) begin
        op.complete = 1;
      end
    endfunction

    // LOAD ADDRESS
    // Returns 1 when the load expects a forwarding result.
    function bit load_addr(int pipe, lsq_op op, bit [1:0] sent_epoch);
      lsq_exec ex;
      n_load_addr++;
      count_over_flush(op, sent_epoch);
      if (!address_current(op.thread, sent_epoch) || !op.alive) begin
        n_discarded++;
        note($sformatf("load address t%0d lsn %0d discarded (epoch %0d, now %0d)", op.thread, op.lseq, sent_epoch, epoch[op.thread]));
        return 0;
      end
      if (op.misaligned) begin
        lsq_event ev;
        op.trapped = 1;
        ev = new();
        ev.kind = 2;
        ev.thread = op.thread;
        ev.lsn = op.lseq;
        ev.ssn = 0;
        ev.created = now;
        ev.required = 1;
        ev.load_uid = op.uid;
        events.push_back(ev);
        n_traps++;
        note($sformatf("load trap t%0d lsn %0d", op.thread, op.lseq));
        return 0;
      end
      ex = new();
      ex.op = op;
      ex.pipe = pipe;
      ex.accept_edge = now;
      ex.l1d = read_visible(op.chunk);
      pipe_q[pipe].push_back(ex);
      op.execs++;
      op.awaiting = 1;
      if (op.first_exec == NEVER) begin
        op.first_exec = now;
      end
      note($sformatf("load address t%0d lsn %0d pipe %0d chunk %h mask %h", op.thread, op.lseq, pipe, op.chunk, op.mask));
      return 1;
    endfunction

    // FORWARDING RESULT
    // Returns the load whose result this is (null when unexpected or dropped).
    function lsq_op result(int pipe, int entry, int thread, bit [9:0] lsn, bit [127:0] data,
                           bit [15:0] mask, bit retry);
      lsq_exec ex;
      lsq_op op;
      n_results++;
      ex = null;
      while (pipe_q[pipe].size() > 0) begin
        lsq_exec head;
        head = pipe_q[pipe][0];

        // results of flushed loads may only come at the edge of the flush and the next one
        if (head.dropped && head.drop_edge + 1 < now) begin
          void'(pipe_q[pipe].pop_front());
          continue;
        end
        if (head.op.entry == entry && head.op.thread == thread && head.op.lseq[9:0] == lsn) begin
          ex = head;
          void'(pipe_q[pipe].pop_front());
          break;
        end
        if (head.dropped) begin
          void'(pipe_q[pipe].pop_front());
          continue;
        end
        fail($sformatf("pipe %0d result for entry %0d thread %0d LSN %0d, expected entry %0d thread %0d LSN %0d (accepted at edge %0d)",
                       pipe, entry, thread, lsn, head.op.entry, head.op.thread, head.op.lseq[9:0], head.accept_edge));
        return null;
      end
      if (ex == null) begin
        fail($sformatf("pipe %0d result for entry %0d thread %0d LSN %0d with no load outstanding", pipe, entry, thread, lsn));
        return null;
      end
      last_result_edge[pipe] = now;
      op = ex.op;
      if (ex.dropped) begin
        return null;
      end
      op.awaiting = 0;
      op.results++;
      op.last_retry = retry;
      op.last_mask = mask;
      op.last_data = data;
      op.last_edge = now;
      if (retry) begin
        op.retries++;
        n_retries++;
      end else if (mask != 0) begin
        n_forwarded++;
      end
      check_result(ex, data, mask, retry);
      return op;
    endfunction

    function void check_result(lsq_exec ex, bit [127:0] data, bit [15:0] mask, bit retry);
      lsq_op ld;
      lsq_op chosen;
      int a;
      int chosen_state;              // 0 present, 1 recently drained
      bit required;
      bit allowed;
      bit skip_value;
      bit parity_possible;
      bit [15:0] covered;
      bit [15:0] expected_mask;
      string why;
      ld = ex.op;
      a = ex.accept_edge;
      chosen = null;
      chosen_state = 0;
      required = 0;
      allowed = 0;
      skip_value = !ld.check_value;
      parity_possible = 0;
      covered = 0;
      why = "";

      if (now < a + 8) begin
        fail($sformatf("result of thread %0d LSN %0d at edge %0d, earlier than edge 8 of its load address (%0d)",
                       ld.thread, ld.lseq, now, a));
      end
      if (retry && mask != 0) begin
        fail($sformatf("result of thread %0d LSN %0d has retry with mask %h", ld.thread, ld.lseq, mask));
      end

      // older stores of the thread, youngest first
      for (int q = ld.sseq - 1; q >= ld.sseq - 256 && q >= 0; q--) begin
        lsq_op st;
        int state;
        st = stores[ld.thread][q & 511];
        if (st == null) begin
          break;
        end
        if (st.sseq != q) begin
          break;
        end
        if (st.drained && st.drain_edge < a - 12) begin
          break;
        end
        if (st.chunk != ld.chunk || (st.mask & ld.mask) == 0) begin
          continue;
        end
        if (st.trapped) begin
          skip_value = 1;
          continue;
        end
        if (!st.addr_ok || st.addr_edge > a) begin
          skip_value = 1;
          continue;
        end
        if (st.addr_edge == a) begin
          required = 1;
          why = {why, " same-edge store address"};
          continue;
        end
        if (st.drained && st.drain_edge <= a - 6) begin
          continue;
        end
        state = (st.drained && st.drain_edge <= a - 3) ? 1 : 0;
        allowed = 1;
        if (st.drained && st.drain_edge >= a - 2 && st.drain_edge <= a + 4) begin
          required = 1;
          why = {why, $sformatf(" store SSN %0d drained at edge %0d", st.sseq, st.drain_edge)};
        end
        if (st.in_csb_edge <= a + 4 && !(st.drained && st.drain_edge < a - 2)) begin
          required = 1;
          why = {why, $sformatf(" store SSN %0d in the buffer since edge %0d", st.sseq, st.in_csb_edge)};
        end
        if (chosen == null) begin
          chosen = st;
          chosen_state = state;
        end else if (state == 0) begin
          covered |= st.mask & ld.mask;
        end
      end

      expected_mask = 0;
      if (chosen == null) begin
        chosen_state = 2;
      end
      if (chosen_state == 0) begin
        expected_mask = ld.mask & chosen.mask;
        if (chosen.kind != 0) begin
          required = 1;
          why = {why, " chosen store is an atomic"};
        end
        if (!chosen.data_ok || chosen.data_edge >= a + 1) begin
          required = 1;
          why = {why, " data of the chosen store not yet written"};
        end
        if ((covered & ~chosen.mask) != 0) begin
          required = 1;
          why = {why, " an older store writes a byte the chosen one does not"};
        end

        // the pipe reads its own copy, so an injected error there must be seen in group 0
        parity_possible = chosen.inject_may[ex.pipe];
        if (chosen.inject_must[ex.pipe] && (ld.mask & chosen.mask & 16'h0003) != 0) begin
          required = 1;
          why = {why, $sformatf(" parity of copy %0d of the chosen store is bad", ex.pipe)};
        end
      end

      if (retry) begin
        if (parity_possible) begin
          n_parity_retries++;
        end
        if (!required && !allowed) begin
          fail($sformatf("thread %0d LSN %0d (pipe %0d, accepted at edge %0d) got retry with no older store or buffer entry overlapping",
                         ld.thread, ld.lseq, ex.pipe, a));
        end else if (!required && !parity_possible && quiet_around(a) &&
                     (chosen_state != 0 || data_settled(chosen, a))) begin
          n_quiet_checks++;
          fail($sformatf("thread %0d LSN %0d (pipe %0d, accepted at edge %0d) got retry although no reason applies (no store was committed nearby)",
                         ld.thread, ld.lseq, ex.pipe, a));
        end
        check_expectation(ld, retry, mask);
        return;
      end

      if (required) begin
        fail($sformatf("thread %0d LSN %0d (pipe %0d, accepted at edge %0d) must retry:%s", ld.thread, ld.lseq, ex.pipe, a, why));
        return;
      end
      if (quiet_around(a)) begin
        n_quiet_checks++;
      end
      if (mask != expected_mask) begin
        fail($sformatf("thread %0d LSN %0d (pipe %0d, accepted at edge %0d) mask %h, expected %h (chosen store SSN %0d)",
                       ld.thread, ld.lseq, ex.pipe, a, mask, expected_mask, chosen_ssn(chosen)));
        return;
      end
      if (expected_mask != 0) begin
        if (((data ^ chosen.data) & byte_select(expected_mask)) != 0) begin
          fail($sformatf("thread %0d LSN %0d forwarded data %h, store SSN %0d holds %h on mask %h",
                         ld.thread, ld.lseq, data, chosen.sseq, chosen.data, expected_mask));
          return;
        end
      end
      check_expectation(ld, retry, mask);

      // end to end: forwarded bytes over the L1D read must give program order
      if (!skip_value) begin
        bit [127:0] got;
        bit [127:0] want;
        got = merge_bytes(ex.l1d, data, mask);
        want = program_value(ld);
        n_value_checks++;
        ld.value_checked = 1;
        if (((got ^ want) & byte_select(ld.mask)) != 0) begin
          fail($sformatf("thread %0d LSN %0d (accepted at edge %0d) reads %h on mask %h, program order gives %h (L1D read %h, forwarded mask %h)",
                         ld.thread, ld.lseq, a, got & byte_select(ld.mask), ld.mask, want & byte_select(ld.mask), ex.l1d, mask));
        end
      end
    endfunction

    static function int chosen_ssn(lsq_op st);
      if (st == null) begin
        return -1;
      end
      return st.sseq;
    endfunction

    function bit data_settled(lsq_op st, int a);
      if (st == null) begin
        return 1;
      end
      return st.data_edge <= a - 8;
    endfunction

    function void check_expectation(lsq_op ld, bit retry, bit [15:0] mask);
      case (ld.expect_kind)
        EXPECT_RETRY: begin
          if (!retry) begin
            fail($sformatf("directed load t%0d LSN %0d expected retry", ld.thread, ld.lseq));
          end
        end
        EXPECT_FORWARD: begin
          if (retry || mask != ld.expect_mask) begin
            fail($sformatf("directed load t%0d LSN %0d expected forwarding of mask %h, got retry %0d mask %h",
                           ld.thread, ld.lseq, ld.expect_mask, retry, mask));
          end
        end
        EXPECT_CLEAN: begin
          if (retry || mask != 0) begin
            fail($sformatf("directed load t%0d LSN %0d expected no forwarding and no retry, got retry %0d mask %h",
                           ld.thread, ld.lseq, retry, mask));
          end
        end
        default: ;
      endcase
    endfunction

    // Value of the load's chunk in program order of its thread.
    function bit [127:0] program_value(lsq_op ld);
      bit [127:0] value;
      value = read_drained(ld.chunk);
      for (int q = drain_ptr[ld.thread]; q < ld.sseq; q++) begin
        lsq_op st;
        st = stores[ld.thread][q & 511];
        if (st == null) begin
          fail($sformatf("model lost store SSN %0d of thread %0d", q, ld.thread));
          continue;
        end
        if (st.sseq != q) begin
          fail($sformatf("model lost store SSN %0d of thread %0d", q, ld.thread));
          continue;
        end
        if (st.chunk == ld.chunk && !st.trapped) begin
          value = merge_bytes(value, st.data, st.mask);
        end
      end
      return value;
    endfunction

    // OUTSTANDING RESULTS
    function int outstanding(int pipe);
      int n;
      n = 0;
      for (int i = 0; i < pipe_q[pipe].size(); i++) begin
        if (!pipe_q[pipe][i].dropped) begin
          n++;
        end
      end
      return n;
    endfunction

    // The oldest result of a pipe must show by now 8 of its load once the results ahead have gone.
    function void check_result_due(int pipe, bit shown);
      lsq_exec head;
      int due;
      int skipped;
      head = null;
      skipped = 0;
      for (int i = 0; i < pipe_q[pipe].size(); i++) begin
        if (!pipe_q[pipe][i].dropped) begin
          head = pipe_q[pipe][i];
          break;
        end
        skipped++;
      end
      if (head == null) begin
        return;
      end
      if (shown) begin
        return;
      end
      // a dropped result may still take a cycle at the head of the FIFO
      due = max_int(head.accept_edge + 7, last_result_edge[pipe]) + 1 + skipped;
      if (now - last_drop_edge[pipe] < 12 || now - last_hide_edge[pipe] < 12) begin
        due += 3;
      end
      if (now - 1 > due) begin
        fail($sformatf("pipe %0d result of thread %0d LSN %0d (load address at edge %0d) not shown by edge %0d",
                       pipe, head.op.thread, head.op.lseq, head.accept_edge, due));
        last_result_edge[pipe] = now;
      end
    endfunction

    // DRAIN
    // Finds the run of stores of the thread that the entry holds; returns its length or 0.
    function int match_drain(int t, bit [39:0] chunk, bit [15:0] mask, bit [127:0] data, bit [1:0] kind, bit report);
      int best;
      bit [15:0] run_mask;
      bit [127:0] run_data;
      best = 0;
      run_mask = 0;
      run_data = 0;
      for (int k = 1; k <= 64; k++) begin
        lsq_op st;
        int q;
        q = drain_ptr[t] + k - 1;
        if (q >= commit_s[t]) begin
          break;
        end
        st = stores[t][q & 511];
        if (st == null) begin
          break;
        end
        if (st.sseq != q || st.chunk != chunk) begin
          break;
        end
        if (kind != 0) begin
          if (k == 1 && st.kind == kind && st.mask == mask && ((st.data ^ data) & byte_select(mask)) == 0) begin
            best = 1;
          end
          break;
        end
        if (st.kind != 0) begin
          break;
        end
        run_mask |= st.mask;
        run_data = merge_bytes(run_data, st.data, st.mask);
        if (run_mask == mask && ((run_data ^ data) & byte_select(mask)) == 0) begin
          best = k;
        end
      end
      if (best == 0 && report) begin
        lsq_op st;
        string expect_text;
        st = (drain_ptr[t] < commit_s[t]) ? stores[t][drain_ptr[t] & 511] : null;
        if (st == null) begin
          expect_text = "no committed store waiting";
        end else begin
          expect_text = $sformatf("oldest waiting store SSN %0d chunk %h mask %h kind %0d data %h",
                                  st.sseq, st.chunk, st.mask, st.kind, st.data & byte_select(st.mask));
        end
        fail($sformatf("drain of thread %0d chunk %h mask %h kind %0d data %h matches no run of committed stores: %s",
                       t, chunk, mask, kind, data & byte_select(mask), expect_text));
      end
      return best;
    endfunction

    function void drain_offered(int t, bit [39:0] chunk, bit [15:0] mask, bit [127:0] data, bit [1:0] kind);
      int k;
      k = match_drain(t, chunk, mask, data, kind, 0);
      for (int i = 0; i < k; i++) begin
        lsq_op st;
        st = stores[t][(drain_ptr[t] + i) & 511];
        if (st.in_csb_edge == NEVER) begin
          st.in_csb_edge = now;
        end
      end
    endfunction

    function void drain(int t, bit [39:0] chunk, bit [15:0] mask, bit [127:0] data, bit [1:0] kind, bit poison);
      int k;
      n_drains++;
      k = match_drain(t, chunk, mask, data, kind, 1);
      if (k == 0) begin
        return;
      end
      check_poison(t, k, chunk, poison);
      if (k > 1) begin
        n_combined++;
        if (!combine_now && now >= combine_settle && stores[t][drain_ptr[t] & 511].commit_edge >= combine_settle) begin
          fail($sformatf("drain of thread %0d chunk %h combines %0d stores while write-combining is off", t, chunk, k));
        end
      end
      if (kind != 0) begin
        n_atomic_drains++;
        buffered_atomics[t]--;
        last_atomic_drain[t] = now;

        // a search queued up to the drain's own edge still finds the thread holding the atomic
        if (uncommitted_atomics[t] == 0 && buffered_atomics[t] == 0) begin
          atomic_free_since[t] = now + 1;
        end
      end
      for (int i = 0; i < k; i++) begin
        lsq_op st;
        st = stores[t][drain_ptr[t] & 511];
        st.drained = 1;
        st.drain_edge = now;
        drain_ptr[t]++;
      end
      drained_image[chunk] = merge_bytes(read_drained(chunk), data, mask);
      vis_edge.push_back(now);
      vis_chunk.push_back(chunk);
      vis_mask.push_back(mask);
      vis_data.push_back(data);
      note($sformatf("drain t%0d chunk %h mask %h kind %0d (%0d stores)", t, chunk, mask, kind, k));
    endfunction

    // POISON AND TRANSFER-READ ERRORS
    // Poison is due when the last writer of a group 0 byte was bad in both copies.
    function void check_poison(int t, int k, bit [39:0] chunk, bit poison);
      bit must;
      bit may;
      must = 0;
      may = 0;
      for (int b = 0; b < 2; b++) begin
        for (int i = k - 1; i >= 0; i--) begin
          lsq_op st;
          st = stores[t][(drain_ptr[t] + i) & 511];
          if (st.mask[b]) begin
            if (st.inject_must == 2'b11) begin
              must = 1;
            end
            break;
          end
        end
      end
      for (int i = 0; i < k; i++) begin
        lsq_op st;
        st = stores[t][(drain_ptr[t] + i) & 511];
        if (st.inject_may == 2'b11) begin
          may = 1;
        end
        if (st.inject_must == 2'b11 && (st.mask & 16'h0003) != 0) begin
          parity_errors_min += 1;
        end
        parity_errors_max += (st.inject_may == 2'b11) ? 2 : (st.inject_may != 0) ? 1 : 0;
      end
      if (poison) begin
        n_poisoned++;
        if (!may) begin
          fail($sformatf("drain of thread %0d chunk %h is poisoned, but no store in it had a bad parity bit in both copies",
                         t, chunk));
        end
      end else if (must) begin
        fail($sformatf("drain of thread %0d chunk %h is not poisoned, but group 0 was bad in both copies", t, chunk));
      end
    endfunction

    // ORDERING SOURCES
    function void add_source(bit [37:0] line, bit [3:0] threads, bit is_drain, int drain_thread);
      lsq_source src;
      src = new();
      src.at = now;
      src.line = line;
      src.threads = threads;
      src.is_drain = is_drain;
      src.drain_thread = drain_thread;
      queue_search(src);
      for (int t = 0; t < 4; t++) begin
        int covered_l;
        covered_l = commit_l[t];
        if (offer_active[t] && offer_first[t] < now) begin
          covered_l = offer_l[t];
        end
        src.protect_lsn[t] = covered_l;

        // An atomic counts from its dispatch until it drains, and a drain at this edge counts too,
        // because the search is queued up to that edge. A commit offer does not end it.
        src.protect_atomic[t] = buffered_atomics[t] > 0 || last_atomic_drain[t] == now;
        for (int i = 0; i < prog[t].size(); i++) begin
          if (prog[t][i].is_store && prog[t][i].kind != 0 && prog[t][i].alive) begin
            src.protect_atomic[t] = 1;
          end
        end
      end
      sources.push_back(src);
      note($sformatf("%s search source line %h threads %b", is_drain ? "drain" : "snoop", line, threads));

      // searches that the bench can prove were made
      if (is_drain && last_item_drain && last_item_line == line && last_item_thread == drain_thread) begin
      end else begin
        n_searches++;
      end
      last_item_drain = is_drain;
      last_item_line = line;
      last_item_thread = drain_thread;
    endfunction

    function void evaluate_source(lsq_source src);
      src.evaluated = 1;
      for (int t = 0; t < 4; t++) begin
        if (!src.threads[t]) begin
          continue;
        end
        for (int l = commit_l[t]; l < next_l[t]; l++) begin
          lsq_op ld;
          ld = loads[t][l & 1023];
          if (ld == null) begin
            continue;
          end
          if (!ld.alive || ld.committed || ld.trapped || ld.lseq != l) begin
            continue;
          end
          if (ld.line != src.line || ld.first_exec > src.at + 3) begin
            continue;
          end
          // a load that a commit offered before the source covers may commit ahead of the search
          if (ld.lseq < src.protect_lsn[t]) begin
            continue;
          end
          if (ld.lseq > src.protect_lsn[t] || src.protect_atomic[t]) begin
            lsq_event ev;
            ev = new();
            ev.kind = 0;
            ev.thread = t;
            ev.lsn = ld.lseq;
            ev.created = src.at;
            ev.required = 1;
            ev.load_uid = ld.uid;
            ev.source = src;
            events.push_back(ev);
            n_required++;
            note($sformatf("required ordering violation: %s at edge %0d flags t%0d lsn %0d",
                           src.is_drain ? "drain" : "snoop", src.at, t, ld.lseq));
          end
        end
      end
    endfunction

    // SEARCH ISSUE
    // Searches issue in queue order, one a cycle, each at the earliest four edges after its snoop or
    // drain and after the last drain merged into it. Every source keeps an entry of its own here, and a
    // drain that may merge holds back the entries that it would join, so no search issues later in the
    // design than here.
    function void queue_search(lsq_source src);
      int last;
      int issue;
      while (search_queue.size() > 0 && search_queue[0].issue < now) begin
        last_issue = search_queue[0].issue;
        void'(search_queue.pop_front());
      end
      src.ready = now + SEARCH_ISSUE;
      last = search_queue.size() - 1;
      if (src.is_drain && last >= 0 && search_queue[last].is_drain && search_queue[last].line == src.line &&
          search_queue[last].drain_thread == src.drain_thread) begin
        src.merged = 1;
        for (int i = last; i >= 0; i--) begin
          search_queue[i].ready = src.ready;
          if (!search_queue[i].merged) begin
            break;
          end
        end
      end
      search_queue.push_back(src);
      issue = last_issue;
      foreach (search_queue[i]) begin
        issue = max_int(search_queue[i].ready, issue + 1);
        search_queue[i].issue = issue;
      end
    endfunction

    // The edge at which an event reaches its record at the latest: E8 of its search, or of its access
    // for a store address or a trap.
    function int record_edge(lsq_event ev);
      if (ev.kind == 0) begin
        return ev.source.issue + RECORD_EDGE;
      end
      return ev.created + RECORD_EDGE;
    endfunction

    // REPORT TURNS
    // Reports are offered in round-robin order, so a thread with a recorded event that waits for no flush
    // sees at most three reports of other threads go ahead of it. Only reports first offered from the
    // edge at which its own could be offered count, because one already on its way to the port may
    // have been chosen before the record was made.
    function void count_turns(int t, int first_offer);
      for (int u = 0; u < 4; u++) begin
        int waiting;
        if (u == t) begin
          passed_over[u] = 0;
          continue;
        end
        waiting = waiting_event(u, first_offer);
        if (waiting < 0) begin
          passed_over[u] = 0;
          continue;
        end
        passed_over[u]++;
        if (passed_over[u] == 4) begin
          fail($sformatf("thread %0d has waited with a recorded %s event (LSN %0d, source at edge %0d, recorded by edge %0d) while four reports of other threads went ahead, the last of thread %0d first offered at edge %0d (round-robin report turn)",
                         u, kind_name(events[waiting].kind), events[waiting].lsn, events[waiting].created,
                         record_edge(events[waiting]), t, first_offer));
        end
      end
    endfunction

    // The oldest event of thread u that must be reported and whose report could be offered by edge 'by',
    // or -1.
    function int waiting_event(int u, int by);
      int found;
      found = -1;
      if (report_pending[u] >= 0 || by < last_flush_edge[u] + TURN_SETTLE) begin
        return -1;
      end
      foreach (events[i]) begin
        if (events[i].thread == u && events[i].required && !events[i].resolved && !events[i].reported &&
            record_edge(events[i]) + TURN_OFFER <= by) begin
          if (found < 0 || events[i].created < events[found].created) begin
            found = i;
          end
        end
      end
      return found;
    endfunction

    // VIOLATION REPORT
    // Returns 1 with the flush point when the report needs a flush.
    function bit report(int t, int kind, bit [9:0] lsn, bit [8:0] ssn, bit [7:0] trap_type, int first_offer,
                        output int flush_l, output int flush_s);
      int u;
      int s;
      bit justified;
      flush_l = 0;
      flush_s = 0;
      n_reports[kind]++;
      count_turns(t, first_offer);
      u = lsn_unbounded(t, lsn);
      s = ssn_unbounded(t, ssn);
      last_report_kind[t] = kind;
      last_report_lsn[t] = u;
      last_report_edge[t] = now;
      note($sformatf("report t%0d %s lsn %0d ssn %0d", t, kind_name(kind), u, s));
      if (trap_type != ((kind >= 2) ? 8'h07 : 8'h00)) begin
        fail($sformatf("%s report of thread %0d has trap type %h", kind_name(kind), t, trap_type));
      end

      // A report offered before a flush that cleared it may still transfer. It is
      // answered like any other, at a point that drops no more than it must.
      if (stale_report(t, kind, u, first_offer)) begin
        answer_point(t, kind, u, s, flush_l, flush_s);
        return 1;
      end

      // A report of a committed load cannot be flushed; the thread is flushed at its heads to go on.
      if (((lsn - commit_l[t][9:0]) & 10'h3ff) >= 10'd512) begin
        int older;
        older = commit_l[t] - int'((commit_l[t][9:0] - lsn) & 10'h3ff);
        fail($sformatf("%s report of thread %0d names LSN %0d, already committed (commit head %0d, committed at edge %0d)",
                       kind_name(kind), t, older, commit_l[t], commit_edge_of(t, older)));
        flush_l = commit_l[t];
        flush_s = commit_s[t];
        report_pending[t] = now;
        return 1;
      end
      if (u >= next_l[t] && kind != 3) begin
        // the commit head with no load in flight, after a search met the commit that emptied the thread
        if (kind == 0 && u == commit_l[t] && race_with_commit(t, first_offer)) begin
          $display("note: ordering report of thread %0d names its commit head (LSN %0d) with no load in flight after a search met a commit",
                   t, u);
          n_head_reports++;
          answer_point(t, kind, u, s, flush_l, flush_s);
          report_pending[t] = now;
          return 1;
        end
        fail($sformatf("%s report of thread %0d names LSN %0d, beyond the loads in flight (commit head %0d, next %0d)",
                       kind_name(kind), t, u, commit_l[t], next_l[t]));
        answer_point(t, kind, u, s, flush_l, flush_s);
        report_pending[t] = now;
        return 1;
      end
      justified = 0;
      case (kind)
        0: begin
          // The record of a reported load stands until a flush drops that load, so a second report
          // naming it is the same event again.
          if (loads[t][u & 1023] != null && loads[t][u & 1023].alive &&
              loads[t][u & 1023].uid == last_order_report_uid[t]) begin
            fail($sformatf("ordering report of thread %0d names LSN %0d again, taken after the report of it first offered at edge %0d, and no flush has dropped that load since (each event is reported once)",
                           t, u, last_order_report[t]));
            justified = 1;
          end
          if (!justified) begin
            justified = justify_ordering(t, u, first_offer);
          end
          // A search that met a commit may have flagged loads that are committed now; naming the
          // commit head then flushes a superset of the flagged loads, so it is accepted.
          if (!justified && u == commit_l[t] && race_with_commit(t, first_offer)) begin
            $display("note: ordering report of thread %0d names its commit head (LSN %0d) after a search met a commit", t, u);
            n_head_reports++;
            justified = 1;
          end

          // The exemption may return only once the searches queued up to the last atomic drain have
          // reported, so a source shortly after that drain may still flag the oldest load.
          if (!justified && flag_after_drain(t, u, first_offer)) begin
            $display("note: ordering report of thread %0d names LSN %0d, its oldest uncommitted load, shortly after its last atomic drained at edge %0d",
                     t, u, last_atomic_drain[t]);
            n_flags_after_drain++;
            justified = 1;
          end
        end
        1: begin
          foreach (events[i]) begin
            if (events[i].kind == 1 && events[i].thread == t && events[i].lsn == u && !events[i].reported &&
                events[i].created <= first_offer && events[i].resolved_edge >= first_offer) begin
              justified = 1;
            end
          end
        end
        2: begin
          foreach (events[i]) begin
            if (events[i].kind == 2 && events[i].thread == t && events[i].lsn == u && !events[i].reported &&
                events[i].resolved_edge >= first_offer) begin
              justified = 1;
            end
          end
        end
        default: begin
          foreach (events[i]) begin
            if (events[i].kind == 3 && events[i].thread == t && events[i].lsn == u && events[i].ssn == s &&
                !events[i].reported && events[i].resolved_edge >= first_offer) begin
              justified = 1;
            end
          end
        end
      endcase
      // an unjustified report is still answered, so that one fault does not stop the thread
      if (!justified) begin
        fail($sformatf("%s report of thread %0d LSN %0d (SSN %0d) is not justified by any event", kind_name(kind), t, u, s));
        answer_point(t, kind, u, s, flush_l, flush_s);
        report_pending[t] = now;
        return 1;
      end

      // the report stands for its own event and every younger one of the same kind
      foreach (events[i]) begin
        if (events[i].thread == t && events[i].lsn >= u && !events[i].resolved && events[i].kind == kind &&
            !(kind == 3 && events[i].lsn == u && events[i].ssn < s)) begin
          events[i].reported = 1;
        end
      end
      if (kind == 0) begin
        last_order_report[t] = first_offer;
        last_order_report_uid[t] = loads[t][u & 1023].uid;
      end

      // flush point just before the named load, or before the trapping store
      if (kind == 3) begin
        flush_l = u;
        flush_s = s;
      end else begin
        flush_l = u;
        flush_s = loads[t][u & 1023].sseq;
      end
      if (flush_l < commit_l[t] || flush_s < commit_s[t]) begin
        fail($sformatf("%s report of thread %0d names LSN %0d / SSN %0d, older than the commit heads %0d / %0d",
                       kind_name(kind), t, flush_l, flush_s, commit_l[t], commit_s[t]));
        answer_point(t, kind, u, s, flush_l, flush_s);
      end
      report_pending[t] = now;
      return 1;
    endfunction

    // Flush point at or before the named one, inside the thread's uncommitted ops.
    function void answer_point(int t, int kind, int u, int s, output int flush_l, output int flush_s);
      lsq_op ld;
      flush_l = (u < commit_l[t]) ? commit_l[t] : (u > next_l[t]) ? next_l[t] : u;
      flush_s = next_s[t];
      ld = loads[t][flush_l & 1023];
      if (kind == 3) begin
        flush_s = (s < commit_s[t]) ? commit_s[t] : (s > next_s[t]) ? next_s[t] : s;
      end else if (flush_l < next_l[t] && ld != null) begin
        if (ld.lseq == flush_l && ld.alive) begin
          flush_s = ld.sseq;
        end
      end
    endfunction

    function int commit_edge_of(int t, int l);
      lsq_op ld;
      ld = loads[t][l & 1023];
      if (ld == null) begin
        return -1;
      end
      if (ld.lseq != l) begin
        return -1;
      end
      return ld.commit_edge;
    endfunction

    function bit stale_report(int t, int kind, int u, int first_offer);
      lsq_op ld;
      ld = loads[t][u & 1023];
      if (ld != null) begin
        if (ld.lseq == u && !ld.alive && !ld.committed && ld.drop_edge >= first_offer) begin
          return 1;
        end
      end
      foreach (events[i]) begin
        if (events[i].thread == t && events[i].kind == kind && events[i].lsn == u && events[i].resolved &&
            events[i].resolved_edge >= first_offer) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A search of the thread's loads found a load that was committed close to the search.
    function bit race_with_commit(int t, int first_offer);
      foreach (sources[i]) begin
        if (!sources[i].threads[t] || sources[i].at > first_offer - 8 || sources[i].at < first_offer - 60) begin
          continue;
        end
        for (int l = commit_l[t] - 1; l >= commit_l[t] - 256 && l >= 0; l--) begin
          lsq_op ld;
          ld = loads[t][l & 1023];
          if (ld == null) begin
            break;
          end
          if (ld.lseq != l || !ld.committed || ld.commit_edge < sources[i].at - 2) begin
            break;
          end
          if (ld.line == sources[i].line && ld.first_exec <= sources[i].at + 25) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // The load was exempt for every source, but one of them came shortly after the thread's last
    // atomic drained.
    function bit flag_after_drain(int t, int u, int first_offer);
      lsq_op ld;
      ld = loads[t][u & 1023];
      if (ld == null) begin
        return 0;
      end
      foreach (sources[i]) begin
        if (sources[i].line != ld.line || !sources[i].threads[t] || sources[i].at > first_offer - 8) begin
          continue;
        end
        if (sources[i].at > last_atomic_drain[t] && sources[i].at <= last_atomic_drain[t] + DRAIN_SEARCH_WINDOW) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit justify_ordering(int t, int u, int first_offer);
      lsq_op ld;
      ld = loads[t][u & 1023];
      if (ld == null) begin
        return 0;
      end
      if (!ld.alive || ld.lseq != u) begin
        return 0;
      end
      if (ld.first_exec == NEVER || ld.first_exec > first_offer) begin
        return 0;
      end
      foreach (sources[i]) begin
        lsq_source src;
        src = sources[i];
        if (src.line != ld.line || !src.threads[t]) begin
          continue;
        end
        if (src.at > first_offer - 8 || src.at < ld.first_exec - 30) begin
          continue;
        end
        if (ld.oldest_since <= src.at && atomic_free_since[t] <= src.at) begin
          // An atomic dispatched shortly before the source may be flushed before the search compares,
          // and the exemption may still be held off for it then.
          if (last_atomic_dispatch[t] >= src.at - 3 && last_atomic_dispatch[t] <= first_offer) begin
            $display("note: ordering report of thread %0d names LSN %0d, its oldest uncommitted load, after an atomic of the thread dispatched at edge %0d was flushed",
                     t, u, last_atomic_dispatch[t]);
            n_dropped_atomic_flags++;
            return 1;
          end
          continue;
        end
        return 1;
      end
      return 0;
    endfunction

    // FLUSH
    function void flush(int t, int bl, int bs);
      n_flushes++;
      if (bl < commit_l[t] || bs < commit_s[t] || bl > next_l[t] || bs > next_s[t]) begin
        fail($sformatf("bench flush of thread %0d to %0d/%0d outside %0d..%0d / %0d..%0d", t, bl, bs,
                       commit_l[t], next_l[t], commit_s[t], next_s[t]));
      end
      note($sformatf("flush t%0d lsn %0d ssn %0d", t, bl, bs));
      last_flush_edge[t] = now;
      for (int l = bl; l < next_l[t]; l++) begin
        lsq_op ld;
        ld = loads[t][l & 1023];
        if (ld == null) begin
          continue;
        end
        if (ld.lseq == l && ld.alive) begin
          ld.alive = 0;
          ld.drop_edge = now;
          if (load_owner[ld.entry] == ld) begin
            load_owner[ld.entry] = null;
          end
        end
      end
      for (int s = bs; s < next_s[t]; s++) begin
        lsq_op st;
        st = stores[t][s & 511];
        if (st == null) begin
          continue;
        end
        if (st.sseq == s && st.alive) begin
          st.alive = 0;
          st.drop_edge = now;
          if (store_owner[st.entry] == st) begin
            store_owner[st.entry] = null;
          end
          if (st.kind != 0) begin
            uncommitted_atomics[t]--;
            if (uncommitted_atomics[t] == 0 && buffered_atomics[t] == 0) begin
              atomic_free_since[t] = now;
            end
          end
        end
      end
      // the result port hides the thread's results for two edges after the flush
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < pipe_q[p].size(); i++) begin
          lsq_exec ex;
          ex = pipe_q[p][i];
          if (ex.op.thread == t) begin
            last_hide_edge[p] = now;
          end
          if (!ex.dropped && ex.op.thread == t && !ex.op.alive) begin
            ex.dropped = 1;
            ex.drop_edge = now;
            last_drop_edge[p] = now;
          end
        end
      end
      while (prog[t].size() > 0 && !prog[t][prog[t].size() - 1].alive) begin
        void'(prog[t].pop_back());
      end
      for (int i = 0; i < prog[t].size(); i++) begin
        prog[t][i].epoch = epoch[t] + 2'd1;
      end
      next_l[t] = bl;
      next_s[t] = bs;
      epoch_before[t] = epoch[t];
      epoch[t] = epoch[t] + 2'd1;

      // a flush that keeps every operation of the held commit leaves the hold as it is
      if (!offer_active[t] || bl < offer_l[t] || bs < offer_s[t]) begin
        hold_start[t] = NEVER;
      end

      // records of dropped loads are cleared, and a store trap only when its store is dropped
      foreach (events[i]) begin
        if (events[i].thread == t && !events[i].resolved && events[i].lsn >= bl &&
            (events[i].kind != 3 || events[i].ssn >= bs)) begin
          events[i].resolved = 1;
          events[i].resolved_edge = now;
        end
      end
      report_pending[t] = -1;
    endfunction

    // COMMIT
    function void commit(int t, int new_l, int new_s, int first_offer);
      n_commits++;
      note($sformatf("commit t%0d lsn %0d ssn %0d (hold from edge %0d)", t, new_l, new_s, first_offer));
      if (new_s - commit_s[t] > 16) begin
        fail($sformatf("bench commit of thread %0d advances %0d stores", t, new_s - commit_s[t]));
      end

      // the commit hold: searches queued up to the first offer must have reached edge 8
      if (last_search_before(first_offer) + 11 > now) begin
        fail($sformatf("commit of thread %0d at edge %0d, first offered at edge %0d, before the search of edge %0d can have reported",
                       t, now, first_offer, last_search_before(first_offer)));
      end
      foreach (events[i]) begin
        if (events[i].thread == t && events[i].required && !events[i].resolved && events[i].lsn < new_l) begin
          fail($sformatf("commit of thread %0d to LSN %0d passes a load (LSN %0d) with an unreported %s violation from edge %0d",
                         t, new_l, events[i].lsn, kind_name(events[i].kind), events[i].created));
          events[i].resolved = 1;
        end
      end
      for (int s = commit_s[t]; s < new_s; s++) begin
        lsq_op st;
        st = stores[t][s & 511];
        if (st == null) begin
          fail($sformatf("bench commits store SSN %0d of thread %0d that it does not know", s, t));
          continue;
        end
        if (!st.complete) begin
          fail($sformatf("bench commits store SSN %0d of thread %0d before it is complete", s, t));
          continue;
        end
        // the hold matters while the search can still flag a live load of the thread
        if (st.addr_edge + 7 > now) begin
          if (younger_executed(t, st.lseq, st.addr_edge)) begin
            fail($sformatf("commit of thread %0d at edge %0d before the search of store SSN %0d (address at edge %0d) reported",
                           t, now, s, st.addr_edge));
          end else begin
            $display("note: commit of thread %0d at edge %0d before the search of store SSN %0d (address at edge %0d) reported, with no load it could flag",
                     t, now, s, st.addr_edge);
          end
        end
        st.committed = 1;
        st.commit_edge = now;
        committed_image[st.chunk] = merge_bytes(read_committed(st.chunk), st.data, st.mask);
        if (st.kind != 0) begin
          uncommitted_atomics[t]--;
          buffered_atomics[t]++;
        end
      end
      for (int l = commit_l[t]; l < new_l; l++) begin
        lsq_op ld;
        ld = loads[t][l & 1023];
        if (ld == null) begin
          fail($sformatf("bench commits load LSN %0d of thread %0d that it does not know", l, t));
          continue;
        end
        if (!ld.complete) begin
          fail($sformatf("bench commits load LSN %0d of thread %0d before it is complete", l, t));
          continue;
        end
        ld.committed = 1;
        ld.commit_edge = now;
        if (load_owner[ld.entry] == ld) begin
          load_owner[ld.entry] = null;
        end
      end
      commit_l[t] = new_l;
      commit_s[t] = new_s;
      last_commit_edge[t] = now;
      offer_active[t] = 0;
      hold_start[t] = NEVER;
      if (new_l < next_l[t] && loads[t][new_l & 1023] != null) begin
        loads[t][new_l & 1023].oldest_since = now;
      end
      while (prog[t].size() > 0 && prog[t][0].committed) begin
        void'(prog[t].pop_front());
      end
    endfunction

    // A store of the held commit, or without an offer one of the next 16 of the thread, whose address
    // search has not reported after edge y. Its address lowers commit_ready from two edges after it
    // until the search reports at its edge 8. Stores that met a commit or flush of the thread are
    // left out.
    function bit store_search_open(int t, int y);
      int last;
      last = offer_active[t] ? min_int(offer_s[t], commit_s[t] + 16) : commit_s[t] + 16;
      for (int q = commit_s[t]; q < next_s[t] && q < last; q++) begin
        lsq_op st;
        st = stores[t][q & 511];
        if (st == null) begin
          continue;
        end
        if (st.sseq != q || !st.alive || !st.addr_ok) begin
          continue;
        end
        if (last_commit_edge[t] >= st.addr_edge - 1 || last_flush_edge[t] >= st.addr_edge - 1) begin
          continue;
        end
        if (st.addr_edge + 2 <= y && y <= st.addr_edge + 6) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit younger_executed(int t, int colour, int by);
      for (int l = colour; l < next_l[t]; l++) begin
        lsq_op ld;
        ld = loads[t][l & 1023];
        if (ld == null) begin
          continue;
        end
        if (ld.lseq == l && ld.alive && ld.first_exec <= by) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int last_search_before(int at);
      for (int i = sources.size() - 1; i >= 0; i--) begin
        if (sources[i].at <= at) begin
          return sources[i].at;
        end
      end
      return -1000;
    endfunction

    // END OF RUN
    function void final_checks();
      for (int t = 0; t < 4; t++) begin
        if (drain_ptr[t] != commit_s[t]) begin
          fail($sformatf("thread %0d: %0d committed stores never drained", t, commit_s[t] - drain_ptr[t]));
        end
        if (next_l[t] != commit_l[t] || next_s[t] != commit_s[t]) begin
          fail($sformatf("thread %0d still has uncommitted operations", t));
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (outstanding(p) != 0) begin
          fail($sformatf("pipe %0d still waits for %0d results", p, outstanding(p)));
        end
      end
      foreach (events[i]) begin
        if (events[i].required && !events[i].resolved) begin
          fail($sformatf("required %s event of thread %0d LSN %0d never reported", kind_name(events[i].kind),
                         events[i].thread, events[i].lsn));
        end
      end
      foreach (committed_image[chunk]) begin
        if (read_drained(chunk) != committed_image[chunk]) begin
          fail($sformatf("chunk %h drained as %h, program order gives %h", chunk, read_drained(chunk), committed_image[chunk]));
        end
      end
    endfunction
  endclass

endpackage
