// Configuration ring node and its registers, on the ring clock.
module lsq_ring_node
  import lsq_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_reset,
  input  logic                    ring_in_valid,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [15:0]             ring_out_data,

  // REGISTERS
  output logic [THREADS*9-1:0]    load_limit,
  output logic [THREADS*8-1:0]    store_limit,
  output logic                    combine_enable,
  output logic                    config_changed,    // pulse after a write
  input  logic [15:0]             parity_errors      // from the core side, already synchronized
);

endmodule
