// Load queue of one slice, searched by store addresses and by ordering searches.
module lsq_load_queue
  import lsq_pkg::*;
#(
  parameter int ENTRIES = LOAD_ENTRIES
) (
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic                                 scan_en,

  // ALLOCATION
  input  logic                                 alloc_valid,
  input  logic [LOAD_INDEX_W-1:0]              alloc_index,
  input  logic [THREAD_W-1:0]                  alloc_thread,
  input  logic [LSN_W-1:0]                     alloc_lsn,

  // LOAD PIPE WRITES
  input  logic [1:0]                           write_valid,          // load entry owned by this slice
  input  logic [1:0][LOAD_INDEX_W-1:0]         write_index,
  input  logic [1:0][CHUNK_W-1:0]              write_chunk,
  input  logic [1:0][MASK_W-1:0]               write_mask,

  // STORE ADDRESS SEARCHES
  input  logic [1:0]                           store_valid,
  input  logic [1:0][THREAD_W-1:0]             store_thread,
  input  logic [1:0][LSN_W-1:0]                store_lsn,            // load colour
  input  logic [1:0][CHUNK_W-1:0]              store_chunk,
  input  logic [1:0][MASK_W-1:0]               store_mask,

  // ORDERING SEARCH
  input  logic                                 order_valid,
  input  logic [LINE_W-1:0]                    order_line,
  input  logic [THREADS-1:0]                   order_threads,

  // COMMIT AND FLUSH
  input  logic [THREADS-1:0][LSN_W-1:0]        commit_lsn,
  input  logic [THREADS-1:0]                   exempt_enable,
  input  logic                                 flush_valid,
  input  logic [THREAD_W-1:0]                  flush_thread,
  input  logic [LSN_W-1:0]                     flush_lsn,

  // RESULTS
  output logic [1:0]                           store_hit,
  output logic [THREADS-1:0]                   order_hit,
  output logic [THREADS-1:0][LSN_W-1:0]        order_lsn,
  output logic [ENTRIES-1:0]                   load_freed
);

  // The oldest-load search is split into groups of eight entries at edge 4 and a
  // search across the group winners at edge 5.
  localparam int GROUP = 8;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;

  // ENTRY STATE
  logic [ENTRIES-1:0][THREAD_W-1:0]            thread;
  logic [ENTRIES-1:0][LSN_W-1:0]               lsn;

  // SEARCH AND RELEASE VECTORS
  logic [1:0][ENTRIES-1:0]                     store_match;
  logic [ENTRIES-1:0]                          order_match;
  logic [ENTRIES-1:0]                          commit_free;
  logic [ENTRIES-1:0]                          flush_drop;

  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic                  allocate;
    logic [1:0]            write;
    logic                  entry_clock;
    logic                  entry_valid;
    logic                  entry_executed;
    logic [THREAD_W-1:0]   entry_thread;
    logic [LSN_W-1:0]      entry_lsn;
    logic [CHUNK_W-1:0]    entry_chunk;
    logic [MASK_W-1:0]     entry_mask;
    logic [LSN_W-1:0]      head;
    logic                  exempt;

    assign allocate = alloc_valid && alloc_index == LOAD_INDEX_W'(i);
    assign write[0] = write_valid[0] && write_index[0] == LOAD_INDEX_W'(i);
    assign write[1] = write_valid[1] && write_index[1] == LOAD_INDEX_W'(i);

    lsq_clock_gate gate (
      .clk         (clk),
      .enable      (allocate || write[0] || write[1] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    // Chunk and mask are loaded on every opening of the gate. At allocation they
    // take whatever the load pipe carries, which is harmless because executed is clear.
    always_ff @(posedge entry_clock) begin
      if (allocate) begin
        entry_thread <= alloc_thread;
        entry_lsn <= alloc_lsn;
      end
      entry_chunk <= write[1] ? write_chunk[1] : write_chunk[0];
      entry_mask <= write[1] ? write_mask[1] : write_mask[0];
    end

    // commit and flush
    assign head = commit_lsn[entry_thread];
    assign commit_free[i] = entry_valid && lsn_before(entry_lsn, head);
    assign flush_drop[i] = flush_valid && entry_valid && entry_thread == flush_thread
                           && !lsn_before(entry_lsn, flush_lsn);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_valid <= 1'b0;
        entry_executed <= 1'b0;
      end else if (allocate) begin
        entry_valid <= 1'b1;
        entry_executed <= 1'b0;
      end else begin
        if (commit_free[i] || flush_drop[i]) begin
          entry_valid <= 1'b0;
        end
        if (write[0] || write[1]) begin
          entry_executed <= 1'b1;
        end
      end
    end

    // store address compare
    for (genvar p = 0; p < 2; p++) begin : store_port
      assign store_match[p][i] = store_valid[p] && entry_valid && entry_executed && !flush_drop[i]
                                 && entry_thread == store_thread[p]
                                 && !lsn_before(entry_lsn, store_lsn[p])
                                 && entry_chunk == store_chunk[p]
                                 && |(entry_mask & store_mask[p]);
    end

    // ordering compare
    assign exempt = exempt_enable[entry_thread] && entry_lsn == head;
    assign order_match[i] = order_valid && entry_valid && entry_executed
                            && order_threads[entry_thread]
                            && entry_chunk[CHUNK_W-1:CHUNK_W-LINE_W] == order_line
                            && !exempt;

    assign thread[i] = entry_thread;
    assign lsn[i] = entry_lsn;
  end

  // EDGE 3: HIT VECTORS
  logic [1:0][ENTRIES-1:0]                     store_match_q;
  logic [ENTRIES-1:0]                          order_match_q;
  logic                                        order_active_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      store_match_q <= '0;
      order_match_q <= '0;
      order_active_q <= 1'b0;
      load_freed <= '0;
    end else begin
      store_match_q <= store_match;
      order_match_q <= order_match;
      order_active_q <= order_valid;
      load_freed <= commit_free | flush_drop;
    end
  end

  // EDGES 4 AND 5: STORE HITS
  // A hit on an entry that a flush drops at the compare's edge or the next is left out, since
  // the flush has dropped that load.
  logic [1:0]                                  store_any_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      store_any_q <= '0;
      store_hit <= '0;
    end else begin
      store_any_q[0] <= |(store_match_q[0] & ~flush_drop);
      store_any_q[1] <= |(store_match_q[1] & ~flush_drop);
      store_hit <= store_any_q;
    end
  end

  // EDGE 4: OLDEST HIT PER GROUP AND THREAD
  // Entries of one thread never share an LSN, so each pair needs one compare;
  // the later index wins a tie only to keep the pick one-hot.
  logic [GROUPS-1:0][THREADS-1:0]              group_found;
  logic [GROUPS-1:0][THREADS-1:0][LSN_W-1:0]   group_lsn;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * GROUP;
    localparam int SIZE = ENTRIES - FIRST < GROUP ? ENTRIES - FIRST : GROUP;

    logic [SIZE-1:0][SIZE-1:0] earlier;        // [a][b], a < b: entry a before entry b
    logic [SIZE-1:0]           oldest;

    always_comb begin
      earlier = '0;
      for (int a = 0; a < SIZE; a++) begin
        for (int b = a + 1; b < SIZE; b++) begin
          earlier[a][b] = lsn_before(lsn[FIRST+a], lsn[FIRST+b]);
        end
      end
    end

    always_comb begin
      for (int a = 0; a < SIZE; a++) begin
        oldest[a] = order_match_q[FIRST+a];
        for (int b = 0; b < SIZE; b++) begin
          if (b < a) begin
            if (order_match_q[FIRST+b] && thread[FIRST+b] == thread[FIRST+a] && earlier[b][a]) begin
              oldest[a] = 1'b0;
            end
          end else if (b > a) begin
            if (order_match_q[FIRST+b] && thread[FIRST+b] == thread[FIRST+a] && !earlier[a][b]) begin
              oldest[a] = 1'b0;
            end
          end
        end
      end
    end

    always_comb begin
      for (int t = 0; t < THREADS; t++) begin
        group_found[g][t] = 1'b0;
        group_lsn[g][t] = '0;
        for (int a = 0; a < SIZE; a++) begin
          if (oldest[a] && thread[FIRST+a] == THREAD_W'(t)) begin
            group_found[g][t] = 1'b1;
            group_lsn[g][t] = group_lsn[g][t] | lsn[FIRST+a];
          end
        end
      end
    end
  end

  logic [GROUPS-1:0][THREADS-1:0]              group_found_q;
  logic [GROUPS-1:0][THREADS-1:0][LSN_W-1:0]   group_lsn_q;
  logic                                        group_clock;
  logic                                        order_active_e4;

  lsq_clock_gate group_gate (
    .clk         (clk),
    .enable      (order_active_q || core_reset),
    .test_enable (scan_en),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_found_q <= '0;
      order_active_e4 <= 1'b0;
    end else begin
      group_found_q <= group_found;
      order_active_e4 <= order_active_q;
    end
  end

  always_ff @(posedge group_clock) begin
    group_lsn_q <= group_lsn;
  end

  // EDGE 5: OLDEST HIT PER THREAD
  logic [THREADS-1:0]                          thread_found;
  logic [THREADS-1:0][LSN_W-1:0]               thread_lsn;
  logic                                        result_clock;

  for (genvar t = 0; t < THREADS; t++) begin : thread_search
    logic [GROUPS-1:0][GROUPS-1:0] earlier;    // [g][h], g < h: winner of g before winner of h
    logic [GROUPS-1:0]             oldest;

    always_comb begin
      earlier = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int h = g + 1; h < GROUPS; h++) begin
          earlier[g][h] = lsn_before(group_lsn_q[g][t], group_lsn_q[h][t]);
        end
      end
    end

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        oldest[g] = group_found_q[g][t];
        for (int h = 0; h < GROUPS; h++) begin
          if (h < g) begin
            if (group_found_q[h][t] && earlier[h][g]) begin
              oldest[g] = 1'b0;
            end
          end else if (h > g) begin
            if (group_found_q[h][t] && !earlier[g][h]) begin
              oldest[g] = 1'b0;
            end
          end
        end
      end
    end

    always_comb begin
      thread_found[t] = 1'b0;
      thread_lsn[t] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        thread_found[t] = thread_found[t] | group_found_q[g][t];
        if (oldest[g]) begin
          thread_lsn[t] = thread_lsn[t] | group_lsn_q[g][t];
        end
      end
    end
  end

  lsq_clock_gate result_gate (
    .clk         (clk),
    .enable      (order_active_e4 || core_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      order_hit <= '0;
    end else begin
      order_hit <= thread_found;
    end
  end

  always_ff @(posedge result_clock) begin
    order_lsn <= thread_lsn;
  end

endmodule
