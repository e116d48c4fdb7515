// One slice of the load-store queue: load queue, store queue and store data.
module lsq_slice
  import lsq_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_reset,                      // synchronous, from the top's reset register
  input  logic [SLICE_W-1:0]                   slice_id,
  input  logic                                 scan_en,
  input  logic [7:0]                           scan_in,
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
  input  logic [2*PARITY_W-1:0]                data_parity,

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
  output logic [2*MASK_W-1:0]                  forward_mask,                    // bytes of the chosen store
  output logic [2*MASK_W-1:0]                  forward_cover,                   // load bytes written by any older store
  output logic [2*DATA_W-1:0]                  forward_data,
  output logic [2*PARITY_W-1:0]                forward_parity,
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
  output logic [2*MASK_W-1:0]                  transfer_mask,
  output logic [2*KIND_W-1:0]                  transfer_kind,
  output logic [2*DATA_W-1:0]                  transfer_data,
  output logic [2*PARITY_W-1:0]                transfer_parity,
  output logic [1:0]                           transfer_ready,                  // address and data were both valid
  output logic [1:0]                           transfer_read_copy
);

endmodule
