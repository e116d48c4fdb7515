// Load-store queue of one core: four slices, allocation, forwarding merge,
// ordering sequencer, committed-store buffer and configuration ring.
module lsq_top
  import lsq_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]                    scan_in,           // chain 8 is on the ring clock and stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]                    scan_out,

  // DISPATCH
  input  logic                          dispatch_valid,
  input  logic [THREAD_W-1:0]           dispatch_thread,
  input  logic [3:0]                    dispatch_op_valid,
  input  logic [3:0]                    dispatch_op_store,
  input  logic [4*KIND_W-1:0]           dispatch_op_kind,
  output logic [THREADS-1:0]            dispatch_ready,
  output logic [3:0]                    dispatch_load_free,
  output logic [3:0]                    dispatch_store_free,
  output logic [4*LOAD_ENTRY_W-1:0]     dispatch_load_entry,
  output logic [4*STORE_ENTRY_W-1:0]    dispatch_store_entry,

  // LOAD ADDRESSES
  input  logic [1:0]                    load_addr_valid,
  output logic [1:0]                    load_addr_ready,
  input  logic [2*LOAD_ENTRY_W-1:0]     load_addr_entry,
  input  logic [2*THREAD_W-1:0]         load_addr_thread,
  input  logic [2*LSN_W-1:0]            load_addr_lsn,
  input  logic [2*SSN_W-1:0]            load_addr_ssn,
  input  logic [2*EPOCH_W-1:0]          load_addr_epoch,
  input  logic [2*ADDR_W-1:0]           load_addr_addr,
  input  logic [3:0]                    load_addr_size,

  // STORE ADDRESSES
  input  logic [1:0]                    store_addr_valid,
  output logic [1:0]                    store_addr_ready,
  input  logic [2*STORE_ENTRY_W-1:0]    store_addr_entry,
  input  logic [2*THREAD_W-1:0]         store_addr_thread,
  input  logic [2*SSN_W-1:0]            store_addr_ssn,
  input  logic [2*LSN_W-1:0]            store_addr_lsn,
  input  logic [2*EPOCH_W-1:0]          store_addr_epoch,
  input  logic [2*ADDR_W-1:0]           store_addr_addr,
  input  logic [3:0]                    store_addr_size,

  // STORE DATA
  input  logic [1:0]                    store_data_valid,
  output logic [1:0]                    store_data_ready,
  input  logic [2*STORE_ENTRY_W-1:0]    store_data_entry,
  input  logic [2*THREAD_W-1:0]         store_data_thread,
  input  logic [2*EPOCH_W-1:0]          store_data_epoch,
  input  logic [2*DATA_W-1:0]           store_data_data,

  // FORWARDING RESULTS
  output logic [1:0]                    forward_valid,
  input  logic [1:0]                    forward_ready,
  output logic [2*LOAD_ENTRY_W-1:0]     forward_entry,
  output logic [2*THREAD_W-1:0]         forward_thread,
  output logic [2*LSN_W-1:0]            forward_lsn,
  output logic [2*DATA_W-1:0]           forward_data,
  output logic [2*MASK_W-1:0]           forward_mask,
  output logic [1:0]                    forward_retry,

  // COMMIT
  input  logic                          commit_valid,
  output logic [THREADS-1:0]            commit_ready,
  input  logic [THREAD_W-1:0]           commit_thread,
  input  logic [LSN_W-1:0]              commit_lsn,
  input  logic [SSN_W-1:0]              commit_ssn,

  // FLUSH
  input  logic                          flush_valid,
  output logic [THREADS-1:0]            flush_ready,
  input  logic [THREAD_W-1:0]           flush_thread,
  input  logic [LSN_W-1:0]              flush_lsn,
  input  logic [SSN_W-1:0]              flush_ssn,

  // VIOLATIONS AND TRAPS
  output logic                          violation_valid,
  input  logic                          violation_ready,
  output logic [THREAD_W-1:0]           violation_thread,
  output logic [1:0]                    violation_kind,
  output logic [LSN_W-1:0]              violation_lsn,
  output logic [SSN_W-1:0]              violation_ssn,
  output logic [7:0]                    violation_trap_type,

  // DRAIN TO THE L1D
  output logic                          drain_valid,
  input  logic                          drain_ready,
  output logic [CHUNK_W-1:0]            drain_addr,
  output logic [MASK_W-1:0]             drain_mask,
  output logic [DATA_W-1:0]             drain_data,
  output logic [KIND_W-1:0]             drain_kind,
  output logic [THREAD_W-1:0]           drain_thread,
  output logic                          drain_poison,

  // LINE SNOOPS
  input  logic                          snoop_valid,
  output logic                          snoop_ready,
  input  logic [LINE_W-1:0]             snoop_line,

  // CONFIGURATION RING
  input  logic                          ring_in_valid,
  input  logic [15:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [15:0]                   ring_out_data
);

  // RESETS
  // Every unit and the slices run on registered copies of the synchronized reset, one
  // copy per group of loads to keep each reset net small. The ready and valid outputs
  // are plain flops that look at the synchronizer itself, so they close at the edge that
  // puts the logic into reset and open at the edge that takes it out.
  logic                                   core_reset_sync;
  logic                                   core_reset;
  logic                                   slice_reset;
  logic                                   order_reset;
  logic                                   drain_closed;
  logic                                   store_addr_open;
  logic                                   ring_reset;
  logic                                   config_reset;

  lsq_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (scan_mode),
    .reset     (core_reset_sync)
  );

  lsq_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (scan_mode),
    .reset     (ring_reset)
  );

  lsq_reset_sync u_config_reset (
    .clk       (core_clk),
    .rst_n     (ring_rst_n),
    .test_mode (scan_mode),
    .reset     (config_reset)
  );

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_sync;
    slice_reset <= core_reset_sync;
    order_reset <= core_reset_sync;
    drain_closed <= core_reset_sync;
    store_addr_open <= !core_reset_sync;
  end

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

  // CONFIGURATION
  logic [THREADS*9-1:0]                   ring_load_limit;
  logic [THREADS*8-1:0]                   ring_store_limit;
  logic                                   ring_combine_enable;
  logic                                   ring_changed;
  logic [15:0]                            ring_parity_errors;
  logic [THREADS*9-1:0]                   load_limit;
  logic [THREADS*8-1:0]                   store_limit;
  logic                                   combine_enable;
  logic                                   parity_error;
  logic [1:0]                             ring_inject;
  logic [1:0]                             data_inject;

  logic                                   node_out_valid;

  // the port stays quiet for the first ring cycle of a ring reset too
  assign ring_out_valid = node_out_valid && !ring_reset;

  lsq_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (ring_out_data),
    .load_limit     (ring_load_limit),
    .store_limit    (ring_store_limit),
    .combine_enable (ring_combine_enable),
    .config_changed (ring_changed),
    .inject         (ring_inject),
    .parity_errors  (ring_parity_errors)
  );

  lsq_config_sync u_config_sync (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .ring_load_limit     (ring_load_limit),
    .ring_store_limit    (ring_store_limit),
    .ring_combine_enable (ring_combine_enable),
    .ring_changed        (ring_changed),
    .ring_inject         (ring_inject),
    .ring_parity_errors  (ring_parity_errors),
    .core_clk            (core_clk),
    .config_reset        (config_reset),
    .core_load_limit     (load_limit),
    .core_store_limit    (store_limit),
    .core_combine_enable (combine_enable),
    .core_inject         (data_inject),
    .core_reset          (core_reset),
    .parity_error        (parity_error)
  );

  // DISPATCH, COMMIT, FLUSH AND VIOLATION PORTS
  localparam int ROOM_STEPS = 13;

  logic                                   dispatch_done;
  logic [THREAD_W-1:0]                    dispatch_thread_q;
  logic [3:0]                             dispatch_op_valid_q;
  logic [3:0]                             dispatch_op_store_q;
  logic [4*KIND_W-1:0]                    dispatch_op_kind_q;
  logic [SLICE_W-1:0]                     dispatch_rotate_q;
  logic [SLICES*3-1:0]                    reserve_load_valid;
  logic [SLICES*3*LOAD_INDEX_W-1:0]       reserve_load;
  logic [SLICES*3-1:0]                    reserve_store_valid;
  logic [SLICES*3*STORE_INDEX_W-1:0]      reserve_store;
  logic [THREADS*ROOM_STEPS-1:0]          load_room;
  logic [THREADS*ROOM_STEPS-1:0]          store_room;
  logic                                   commit_offer_q;
  logic                                   commit_done;
  logic [THREAD_W-1:0]                    commit_thread_q;
  logic [LSN_W-1:0]                       commit_lsn_q;
  logic [SSN_W-1:0]                       commit_ssn_q;
  logic [THREADS-1:0]                     commit_open;
  logic [THREADS-1:0]                     flush_fire;
  logic                                   flush_done;
  logic [THREADS-1:0]                     flush_done_threads;
  logic [THREAD_W-1:0]                    flush_thread_q;
  logic [LSN_W-1:0]                       flush_lsn_q;
  logic [SSN_W-1:0]                       flush_ssn_q;
  logic                                   report_push;
  logic [THREAD_W-1:0]                    report_thread;
  logic [1:0]                             report_kind;
  logic [LSN_W-1:0]                       report_lsn;
  logic [SSN_W-1:0]                       report_ssn;
  logic                                   report_pop;
  logic                                   report_taken;
  logic                                   report_flushed;

  lsq_west_port #(
    .ROOM_STEPS (ROOM_STEPS)
  ) u_west_port (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .core_reset_next      (core_reset_sync),
    .dispatch_valid       (dispatch_valid),
    .dispatch_thread      (dispatch_thread),
    .dispatch_op_valid    (dispatch_op_valid),
    .dispatch_op_store    (dispatch_op_store),
    .dispatch_op_kind     (dispatch_op_kind),
    .dispatch_ready       (dispatch_ready),
    .dispatch_load_free   (dispatch_load_free),
    .dispatch_store_free  (dispatch_store_free),
    .dispatch_load_entry  (dispatch_load_entry),
    .dispatch_store_entry (dispatch_store_entry),
    .commit_valid         (commit_valid),
    .commit_ready         (commit_ready),
    .commit_thread        (commit_thread),
    .commit_lsn           (commit_lsn),
    .commit_ssn           (commit_ssn),
    .flush_valid          (flush_valid),
    .flush_ready          (flush_ready),
    .flush_thread         (flush_thread),
    .flush_lsn            (flush_lsn),
    .flush_ssn            (flush_ssn),
    .violation_valid      (violation_valid),
    .violation_ready      (violation_ready),
    .violation_thread     (violation_thread),
    .violation_kind       (violation_kind),
    .violation_lsn        (violation_lsn),
    .violation_ssn        (violation_ssn),
    .violation_trap_type  (violation_trap_type),
    .dispatch_done        (dispatch_done),
    .dispatch_thread_q    (dispatch_thread_q),
    .dispatch_op_valid_q  (dispatch_op_valid_q),
    .dispatch_op_store_q  (dispatch_op_store_q),
    .dispatch_op_kind_q   (dispatch_op_kind_q),
    .dispatch_rotate_q    (dispatch_rotate_q),
    .load_reserve_valid   (reserve_load_valid),
    .load_reserve         (reserve_load),
    .store_reserve_valid  (reserve_store_valid),
    .store_reserve        (reserve_store),
    .load_room            (load_room),
    .store_room           (store_room),
    .commit_offer_q       (commit_offer_q),
    .commit_done          (commit_done),
    .commit_thread_q      (commit_thread_q),
    .commit_lsn_q         (commit_lsn_q),
    .commit_ssn_q         (commit_ssn_q),
    .commit_open          (commit_open),
    .flush_fire           (flush_fire),
    .flush_done           (flush_done),
    .flush_done_threads   (flush_done_threads),
    .flush_thread_q       (flush_thread_q),
    .flush_lsn_q          (flush_lsn_q),
    .flush_ssn_q          (flush_ssn_q),
    .report_push          (report_push),
    .report_thread        (report_thread),
    .report_kind          (report_kind),
    .report_lsn           (report_lsn),
    .report_ssn           (report_ssn),
    .report_pop           (report_pop),
    .report_taken         (report_taken),
    .report_flushed       (report_flushed)
  );

  // ALLOCATION, COMMIT HEADS AND FLUSH
  logic [THREADS*LSN_W-1:0]               head_lsn;
  logic [THREADS*SSN_W-1:0]               head_ssn;
  logic [THREADS-1:0]                     exempt_enable;
  logic                                   slice_flush_valid;
  logic [THREAD_W-1:0]                    slice_flush_thread;
  logic [LSN_W-1:0]                       slice_flush_lsn;
  logic [SSN_W-1:0]                       slice_flush_ssn;
  logic [SLICES-1:0]                      alloc_load_valid;
  logic [SLICES-1:0][LOAD_INDEX_W-1:0]    alloc_load_index;
  logic [SLICES-1:0][THREAD_W-1:0]        alloc_load_thread;
  logic [SLICES-1:0][LSN_W-1:0]           alloc_load_lsn;
  logic [SLICES-1:0]                      alloc_store_valid;
  logic [SLICES-1:0][STORE_INDEX_W-1:0]   alloc_store_index;
  logic [SLICES-1:0][THREAD_W-1:0]        alloc_store_thread;
  logic [SLICES-1:0][SSN_W-1:0]           alloc_store_ssn;
  logic [SLICES-1:0][KIND_W-1:0]          alloc_store_kind;
  logic [SLICES-1:0][LOAD_ENTRIES-1:0]    load_freed;
  logic [SLICES-1:0][STORE_ENTRIES-1:0]   store_dropped;
  logic [SLICES-1:0][THREADS-1:0]         store_atomic;
  logic [1:0]                             release_valid;
  logic [2*STORE_ENTRY_W-1:0]             release_entry;
  logic [THREADS-1:0]                     atomic_pending;
  logic [7:0]                             order_tail;
  logic [7:0]                             order_reported;

  lsq_alloc #(
    .ROOM_STEPS (ROOM_STEPS)
  ) u_alloc (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .core_reset_next      (core_reset_sync),
    .load_limit           (load_limit),
    .store_limit          (store_limit),
    .dispatch_done        (dispatch_done),
    .dispatch_thread_q    (dispatch_thread_q),
    .dispatch_op_valid_q  (dispatch_op_valid_q),
    .dispatch_op_store_q  (dispatch_op_store_q),
    .dispatch_op_kind_q   (dispatch_op_kind_q),
    .dispatch_rotate_q    (dispatch_rotate_q),
    .reserve_load_valid   (reserve_load_valid),
    .reserve_load         (reserve_load),
    .reserve_store_valid  (reserve_store_valid),
    .reserve_store        (reserve_store),
    .load_room            (load_room),
    .store_room           (store_room),
    .commit_done          (commit_done),
    .commit_thread_q      (commit_thread_q),
    .commit_lsn_q         (commit_lsn_q),
    .commit_ssn_q         (commit_ssn_q),
    .flush_done           (flush_done),
    .flush_done_threads   (flush_done_threads),
    .flush_thread_q       (flush_thread_q),
    .flush_lsn_q          (flush_lsn_q),
    .flush_ssn_q          (flush_ssn_q),
    .head_lsn             (head_lsn),
    .head_ssn             (head_ssn),
    .exempt_enable        (exempt_enable),
    .slice_flush_valid    (slice_flush_valid),
    .slice_flush_thread   (slice_flush_thread),
    .slice_flush_lsn      (slice_flush_lsn),
    .slice_flush_ssn      (slice_flush_ssn),
    .alloc_load_valid     (alloc_load_valid),
    .alloc_load_index     (alloc_load_index),
    .alloc_load_thread    (alloc_load_thread),
    .alloc_load_lsn       (alloc_load_lsn),
    .alloc_store_valid    (alloc_store_valid),
    .alloc_store_index    (alloc_store_index),
    .alloc_store_thread   (alloc_store_thread),
    .alloc_store_ssn      (alloc_store_ssn),
    .alloc_store_kind     (alloc_store_kind),
    .load_freed           (load_freed),
    .store_dropped        (store_dropped),
    .store_atomic         (store_atomic),
    .release_valid        (release_valid),
    .release_entry        (release_entry),
    .atomic_pending       (atomic_pending),
    .order_tail           (order_tail),
    .order_reported       (order_reported)
  );

  // PORT REGISTERS
  logic [1:0]                             load_valid;
  logic [2*LOAD_ENTRY_W-1:0]              load_entry;
  logic [2*THREAD_W-1:0]                  load_thread;
  logic [2*LSN_W-1:0]                     load_lsn;
  logic [2*SSN_W-1:0]                     load_ssn;
  logic [2*CHUNK_W-1:0]                   load_chunk;
  logic [2*MASK_W-1:0]                    load_mask;
  logic [1:0]                             load_taken;
  logic [1:0]                             load_retry;
  logic [1:0]                             load_trap;
  logic [1:0]                             store_valid;
  logic [2*STORE_ENTRY_W-1:0]             store_entry;
  logic [2*THREAD_W-1:0]                  store_thread;
  logic [2*SSN_W-1:0]                     store_ssn;
  logic [2*LSN_W-1:0]                     store_lsn;
  logic [2*CHUNK_W-1:0]                   store_chunk;
  logic [2*MASK_W-1:0]                    store_mask;
  logic [1:0]                             store_trap;
  logic [1:0]                             data_valid;
  logic [2*STORE_ENTRY_W-1:0]             data_entry;
  logic [2*DATA_W-1:0]                    data_data;

  // store addresses are taken whenever the domain is out of reset
  assign store_addr_ready = {2{store_addr_open}};

  lsq_port_stage u_port_stage (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .core_reset_next   (core_reset_sync),
    .scan_en           (scan_en),
    .flush_fire        (flush_fire),
    .flush_done_threads (flush_done_threads),
    .load_addr_valid   (load_addr_valid),
    .load_addr_ready   (load_addr_ready),
    .load_addr_entry   (load_addr_entry),
    .load_addr_thread  (load_addr_thread),
    .load_addr_lsn     (load_addr_lsn),
    .load_addr_ssn     (load_addr_ssn),
    .load_addr_epoch   (load_addr_epoch),
    .load_addr_addr    (load_addr_addr),
    .load_addr_size    (load_addr_size),
    .store_addr_valid  (store_addr_valid),
    .store_addr_ready  (store_addr_ready),
    .store_addr_entry  (store_addr_entry),
    .store_addr_thread (store_addr_thread),
    .store_addr_ssn    (store_addr_ssn),
    .store_addr_lsn    (store_addr_lsn),
    .store_addr_epoch  (store_addr_epoch),
    .store_addr_addr   (store_addr_addr),
    .store_addr_size   (store_addr_size),
    .store_data_valid  (store_data_valid),
    .store_data_ready  (store_data_ready),
    .store_data_entry  (store_data_entry),
    .store_data_thread (store_data_thread),
    .store_data_epoch  (store_data_epoch),
    .store_data_data   (store_data_data),
    .load_valid        (load_valid),
    .load_entry        (load_entry),
    .load_thread       (load_thread),
    .load_lsn          (load_lsn),
    .load_ssn          (load_ssn),
    .load_chunk        (load_chunk),
    .load_mask         (load_mask),
    .load_taken        (load_taken),
    .load_retry        (load_retry),
    .load_trap         (load_trap),
    .store_valid       (store_valid),
    .store_entry       (store_entry),
    .store_thread      (store_thread),
    .store_ssn         (store_ssn),
    .store_lsn         (store_lsn),
    .store_chunk       (store_chunk),
    .store_mask        (store_mask),
    .store_trap        (store_trap),
    .data_valid        (data_valid),
    .data_entry        (data_entry),
    .data_data         (data_data)
  );

  // SLICES
  logic [1:0]                             transfer_valid;
  logic [2*THREAD_W-1:0]                  transfer_thread;
  logic [2*SSN_W-1:0]                     transfer_ssn;
  logic [1:0]                             transfer_force;
  logic [1:0]                             transfer_copy;
  logic                                   order_valid;
  logic [LINE_W-1:0]                      order_line;
  logic [THREADS-1:0]                     order_threads;

  logic [SLICES-1:0][1:0]                 slice_forward_found;
  logic [SLICES-1:0][2*SSN_W-1:0]         slice_forward_ssn;
  logic [SLICES-1:0][2*MASK_W-1:0]        slice_forward_mask;
  logic [SLICES-1:0][2*MASK_W-1:0]        slice_forward_cover;
  logic [SLICES-1:0][2*DATA_W-1:0]        slice_forward_data;
  logic [SLICES-1:0][2*PARITY_W-1:0]      slice_forward_parity;
  logic [SLICES-1:0][1:0]                 slice_forward_data_valid;
  logic [SLICES-1:0][1:0]                 slice_forward_atomic;
  logic [SLICES-1:0][1:0]                 slice_forward_conflict;
  logic [SLICES-1:0][1:0]                 slice_store_hit;
  logic [SLICES-1:0][THREADS-1:0]         slice_order_hit;
  logic [SLICES-1:0][THREADS*LSN_W-1:0]   slice_order_lsn;
  logic [SLICES-1:0][1:0]                 slice_transfer_found;
  logic [SLICES-1:0][2*STORE_INDEX_W-1:0] slice_transfer_index;
  logic [SLICES-1:0][2*CHUNK_W-1:0]       slice_transfer_chunk;
  logic [SLICES-1:0][2*MASK_W-1:0]        slice_transfer_mask;
  logic [SLICES-1:0][2*KIND_W-1:0]        slice_transfer_kind;
  logic [SLICES-1:0][2*DATA_W-1:0]        slice_transfer_data;
  logic [SLICES-1:0][2*PARITY_W-1:0]      slice_transfer_parity;
  logic [SLICES-1:0][1:0]                 slice_transfer_ready;
  logic [SLICES-1:0][1:0]                 slice_transfer_read_copy;
  logic [SLICES-1:0][2*(MASK_W/2)-1:0]    slice_forward_folded_mask;
  logic [SLICES-1:0][2*(MASK_W/2)-1:0]    slice_forward_folded_cover;
  logic [SLICES-1:0][1:0]                 slice_forward_half;
  logic [SLICES-1:0][2*(MASK_W/2)-1:0]    slice_transfer_folded_mask;
  logic [SLICES-1:0][1:0]                 slice_transfer_half;
  logic [SLICES-1:0][2*(DATA_W/2)-1:0]    slice_copy_data;
  logic [SLICES-1:0][2*(PARITY_W/2)-1:0]  slice_copy_parity;

  // The layout stitches the slices' scan chains, so their scan outputs stay open here.
  /* verilator lint_off PINCONNECTEMPTY */
  lsq_slice u_slice0 (
    .core_clk           (core_clk),
    .core_reset         (slice_reset),
    .slice_id           (SLICE_W'(0)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (),
    .alloc_load_valid   (alloc_load_valid[0]),
    .alloc_load_index   (alloc_load_index[0]),
    .alloc_load_thread  (alloc_load_thread[0]),
    .alloc_load_lsn     (alloc_load_lsn[0]),
    .alloc_store_valid  (alloc_store_valid[0]),
    .alloc_store_index  (alloc_store_index[0]),
    .alloc_store_thread (alloc_store_thread[0]),
    .alloc_store_ssn    (alloc_store_ssn[0]),
    .alloc_store_kind   (alloc_store_kind[0]),
    .load_valid         (load_valid),
    .load_entry         (load_entry),
    .load_thread        (load_thread),
    .load_ssn           (load_ssn),
    .load_chunk         (load_chunk),
    .load_mask          (load_mask),
    .store_valid        (store_valid),
    .store_entry        (store_entry),
    .store_thread       (store_thread),
    .store_lsn          (store_lsn),
    .store_chunk        (store_chunk),
    .store_mask         (store_mask),
    .data_valid         (data_valid),
    .data_entry         (data_entry),
    .data_data          (data_data),
    .data_inject        (data_inject),
    .order_valid        (order_valid),
    .order_line         (order_line),
    .order_threads      (order_threads),
    .commit_lsn         (head_lsn),
    .exempt_enable      (exempt_enable),
    .flush_valid        (slice_flush_valid),
    .flush_thread       (slice_flush_thread),
    .flush_lsn          (slice_flush_lsn),
    .flush_ssn          (slice_flush_ssn),
    .transfer_valid     (transfer_valid),
    .transfer_thread    (transfer_thread),
    .transfer_ssn       (transfer_ssn),
    .transfer_force     (transfer_force),
    .transfer_copy      (transfer_copy),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .forward_found      (slice_forward_found[0]),
    .forward_ssn        (slice_forward_ssn[0]),
    .forward_mask       (slice_forward_folded_mask[0]),
    .forward_cover      (slice_forward_folded_cover[0]),
    .forward_half       (slice_forward_half[0]),
    .forward_data_valid (slice_forward_data_valid[0]),
    .forward_atomic     (slice_forward_atomic[0]),
    .forward_conflict   (slice_forward_conflict[0]),
    .store_hit          (slice_store_hit[0]),
    .order_hit          (slice_order_hit[0]),
    .order_lsn          (slice_order_lsn[0]),
    .load_freed         (load_freed[0]),
    .store_dropped      (store_dropped[0]),
    .store_atomic       (store_atomic[0]),
    .transfer_found     (slice_transfer_found[0]),
    .transfer_index     (slice_transfer_index[0]),
    .transfer_chunk     (slice_transfer_chunk[0]),
    .transfer_mask      (slice_transfer_folded_mask[0]),
    .transfer_half      (slice_transfer_half[0]),
    .transfer_kind      (slice_transfer_kind[0]),
    .transfer_ready     (slice_transfer_ready[0]),
    .transfer_read_copy (slice_transfer_read_copy[0]),
    .copy_data          (slice_copy_data[0]),
    .copy_parity        (slice_copy_parity[0])
  );

  lsq_slice u_slice1 (
    .core_clk           (core_clk),
    .core_reset         (slice_reset),
    .slice_id           (SLICE_W'(1)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (),
    .alloc_load_valid   (alloc_load_valid[1]),
    .alloc_load_index   (alloc_load_index[1]),
    .alloc_load_thread  (alloc_load_thread[1]),
    .alloc_load_lsn     (alloc_load_lsn[1]),
    .alloc_store_valid  (alloc_store_valid[1]),
    .alloc_store_index  (alloc_store_index[1]),
    .alloc_store_thread (alloc_store_thread[1]),
    .alloc_store_ssn    (alloc_store_ssn[1]),
    .alloc_store_kind   (alloc_store_kind[1]),
    .load_valid         (load_valid),
    .load_entry         (load_entry),
    .load_thread        (load_thread),
    .load_ssn           (load_ssn),
    .load_chunk         (load_chunk),
    .load_mask          (load_mask),
    .store_valid        (store_valid),
    .store_entry        (store_entry),
    .store_thread       (store_thread),
    .store_lsn          (store_lsn),
    .store_chunk        (store_chunk),
    .store_mask         (store_mask),
    .data_valid         (data_valid),
    .data_entry         (data_entry),
    .data_data          (data_data),
    .data_inject        (data_inject),
    .order_valid        (order_valid),
    .order_line         (order_line),
    .order_threads      (order_threads),
    .commit_lsn         (head_lsn),
    .exempt_enable      (exempt_enable),
    .flush_valid        (slice_flush_valid),
    .flush_thread       (slice_flush_thread),
    .flush_lsn          (slice_flush_lsn),
    .flush_ssn          (slice_flush_ssn),
    .transfer_valid     (transfer_valid),
    .transfer_thread    (transfer_thread),
    .transfer_ssn       (transfer_ssn),
    .transfer_force     (transfer_force),
    .transfer_copy      (transfer_copy),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .forward_found      (slice_forward_found[1]),
    .forward_ssn        (slice_forward_ssn[1]),
    .forward_mask       (slice_forward_folded_mask[1]),
    .forward_cover      (slice_forward_folded_cover[1]),
    .forward_half       (slice_forward_half[1]),
    .forward_data_valid (slice_forward_data_valid[1]),
    .forward_atomic     (slice_forward_atomic[1]),
    .forward_conflict   (slice_forward_conflict[1]),
    .store_hit          (slice_store_hit[1]),
    .order_hit          (slice_order_hit[1]),
    .order_lsn          (slice_order_lsn[1]),
    .load_freed         (load_freed[1]),
    .store_dropped      (store_dropped[1]),
    .store_atomic       (store_atomic[1]),
    .transfer_found     (slice_transfer_found[1]),
    .transfer_index     (slice_transfer_index[1]),
    .transfer_chunk     (slice_transfer_chunk[1]),
    .transfer_mask      (slice_transfer_folded_mask[1]),
    .transfer_half      (slice_transfer_half[1]),
    .transfer_kind      (slice_transfer_kind[1]),
    .transfer_ready     (slice_transfer_ready[1]),
    .transfer_read_copy (slice_transfer_read_copy[1]),
    .copy_data          (slice_copy_data[1]),
    .copy_parity        (slice_copy_parity[1])
  );

  lsq_slice u_slice2 (
    .core_clk           (core_clk),
    .core_reset         (slice_reset),
    .slice_id           (SLICE_W'(2)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (),
    .alloc_load_valid   (alloc_load_valid[2]),
    .alloc_load_index   (alloc_load_index[2]),
    .alloc_load_thread  (alloc_load_thread[2]),
    .alloc_load_lsn     (alloc_load_lsn[2]),
    .alloc_store_valid  (alloc_store_valid[2]),
    .alloc_store_index  (alloc_store_index[2]),
    .alloc_store_thread (alloc_store_thread[2]),
    .alloc_store_ssn    (alloc_store_ssn[2]),
    .alloc_store_kind   (alloc_store_kind[2]),
    .load_valid         (load_valid),
    .load_entry         (load_entry),
    .load_thread        (load_thread),
    .load_ssn           (load_ssn),
    .load_chunk         (load_chunk),
    .load_mask          (load_mask),
    .store_valid        (store_valid),
    .store_entry        (store_entry),
    .store_thread       (store_thread),
    .store_lsn          (store_lsn),
    .store_chunk        (store_chunk),
    .store_mask         (store_mask),
    .data_valid         (data_valid),
    .data_entry         (data_entry),
    .data_data          (data_data),
    .data_inject        (data_inject),
    .order_valid        (order_valid),
    .order_line         (order_line),
    .order_threads      (order_threads),
    .commit_lsn         (head_lsn),
    .exempt_enable      (exempt_enable),
    .flush_valid        (slice_flush_valid),
    .flush_thread       (slice_flush_thread),
    .flush_lsn          (slice_flush_lsn),
    .flush_ssn          (slice_flush_ssn),
    .transfer_valid     (transfer_valid),
    .transfer_thread    (transfer_thread),
    .transfer_ssn       (transfer_ssn),
    .transfer_force     (transfer_force),
    .transfer_copy      (transfer_copy),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .forward_found      (slice_forward_found[2]),
    .forward_ssn        (slice_forward_ssn[2]),
    .forward_mask       (slice_forward_folded_mask[2]),
    .forward_cover      (slice_forward_folded_cover[2]),
    .forward_half       (slice_forward_half[2]),
    .forward_data_valid (slice_forward_data_valid[2]),
    .forward_atomic     (slice_forward_atomic[2]),
    .forward_conflict   (slice_forward_conflict[2]),
    .store_hit          (slice_store_hit[2]),
    .order_hit          (slice_order_hit[2]),
    .order_lsn          (slice_order_lsn[2]),
    .load_freed         (load_freed[2]),
    .store_dropped      (store_dropped[2]),
    .store_atomic       (store_atomic[2]),
    .transfer_found     (slice_transfer_found[2]),
    .transfer_index     (slice_transfer_index[2]),
    .transfer_chunk     (slice_transfer_chunk[2]),
    .transfer_mask      (slice_transfer_folded_mask[2]),
    .transfer_half      (slice_transfer_half[2]),
    .transfer_kind      (slice_transfer_kind[2]),
    .transfer_ready     (slice_transfer_ready[2]),
    .transfer_read_copy (slice_transfer_read_copy[2]),
    .copy_data          (slice_copy_data[2]),
    .copy_parity        (slice_copy_parity[2])
  );

  lsq_slice u_slice3 (
    .core_clk           (core_clk),
    .core_reset         (slice_reset),
    .slice_id           (SLICE_W'(3)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (),
    .alloc_load_valid   (alloc_load_valid[3]),
    .alloc_load_index   (alloc_load_index[3]),
    .alloc_load_thread  (alloc_load_thread[3]),
    .alloc_load_lsn     (alloc_load_lsn[3]),
    .alloc_store_valid  (alloc_store_valid[3]),
    .alloc_store_index  (alloc_store_index[3]),
    .alloc_store_thread (alloc_store_thread[3]),
    .alloc_store_ssn    (alloc_store_ssn[3]),
    .alloc_store_kind   (alloc_store_kind[3]),
    .load_valid         (load_valid),
    .load_entry         (load_entry),
    .load_thread        (load_thread),
    .load_ssn           (load_ssn),
    .load_chunk         (load_chunk),
    .load_mask          (load_mask),
    .store_valid        (store_valid),
    .store_entry        (store_entry),
    .store_thread       (store_thread),
    .store_lsn          (store_lsn),
    .store_chunk        (store_chunk),
    .store_mask         (store_mask),
    .data_valid         (data_valid),
    .data_entry         (data_entry),
    .data_data          (data_data),
    .data_inject        (data_inject),
    .order_valid        (order_valid),
    .order_line         (order_line),
    .order_threads      (order_threads),
    .commit_lsn         (head_lsn),
    .exempt_enable      (exempt_enable),
    .flush_valid        (slice_flush_valid),
    .flush_thread       (slice_flush_thread),
    .flush_lsn          (slice_flush_lsn),
    .flush_ssn          (slice_flush_ssn),
    .transfer_valid     (transfer_valid),
    .transfer_thread    (transfer_thread),
    .transfer_ssn       (transfer_ssn),
    .transfer_force     (transfer_force),
    .transfer_copy      (transfer_copy),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .forward_found      (slice_forward_found[3]),
    .forward_ssn        (slice_forward_ssn[3]),
    .forward_mask       (slice_forward_folded_mask[3]),
    .forward_cover      (slice_forward_folded_cover[3]),
    .forward_half       (slice_forward_half[3]),
    .forward_data_valid (slice_forward_data_valid[3]),
    .forward_atomic     (slice_forward_atomic[3]),
    .forward_conflict   (slice_forward_conflict[3]),
    .store_hit          (slice_store_hit[3]),
    .order_hit          (slice_order_hit[3]),
    .order_lsn          (slice_order_lsn[3]),
    .load_freed         (load_freed[3]),
    .store_dropped      (store_dropped[3]),
    .store_atomic       (store_atomic[3]),
    .transfer_found     (slice_transfer_found[3]),
    .transfer_index     (slice_transfer_index[3]),
    .transfer_chunk     (slice_transfer_chunk[3]),
    .transfer_mask      (slice_transfer_folded_mask[3]),
    .transfer_half      (slice_transfer_half[3]),
    .transfer_kind      (slice_transfer_kind[3]),
    .transfer_ready     (slice_transfer_ready[3]),
    .transfer_read_copy (slice_transfer_read_copy[3]),
    .copy_data          (slice_copy_data[3]),
    .copy_parity        (slice_copy_parity[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SLICE READS IN BYTE LANES
  // A slice sends one half word per memory copy and folds its byte masks onto one half,
  // because no access crosses the middle of its chunk. The half word is repeated in both
  // halves of the lanes, where the masks pick the bytes, and each repeated 16-bit group
  // keeps its parity bit. A transfer takes the copy that it read.
  localparam int HALF_BYTES = MASK_W / 2;
  localparam int HALF_W = DATA_W / 2;
  localparam int HALF_PARITY_W = PARITY_W / 2;

  function automatic logic [MASK_W-1:0] unfolded(input logic [HALF_BYTES-1:0] mask, input logic upper);
    return upper ? {mask, {HALF_BYTES{1'b0}}} : {{HALF_BYTES{1'b0}}, mask};
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : slice_lanes
    for (genvar p = 0; p < 2; p++) begin : port
      logic [HALF_W-1:0]        transfer_half_data;
      logic [HALF_PARITY_W-1:0] transfer_half_parity;

      assign slice_forward_mask[s][MASK_W*p +: MASK_W] =
        unfolded(slice_forward_folded_mask[s][HALF_BYTES*p +: HALF_BYTES], slice_forward_half[s][p]);
      assign slice_forward_cover[s][MASK_W*p +: MASK_W] =
        unfolded(slice_forward_folded_cover[s][HALF_BYTES*p +: HALF_BYTES], slice_forward_half[s][p]);
      assign slice_forward_data[s][DATA_W*p +: DATA_W] = {2{slice_copy_data[s][HALF_W*p +: HALF_W]}};
      assign slice_forward_parity[s][PARITY_W*p +: PARITY_W] = {2{slice_copy_parity[s][HALF_PARITY_W*p +: HALF_PARITY_W]}};

      assign transfer_half_data = slice_transfer_read_copy[s][p] ? slice_copy_data[s][HALF_W +: HALF_W]
                                                                 : slice_copy_data[s][0 +: HALF_W];
      assign transfer_half_parity = slice_transfer_read_copy[s][p] ? slice_copy_parity[s][HALF_PARITY_W +: HALF_PARITY_W]
                                                                   : slice_copy_parity[s][0 +: HALF_PARITY_W];
      assign slice_transfer_mask[s][MASK_W*p +: MASK_W] =
        unfolded(slice_transfer_folded_mask[s][HALF_BYTES*p +: HALF_BYTES], slice_transfer_half[s][p]);
      assign slice_transfer_data[s][DATA_W*p +: DATA_W] = {2{transfer_half_data}};
      assign slice_transfer_parity[s][PARITY_W*p +: PARITY_W] = {2{transfer_half_parity}};
    end
  end

  // FORWARDING MERGE AND RESULT FIFOS
  logic [1:0]                             check_valid;
  logic [2*THREAD_W-1:0]                  check_thread;
  logic [2*CHUNK_W-1:0]                   check_chunk;
  logic [2*MASK_W-1:0]                    check_mask;
  logic [1:0]                             check_hit;

  lsq_forward_merge u_forward_merge (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .core_reset_next  (core_reset_sync),
    .scan_en          (scan_en),
    .flush_done       (flush_done),
    .flush_done_threads (flush_done_threads),
    .flush_done_thread (flush_thread_q),
    .flush_done_lsn   (flush_lsn_q),
    .load_addr_ready  (load_addr_ready),
    .load_taken       (load_taken),
    .load_valid       (load_valid),
    .load_entry       (load_entry),
    .load_thread      (load_thread),
    .load_lsn         (load_lsn),
    .load_chunk       (load_chunk),
    .load_mask        (load_mask),
    .load_retry       (load_retry),
    .slice_found      (slice_forward_found),
    .slice_ssn        (slice_forward_ssn),
    .slice_mask       (slice_forward_mask),
    .slice_cover      (slice_forward_cover),
    .slice_data       (slice_forward_data),
    .slice_parity     (slice_forward_parity),
    .slice_data_valid (slice_forward_data_valid),
    .slice_atomic     (slice_forward_atomic),
    .slice_conflict   (slice_forward_conflict),
    .check_valid      (check_valid),
    .check_thread     (check_thread),
    .check_chunk      (check_chunk),
    .check_mask       (check_mask),
    .check_hit        (check_hit),
    .forward_valid    (forward_valid),
    .forward_ready    (forward_ready),
    .forward_entry    (forward_entry),
    .forward_thread   (forward_thread),
    .forward_lsn      (forward_lsn),
    .forward_data     (forward_data),
    .forward_mask     (forward_mask),
    .forward_retry    (forward_retry)
  );

  // VIOLATIONS, TRAPS AND THE COMMIT HOLD

  lsq_violation u_violation (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .flush_done_threads  (flush_done_threads),
    .flush_done_lsn      (flush_lsn_q),
    .flush_done_ssn      (flush_ssn_q),
    .commit_offer_q      (commit_offer_q),
    .commit_done         (commit_done),
    .commit_thread_q     (commit_thread_q),
    .commit_lsn_q        (commit_lsn_q),
    .commit_ssn_q        (commit_ssn_q),
    .commit_open         (commit_open),
    .head_lsn            (head_lsn),
    .head_ssn            (head_ssn),
    .order_tail          (order_tail),
    .order_reported      (order_reported),
    .load_trap           (load_trap),
    .load_thread         (load_thread),
    .load_lsn            (load_lsn),
    .store_valid         (store_valid),
    .store_trap          (store_trap),
    .store_thread        (store_thread),
    .store_ssn           (store_ssn),
    .store_lsn           (store_lsn),
    .slice_store_hit     (slice_store_hit),
    .slice_order_hit     (slice_order_hit),
    .slice_order_lsn     (slice_order_lsn),
    .report_push         (report_push),
    .report_thread       (report_thread),
    .report_kind         (report_kind),
    .report_lsn          (report_lsn),
    .report_ssn          (report_ssn),
    .report_pop          (report_pop),
    .report_taken        (report_taken),
    .report_flushed      (report_flushed)
  );

  // ORDERING SEQUENCER
  logic                                   drain_room;
  logic                                   drain_fire;

  assign drain_fire = drain_valid && drain_ready;

  lsq_order_seq u_order_seq (
    .core_clk       (core_clk),
    .core_reset     (order_reset),
    .snoop_valid    (snoop_valid),
    .snoop_ready    (snoop_ready),
    .snoop_line     (snoop_line),
    .drain_fire     (drain_fire),
    .drain_line     (drain_addr[CHUNK_W-1:CHUNK_W-LINE_W]),
    .drain_thread   (drain_thread),
    .drain_room     (drain_room),
    .order_valid    (order_valid),
    .order_line     (order_line),
    .order_threads  (order_threads),
    .order_tail     (order_tail),
    .order_reported (order_reported)
  );

  // COMMITTED-STORE BUFFER
  // The buffer clears its drain register one edge into the reset, so the port is
  // masked by a reset copy of its own from the first edge.
  logic                                   buffer_drain_valid;

  assign drain_valid = buffer_drain_valid && !drain_closed;

  lsq_csb u_csb (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .commit_ssn      (head_ssn),
    .combine_enable  (combine_enable),
    .parity_error    (parity_error),
    .transfer_valid  (transfer_valid),
    .transfer_thread (transfer_thread),
    .transfer_ssn    (transfer_ssn),
    .transfer_force  (transfer_force),
    .transfer_copy   (transfer_copy),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .slice_found     (slice_transfer_found),
    .slice_index     (slice_transfer_index),
    .slice_chunk     (slice_transfer_chunk),
    .slice_mask      (slice_transfer_mask),
    .slice_kind      (slice_transfer_kind),
    .slice_data      (slice_transfer_data),
    .slice_parity    (slice_transfer_parity),
    .slice_ready     (slice_transfer_ready),
    .slice_read_copy (slice_transfer_read_copy),
    .check_valid     (check_valid),
    .check_thread    (check_thread),
    .check_chunk     (check_chunk),
    .check_mask      (check_mask),
    .check_hit       (check_hit),
    .atomic_pending  (atomic_pending),
    .drain_valid     (buffer_drain_valid),
    .drain_ready     (drain_ready),
    .drain_addr      (drain_addr),
    .drain_mask      (drain_mask),
    .drain_data      (drain_data),
    .drain_kind      (drain_kind),
    .drain_thread    (drain_thread),
    .drain_poison    (drain_poison),
    .drain_room      (drain_room)
  );

endmodule
