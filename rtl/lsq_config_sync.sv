// Carries the ring registers to the core clock and the error count back.
module lsq_config_sync
  import lsq_pkg::*;
(
  // RING SIDE
  input  logic                    ring_clk,
  input  logic                    ring_reset,
  input  logic [THREADS*9-1:0]    ring_load_limit,
  input  logic [THREADS*8-1:0]    ring_store_limit,
  input  logic                    ring_combine_enable,
  input  logic                    ring_changed,
  output logic [15:0]             ring_parity_errors,

  // CORE SIDE
  input  logic                    core_clk,
  input  logic                    config_reset,      // ring reset synchronized to core_clk
  output logic [THREADS*9-1:0]    core_load_limit,
  output logic [THREADS*8-1:0]    core_store_limit,
  output logic                    core_combine_enable,
  input  logic                    core_reset,
  input  logic                    parity_error       // pulse per error, core clock
);

endmodule
