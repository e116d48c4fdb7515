// A stand-in for lsq_top whose drain_valid comes from a register that no reset clears.
module lsq_top
  import lsq_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic               dispatch_valid,
  input  logic [3:0]         dispatch_op_valid,
  output logic [THREADS-1:0] dispatch_ready,
  output logic [3:0]         dispatch_load_free,
  output logic [3:0]         dispatch_store_free,
  input  logic [1:0]         load_addr_valid,
  output logic [1:0]         load_addr_ready,
  input  logic [1:0]         store_addr_valid,
  output logic [1:0]         store_addr_ready,
  input  logic [1:0]         store_data_valid,
  output logic [1:0]         store_data_ready,
  output logic [1:0]         forward_valid,
  input  logic [1:0]         forward_ready,
  input  logic               commit_valid,
  output logic [THREADS-1:0] commit_ready,
  input  logic               flush_valid,
  output logic [THREADS-1:0] flush_ready,
  output logic               violation_valid,
  input  logic               violation_ready,
  output logic               drain_valid,
  input  logic               drain_ready,
  input  logic               snoop_valid,
  output logic               snoop_ready,
  input  logic               ring_in_valid,
  output logic               ring_out_valid
);

  logic ready;
  logic pending;

  always_ff @(posedge core_clk) begin
    ready <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (drain_ready) begin
      pending <= pending;
    end
  end

  assign dispatch_ready = {THREADS{ready}};
  assign dispatch_load_free = {4{ready}};
  assign dispatch_store_free = {4{ready}};
  assign load_addr_ready = {2{ready}};
  assign store_addr_ready = {2{ready}};
  assign store_data_ready = {2{ready}};
  assign forward_valid = 2'b00;
  assign commit_ready = {THREADS{ready}};
  assign flush_ready = {THREADS{ready}};
  assign violation_valid = 1'b0;
  assign drain_valid = pending;
  assign snoop_ready = ready;
  assign ring_out_valid = 1'b0;

endmodule
