// Committed-store buffer: transfers from the slices, write-combining and drain.
module lsq_csb
  import lsq_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,

  // COMMIT HEADS AND CONFIGURATION
  input  logic [THREADS*SSN_W-1:0]              commit_ssn,        // store commit head per thread
  input  logic                                  combine_enable,
  output logic                                  parity_error,      // one pulse per error seen

  // TRANSFER REQUESTS TO THE SLICES (registered)
  output logic [1:0]                            transfer_valid,
  output logic [2*THREAD_W-1:0]                 transfer_thread,
  output logic [2*SSN_W-1:0]                    transfer_ssn,
  output logic [1:0]                            transfer_force,
  output logic [1:0]                            transfer_copy,
  output logic [1:0]                            release_valid,
  output logic [2*STORE_ENTRY_W-1:0]            release_entry,

  // TRANSFER RESULTS FROM THE FOUR SLICES
  input  logic [SLICES*2-1:0]                   slice_found,
  input  logic [SLICES*2*STORE_INDEX_W-1:0]     slice_index,
  input  logic [SLICES*2*CHUNK_W-1:0]           slice_chunk,
  input  logic [SLICES*2*MASK_W-1:0]            slice_mask,
  input  logic [SLICES*2*KIND_W-1:0]            slice_kind,
  input  logic [SLICES*2*DATA_W-1:0]            slice_data,
  input  logic [SLICES*2*PARITY_W-1:0]          slice_parity,
  input  logic [SLICES*2-1:0]                   slice_ready,
  input  logic [SLICES*2-1:0]                   slice_read_copy,

  // FORWARDING CHECK (hit registered one edge after the request)
  input  logic [1:0]                            check_valid,
  input  logic [2*THREAD_W-1:0]                 check_thread,
  input  logic [2*CHUNK_W-1:0]                  check_chunk,
  input  logic [2*MASK_W-1:0]                   check_mask,
  output logic [1:0]                            check_hit,

  // ATOMICS WAITING TO DRAIN
  output logic [THREADS-1:0]                    atomic_pending,

  // DRAIN PORT
  output logic                                  drain_valid,
  input  logic                                  drain_ready,
  output logic [CHUNK_W-1:0]                    drain_addr,
  output logic [MASK_W-1:0]                     drain_mask,
  output logic [DATA_W-1:0]                     drain_data,
  output logic [KIND_W-1:0]                     drain_kind,
  output logic [THREAD_W-1:0]                   drain_thread,
  output logic                                  drain_poison,
  input  logic                                  drain_room         // from the ordering queue
);

endmodule
