// Reset synchronizer: asynchronous low-active pin to a synchronous high-active reset.
module lsq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,      // holds the reset inactive during scan test
  output logic reset
);

  logic reset_first;
  logic reset_second;

  always_ff @(posedge clk) begin
    reset_first <= ~rst_n;
    reset_second <= reset_first;
  end

  assign reset = reset_second & ~test_mode;

endmodule
