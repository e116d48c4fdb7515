// Sizes and field widths shared by every unit of the load-store queue.
package lsq_pkg;

  // SIZES
  localparam int THREADS = 4;
  localparam int SLICES = 4;
  localparam int LOAD_ENTRIES = 64;          // per slice, set by trial synthesis
  localparam int STORE_ENTRIES = 32;         // per slice
  localparam int CSB_ENTRIES = 64;
  localparam int ORDER_QUEUE_ENTRIES = 8;
  localparam int RESULT_FIFO_ENTRIES = 10;
  localparam int WRITE_QUEUE_ENTRIES = 4;

  // FIELD WIDTHS
  localparam int THREAD_W = 2;
  localparam int SLICE_W = 2;
  localparam int LOAD_INDEX_W = 6;
  localparam int STORE_INDEX_W = 5;
  localparam int LOAD_ENTRY_W = LOAD_INDEX_W + SLICE_W;
  localparam int STORE_ENTRY_W = STORE_INDEX_W + SLICE_W;
  localparam int LSN_W = 10;
  localparam int SSN_W = 9;
  localparam int EPOCH_W = 2;
  localparam int ADDR_W = 44;
  localparam int CHUNK_W = 40;
  localparam int LINE_W = 38;
  localparam int MASK_W = 16;
  localparam int DATA_W = 128;
  localparam int PARITY_W = 8;
  localparam int KIND_W = 2;

  // STORE KINDS
  localparam logic [KIND_W-1:0] KIND_STORE = 2'd0;
  localparam logic [KIND_W-1:0] KIND_SWAP = 2'd1;
  localparam logic [KIND_W-1:0] KIND_TAS = 2'd2;

  // ACCESS SIZES
  localparam logic [1:0] SIZE_BYTE = 2'd0;
  localparam logic [1:0] SIZE_HALF = 2'd1;
  localparam logic [1:0] SIZE_WORD = 2'd2;
  localparam logic [1:0] SIZE_DOUBLE = 2'd3;

  // VIOLATION KINDS
  localparam logic [1:0] VIOLATION_ORDER = 2'd0;
  localparam logic [1:0] VIOLATION_STORE = 2'd1;
  localparam logic [1:0] VIOLATION_LOAD_TRAP = 2'd2;
  localparam logic [1:0] VIOLATION_STORE_TRAP = 2'd3;
  localparam logic [7:0] TRAP_NOT_ALIGNED = 8'h07;

  // SEQUENCE NUMBER ORDER
  // Sequence numbers wrap; in-flight counts stay below half the range.
  function automatic logic lsn_before(input logic [LSN_W-1:0] a, input logic [LSN_W-1:0] b);
    logic [LSN_W-1:0] difference;
    difference = a - b;
    return difference[LSN_W-1];
  endfunction

  function automatic logic ssn_before(input logic [SSN_W-1:0] a, input logic [SSN_W-1:0] b);
    logic [SSN_W-1:0] difference;
    difference = a - b;
    return difference[SSN_W-1];
  endfunction

  // ACCESS BYTES
  function automatic logic [MASK_W-1:0] byte_mask(input logic [3:0] offset, input logic [1:0] size);
    logic [MASK_W-1:0] bytes;
    case (size)
      SIZE_BYTE: bytes = 16'h0001;
      SIZE_HALF: bytes = 16'h0003;
      SIZE_WORD: bytes = 16'h000f;
      default: bytes = 16'h00ff;
    endcase
    return bytes << offset;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic misaligned(input logic [3:0] offset, input logic [1:0] size);
    case (size)
      SIZE_BYTE: return 1'b0;
      SIZE_HALF: return offset[0];
      SIZE_WORD: return |offset[1:0];
      default: return |offset[2:0];
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ODD PARITY PER 16-BIT GROUP
  function automatic logic [PARITY_W-1:0] odd_parity(input logic [DATA_W-1:0] data);
    logic [PARITY_W-1:0] parity;
    for (int group = 0; group < PARITY_W; group++) begin
      parity[group] = ~^data[16*group +: 16];
    end
    return parity;
  endfunction

endpackage
