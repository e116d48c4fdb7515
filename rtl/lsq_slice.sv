// One slice of the load-store queue: load queue, store queue and store data.
module lsq_slice
  import lsq_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_reset,                      // synchronous, from the top's reset register
  input  logic [SLICE_W-1:0]                   slice_id,
  input  logic                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                           scan_out,

  // ALLOCATION
  input  logic                                 alloc_load_valid,
  input  logic [LOAD_INDEX_W-1:0]              alloc_load_index,
  input  logic [THREAD_W-1:0]                  alloc_load_thread,
  input  logic [LSN_W-1:0]                     alloc_load_lsn,
  input  logic                                 alloc_store_valid,
  input  logic [STORE_INDEX_W-1:0]             alloc_store_index,
  input  logic [THREAD_W-1:0]                  alloc_store_thread,
  input  logic [SSN_W-1:0]                     alloc_store_ssn,
  input  logic [KIND_W-1:0]                    alloc_store_kind,

  // LOAD PIPES
  input  logic [1:0]                           load_valid,
  input  logic [2*LOAD_ENTRY_W-1:0]            load_entry,
  input  logic [2*THREAD_W-1:0]                load_thread,
  input  logic [2*SSN_W-1:0]                   load_ssn,                        // store tag
  input  logic [2*CHUNK_W-1:0]                 load_chunk,
  input  logic [2*MASK_W-1:0]                  load_mask,

  // STORE ADDRESS PORTS
  input  logic [1:0]                           store_valid,
  input  logic [2*STORE_ENTRY_W-1:0]           store_entry,
  input  logic [2*THREAD_W-1:0]                store_thread,
  input  logic [2*LSN_W-1:0]                   store_lsn,                       // load colour
  input  logic [2*CHUNK_W-1:0]                 store_chunk,
  input  logic [2*MASK_W-1:0]                  store_mask,

  // STORE DATA PORTS
  input  logic [1:0]                           data_valid,
  input  logic [2*STORE_ENTRY_W-1:0]           data_entry,
  input  logic [2*DATA_W-1:0]                  data_data,
  input  logic [1:0]                           data_inject,                     // parity inject per copy

  // ORDERING SEARCH
  input  logic                                 order_valid,
  input  logic [LINE_W-1:0]                    order_line,
  input  logic [THREADS-1:0]                   order_threads,                   // threads whose loads are searched

  // COMMIT AND FLUSH
  input  logic [THREADS*LSN_W-1:0]             commit_lsn,                      // load commit head per thread
  input  logic [THREADS-1:0]                   exempt_enable,                   // oldest load of the thread is exempt
  input  logic                                 flush_valid,
  input  logic [THREAD_W-1:0]                  flush_thread,
  input  logic [LSN_W-1:0]                     flush_lsn,
  input  logic [SSN_W-1:0]                     flush_ssn,

  // COMMITTED-STORE TRANSFERS
  input  logic [1:0]                           transfer_valid,
  input  logic [2*THREAD_W-1:0]                transfer_thread,
  input  logic [2*SSN_W-1:0]                   transfer_ssn,
  input  logic [1:0]                           transfer_force,                  // read the copy given by transfer_copy
  input  logic [1:0]                           transfer_copy,
  input  logic [1:0]                           release_valid,
  input  logic [2*STORE_ENTRY_W-1:0]           release_entry,

  // FORWARDING CANDIDATES
  output logic [1:0]                           forward_found,
  output logic [2*SSN_W-1:0]                   forward_ssn,
  output logic [2*(MASK_W/2)-1:0]              forward_mask,                    // bytes of the chosen store, folded
  output logic [2*(MASK_W/2)-1:0]              forward_cover,                   // load bytes written by any older store, folded
  output logic [1:0]                           forward_half,                    // both masks are of bytes 15 to 8
  output logic [1:0]                           forward_data_valid,
  output logic [1:0]                           forward_atomic,
  output logic [1:0]                           forward_conflict,                // read port taken by a transfer

  // SEARCH RESULTS
  output logic [1:0]                           store_hit,
  output logic [THREADS-1:0]                   order_hit,
  output logic [THREADS*LSN_W-1:0]             order_lsn,                       // oldest load flagged, per thread

  // FREED ENTRIES
  output logic [LOAD_ENTRIES-1:0]              load_freed,
  output logic [STORE_ENTRIES-1:0]             store_dropped,
  output logic [THREADS-1:0]                   store_atomic,                    // the thread holds an atomic here

  // TRANSFER RESULTS
  output logic [1:0]                           transfer_found,
  output logic [2*STORE_INDEX_W-1:0]           transfer_index,
  output logic [2*CHUNK_W-1:0]                 transfer_chunk,
  output logic [2*(MASK_W/2)-1:0]              transfer_mask,                   // folded
  output logic [1:0]                           transfer_half,                   // the mask is of bytes 15 to 8
  output logic [2*KIND_W-1:0]                  transfer_kind,
  output logic [1:0]                           transfer_ready,                  // address and data were both valid
  output logic [1:0]                           transfer_read_copy,

  // STORE DATA READS
  output logic [2*(DATA_W/2)-1:0]              copy_data,                       // per copy, the half its reader needs
  output logic [2*(PARITY_W/2)-1:0]            copy_parity
);

  // INPUT REGISTERS
  // Every input is registered here, so each boundary path runs flop to flop. The
  // reset is registered too, which puts the slice into and out of reset one edge
  // after the top.
  logic                                        core_reset_q;
  logic [SLICE_W-1:0]                          slice_id_q;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset;
    slice_id_q <= slice_id;
  end

  // valid bits and commit heads
  logic                                        alloc_load_valid_q;
  logic                                        alloc_store_valid_q;
  logic [1:0]                                  load_valid_q;
  logic [1:0]                                  store_valid_q;
  logic [1:0]                                  data_valid_q;
  logic                                        order_valid_q;
  logic [THREADS-1:0][LSN_W-1:0]               commit_lsn_q;
  logic [THREADS-1:0]                          exempt_enable_q;
  logic                                        flush_valid_q;
  logic [1:0]                                  transfer_valid_q;
  logic [1:0]                                  release_valid_q;
  logic [1:0]                                  data_inject_q;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      data_inject_q <= '0;
      alloc_load_valid_q <= 1'b0;
      alloc_store_valid_q <= 1'b0;
      load_valid_q <= '0;
      store_valid_q <= '0;
      data_valid_q <= '0;
      order_valid_q <= 1'b0;
      commit_lsn_q <= '0;
      exempt_enable_q <= '0;
      flush_valid_q <= 1'b0;
      transfer_valid_q <= '0;
      release_valid_q <= '0;
    end else begin
      alloc_load_valid_q <= alloc_load_valid;
      alloc_store_valid_q <= alloc_store_valid;
      load_valid_q <= load_valid;
      store_valid_q <= store_valid;
      data_valid_q <= data_valid;
      order_valid_q <= order_valid;
      commit_lsn_q <= commit_lsn;
      exempt_enable_q <= exempt_enable;
      flush_valid_q <= flush_valid;
      transfer_valid_q <= transfer_valid;
      release_valid_q <= release_valid;
      data_inject_q <= data_inject;
    end
  end

  // narrow payloads
  logic [LOAD_INDEX_W-1:0]                     alloc_load_index_q;
  logic [THREAD_W-1:0]                         alloc_load_thread_q;
  logic [LSN_W-1:0]                            alloc_load_lsn_q;
  logic [STORE_INDEX_W-1:0]                    alloc_store_index_q;
  logic [THREAD_W-1:0]                         alloc_store_thread_q;
  logic [SSN_W-1:0]                            alloc_store_ssn_q;
  logic [KIND_W-1:0]                           alloc_store_kind_q;
  logic [THREAD_W-1:0]                         flush_thread_q;
  logic [LSN_W-1:0]                            flush_lsn_q;
  logic [SSN_W-1:0]                            flush_ssn_q;
  logic [1:0][THREAD_W-1:0]                    transfer_thread_q;
  logic [1:0][SSN_W-1:0]                       transfer_ssn_q;
  logic [1:0]                                  transfer_force_q;
  logic [1:0]                                  transfer_copy_q;
  logic [1:0][STORE_ENTRY_W-1:0]               release_entry_q;

  always_ff @(posedge core_clk) begin
    alloc_load_index_q <= alloc_load_index;
    alloc_load_thread_q <= alloc_load_thread;
    alloc_load_lsn_q <= alloc_load_lsn;
    alloc_store_index_q <= alloc_store_index;
    alloc_store_thread_q <= alloc_store_thread;
    alloc_store_ssn_q <= alloc_store_ssn;
    alloc_store_kind_q <= alloc_store_kind;
    flush_thread_q <= flush_thread;
    flush_lsn_q <= flush_lsn;
    flush_ssn_q <= flush_ssn;
    transfer_thread_q <= transfer_thread;
    transfer_ssn_q <= transfer_ssn;
    transfer_force_q <= transfer_force;
    transfer_copy_q <= transfer_copy;
    release_entry_q <= release_entry;
  end

  // wide payloads, one gate per port
  logic [1:0][LOAD_ENTRY_W-1:0]                load_entry_q;
  logic [1:0][THREAD_W-1:0]                    load_thread_q;
  logic [1:0][SSN_W-1:0]                       load_ssn_q;
  logic [1:0][CHUNK_W-1:0]                     load_chunk_q;
  logic [1:0][MASK_W-1:0]                      load_mask_q;
  logic [1:0][STORE_ENTRY_W-1:0]               store_entry_q;
  logic [1:0][THREAD_W-1:0]                    store_thread_q;
  logic [1:0][LSN_W-1:0]                       store_lsn_q;
  logic [1:0][CHUNK_W-1:0]                     store_chunk_q;
  logic [1:0][MASK_W-1:0]                      store_mask_q;
  logic [1:0][STORE_ENTRY_W-1:0]               data_entry_q;
  logic [1:0][DATA_W-1:0]                      data_data_q;
  logic [1:0][PARITY_W-1:0]                    data_parity_q;

  for (genvar p = 0; p < 2; p++) begin : port
    logic                        load_clock;
    logic                        store_clock;
    logic                        data_clock;
    logic [LOAD_ENTRY_W-1:0]     load_entry_r;
    logic [THREAD_W-1:0]         load_thread_r;
    logic [SSN_W-1:0]            load_ssn_r;
    logic [CHUNK_W-1:0]          load_chunk_r;
    logic [MASK_W-1:0]           load_mask_r;
    logic [STORE_ENTRY_W-1:0]    store_entry_r;
    logic [THREAD_W-1:0]         store_thread_r;
    logic [LSN_W-1:0]            store_lsn_r;
    logic [CHUNK_W-1:0]          store_chunk_r;
    logic [MASK_W-1:0]           store_mask_r;
    logic [STORE_ENTRY_W-1:0]    data_entry_r;
    logic [DATA_W-1:0]           data_data_r;

    lsq_clock_gate load_gate (
      .clk         (core_clk),
      .enable      (load_valid[p] || core_reset_q),
      .test_enable (scan_en),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
      load_entry_r <= load_entry[LOAD_ENTRY_W*p +: LOAD_ENTRY_W];
      load_thread_r <= load_thread[THREAD_W*p +: THREAD_W];
      load_ssn_r <= load_ssn[SSN_W*p +: SSN_W];
      load_chunk_r <= load_chunk[CHUNK_W*p +: CHUNK_W];
      load_mask_r <= load_mask[MASK_W*p +: MASK_W];
    end

    lsq_clock_gate store_gate (
      .clk         (core_clk),
      .enable      (store_valid[p] || core_reset_q),
      .test_enable (scan_en),
      .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
      store_entry_r <= store_entry[STORE_ENTRY_W*p +: STORE_ENTRY_W];
      store_thread_r <= store_thread[THREAD_W*p +: THREAD_W];
      store_lsn_r <= store_lsn[LSN_W*p +: LSN_W];
      store_chunk_r <= store_chunk[CHUNK_W*p +: CHUNK_W];
      store_mask_r <= store_mask[MASK_W*p +: MASK_W];
    end

    lsq_clock_gate data_gate (
      .clk         (core_clk),
      .enable      (data_valid[p] || core_reset_q),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_entry_r <= data_entry[STORE_ENTRY_W*p +: STORE_ENTRY_W];
      data_data_r <= data_data[DATA_W*p +: DATA_W];
    end

    assign load_entry_q[p] = load_entry_r;
    assign load_thread_q[p] = load_thread_r;
    assign load_ssn_q[p] = load_ssn_r;
    assign load_chunk_q[p] = load_chunk_r;
    assign load_mask_q[p] = load_mask_r;
    assign store_entry_q[p] = store_entry_r;
    assign store_thread_q[p] = store_thread_r;
    assign store_lsn_q[p] = store_lsn_r;
    assign store_chunk_q[p] = store_chunk_r;
    assign store_mask_q[p] = store_mask_r;
    assign data_entry_q[p] = data_entry_r;
    assign data_data_q[p] = data_data_r;
    // Parity is formed after this register, so that the top's port register takes the
    // store data straight from its pins.
    assign data_parity_q[p] = odd_parity(data_data_r);
  end

  logic [LINE_W-1:0]                           order_line_q;
  logic [THREADS-1:0]                          order_threads_q;
  logic                                        order_clock;

  lsq_clock_gate order_gate (
    .clk         (core_clk),
    .enable      (order_valid || core_reset_q),
    .test_enable (scan_en),
    .gated_clk   (order_clock)
  );

  always_ff @(posedge order_clock) begin
    order_line_q <= order_line;
    order_threads_q <= order_threads;
  end

  // ENTRIES OWNED BY THIS SLICE
  logic [1:0]                                  load_write;
  logic [1:0][LOAD_INDEX_W-1:0]                load_index;
  logic [1:0]                                  address_write;
  logic [1:0][STORE_INDEX_W-1:0]               address_index;
  logic [1:0]                                  data_write;
  logic [1:0][STORE_INDEX_W-1:0]               data_index;
  logic [1:0]                                  release_owned;
  logic [1:0][STORE_INDEX_W-1:0]               release_index;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      load_write[p] = load_valid_q[p] && load_entry_q[p][SLICE_W-1:0] == slice_id_q;
      load_index[p] = load_entry_q[p][LOAD_ENTRY_W-1:SLICE_W];
      address_write[p] = store_valid_q[p] && store_entry_q[p][SLICE_W-1:0] == slice_id_q;
      address_index[p] = store_entry_q[p][STORE_ENTRY_W-1:SLICE_W];
      data_write[p] = data_valid_q[p] && data_entry_q[p][SLICE_W-1:0] == slice_id_q;
      data_index[p] = data_entry_q[p][STORE_ENTRY_W-1:SLICE_W];
      release_owned[p] = release_valid_q[p] && release_entry_q[p][SLICE_W-1:0] == slice_id_q;
      release_index[p] = release_entry_q[p][STORE_ENTRY_W-1:SLICE_W];
    end
  end

  // LOAD QUEUE
  lsq_load_queue load_queue (
    .clk           (core_clk),
    .core_reset    (core_reset_q),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_load_valid_q),
    .alloc_index   (alloc_load_index_q),
    .alloc_thread  (alloc_load_thread_q),
    .alloc_lsn     (alloc_load_lsn_q),
    .write_valid   (load_write),
    .write_index   (load_index),
    .write_chunk   (load_chunk_q),
    .write_mask    (load_mask_q),
    .store_valid   (store_valid_q),
    .store_thread  (store_thread_q),
    .store_lsn     (store_lsn_q),
    .store_chunk   (store_chunk_q),
    .store_mask    (store_mask_q),
    .order_valid   (order_valid_q),
    .order_line    (order_line_q),
    .order_threads (order_threads_q),
    .commit_lsn    (commit_lsn_q),
    .exempt_enable (exempt_enable_q),
    .flush_valid   (flush_valid_q),
    .flush_thread  (flush_thread_q),
    .flush_lsn     (flush_lsn_q),
    .store_hit     (store_hit),
    .order_hit     (order_hit),
    .order_lsn     (order_lsn),
    .load_freed    (load_freed)
  );

  // STORE QUEUE
  logic                                        written_valid;
  logic [STORE_INDEX_W-1:0]                    written_index;
  logic [1:0]                                  read_enable;
  logic [1:0][STORE_INDEX_W-1:0]               read_address;
  logic [1:0][PARITY_W+DATA_W-1:0]             read_data;

  lsq_store_queue store_queue (
    .clk                (core_clk),
    .core_reset         (core_reset_q),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_store_valid_q),
    .alloc_index        (alloc_store_index_q),
    .alloc_thread       (alloc_store_thread_q),
    .alloc_ssn          (alloc_store_ssn_q),
    .alloc_kind         (alloc_store_kind_q),
    .address_write      (address_write),
    .address_index      (address_index),
    .address_chunk      (store_chunk_q),
    .address_mask       (store_mask_q),
    .load_valid         (load_valid_q),
    .load_thread        (load_thread_q),
    .load_ssn           (load_ssn_q),
    .load_chunk         (load_chunk_q),
    .load_mask          (load_mask_q),
    .transfer_valid     (transfer_valid_q),
    .transfer_thread    (transfer_thread_q),
    .transfer_ssn       (transfer_ssn_q),
    .transfer_force     (transfer_force_q),
    .transfer_copy      (transfer_copy_q),
    .release_valid      (release_owned),
    .release_index      (release_index),
    .flush_valid        (flush_valid_q),
    .flush_thread       (flush_thread_q),
    .flush_ssn          (flush_ssn_q),
    .written_valid      (written_valid),
    .written_index      (written_index),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .forward_found      (forward_found),
    .forward_ssn        (forward_ssn),
    .forward_mask       (forward_mask),
    .forward_cover      (forward_cover),
    .forward_half       (forward_half),
    .forward_data_valid (forward_data_valid),
    .forward_atomic     (forward_atomic),
    .forward_conflict   (forward_conflict),
    .store_dropped      (store_dropped),
    .store_atomic       (store_atomic),
    .transfer_found     (transfer_found),
    .transfer_index     (transfer_index),
    .transfer_chunk     (transfer_chunk),
    .transfer_mask      (transfer_mask),
    .transfer_half      (transfer_half),
    .transfer_kind      (transfer_kind),
    .transfer_ready     (transfer_ready),
    .transfer_read_copy (transfer_read_copy),
    .copy_data          (copy_data),
    .copy_parity        (copy_parity)
  );

  // STORE DATA
  lsq_store_data store_data (
    .clk           (core_clk),
    .core_reset    (core_reset_q),
    .scan_en       (scan_en),
    .write_valid   (data_write),
    .write_index   (data_index),
    .write_data    (data_data_q),
    .write_parity  (data_parity_q),
    .inject        (data_inject_q),
    .dropped       (store_dropped),
    .written_valid (written_valid),
    .written_index (written_index),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // SCAN
  // The chains are stitched in the layout; scan_in is read only there.
  assign scan_out = '0;

  // CHECKS
`ifndef SYNTHESIS
  // The checks wait for a first reset, because a random start can hold the reset register at 0.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clk) begin
    if (core_reset_q) begin
      checks_armed <= 1'b1;
    end
  end

  // The two pipes never write one load entry at the same edge.
  load_write_collision: assert property (@(posedge core_clk) disable iff (core_reset_q !== 1'b0 || !checks_armed)
    !(&load_write && load_index[0] == load_index[1]));
`endif

endmodule
