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
  input  logic [8:0]                    scan_in,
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

endmodule
