// Ordering queue: line snoops and drain searches into the one ordering-search port.
module lsq_order_seq
  import lsq_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,

  // SNOOP PORT
  input  logic                          snoop_valid,
  output logic                          snoop_ready,       // registered
  input  logic [LINE_W-1:0]             snoop_line,

  // DRAINS FROM THE BUFFER
  input  logic                          drain_fire,        // a drain transfers at this edge
  input  logic [LINE_W-1:0]             drain_line,
  input  logic [THREAD_W-1:0]           drain_thread,
  output logic                          drain_room,        // registered: room for a drain search next cycle

  // SEARCH TO THE SLICES
  output logic                          order_valid,       // registered, edge 1 of the search
  output logic [LINE_W-1:0]             order_line,
  output logic [THREADS-1:0]            order_threads,

  // COMMIT HOLD COUNTS
  output logic [7:0]                    order_tail,        // searches queued, including this edge's
  output logic [7:0]                    order_reported     // searches whose hits are in the violation records
);

endmodule
