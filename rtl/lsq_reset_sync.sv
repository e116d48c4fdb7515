// Reset synchronizer: asynchronous low-active pin to a synchronous high-active reset.
module lsq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,      // holds the reset inactive during scan test
  output logic reset
);

endmodule
