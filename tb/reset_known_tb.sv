// Holds lsq_top in reset with idle inputs and checks that no control output is unknown.
`timescale 1ns/1ps
module reset_known_tb;
  import lsq_pkg::*;

  // Core edges with both reset pins low, and edges after they rise
  int reset_edges = 60;
  int run_edges = 200;

  // Core edges after the pins fall before the check starts: two synchronizer stages and the ready
  // registers on the core clock, and three edges of the ten times slower ring clock.
  int settle_edges = 40;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // CONTROL OUTPUTS
  logic [THREADS-1:0] dispatch_ready;
  logic [3:0] dispatch_load_free;
  logic [3:0] dispatch_store_free;
  logic [1:0] load_addr_ready;
  logic [1:0] store_addr_ready;
  logic [1:0] store_data_ready;
  logic [1:0] forward_valid;
  logic [THREADS-1:0] commit_ready;
  logic [THREADS-1:0] flush_ready;
  logic violation_valid;
  logic drain_valid;
  logic snoop_ready;
  logic ring_out_valid;

  // DESIGN
  // Handshake inputs are idle and consumers ready; every data input is left open, so it reads as
  // unknown.
  lsq_top dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .dispatch_valid      (1'b0),
    .dispatch_op_valid   (4'b0),
    .dispatch_ready      (dispatch_ready),
    .dispatch_load_free  (dispatch_load_free),
    .dispatch_store_free (dispatch_store_free),
    .load_addr_valid     (2'b0),
    .load_addr_ready     (load_addr_ready),
    .store_addr_valid    (2'b0),
    .store_addr_ready    (store_addr_ready),
    .store_data_valid    (2'b0),
    .store_data_ready    (store_data_ready),
    .forward_valid       (forward_valid),
    .forward_ready       (2'b11),
    .commit_valid        (1'b0),
    .commit_ready        (commit_ready),
    .flush_valid         (1'b0),
    .flush_ready         (flush_ready),
    .violation_valid     (violation_valid),
    .violation_ready     (1'b1),
    .drain_valid         (drain_valid),
    .drain_ready         (1'b1),
    .snoop_valid         (1'b0),
    .snoop_ready         (snoop_ready),
    .ring_in_valid       (1'b0),
    .ring_out_valid      (ring_out_valid)
  );

  // CLOCKS
  // Core at 1093.75 MHz, ring at 100 MHz
  always #0.457143 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // CHECK
  // Each output's first unknown edge, in reset and after it
  string names [13] = '{"dispatch_ready", "dispatch_load_free", "dispatch_store_free", "load_addr_ready",
                        "store_addr_ready", "store_data_ready", "forward_valid", "commit_ready", "flush_ready",
                        "violation_valid", "drain_valid", "snoop_ready", "ring_out_valid"};
  int first_unknown [2][13];
  int failures = 0;

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(dispatch_ready);
      1: return $isunknown(dispatch_load_free);
      2: return $isunknown(dispatch_store_free);
      3: return $isunknown(load_addr_ready);
      4: return $isunknown(store_addr_ready);
      5: return $isunknown(store_data_ready);
      6: return $isunknown(forward_valid);
      7: return $isunknown(commit_ready);
      8: return $isunknown(flush_ready);
      9: return $isunknown(violation_valid);
      10: return $isunknown(drain_valid);
      11: return $isunknown(snoop_ready);
      default: return $isunknown(ring_out_valid);
    endcase
  endfunction

  string window [2] = '{"in_reset", "after_reset"};

  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("run_edges=%d", run_edges));
    void'($value$plusargs("settle_edges=%d", settle_edges));
    foreach (first_unknown[phase, index]) begin
      first_unknown[phase][index] = -1;
    end

    // Outputs are read in the low phase after each core edge.
    for (int edge_count = 1; edge_count <= reset_edges + run_edges; edge_count++) begin
      int phase;
      @(posedge core_clk);
      if (edge_count == reset_edges) begin
        core_rst_n <= 1'b1;
        ring_rst_n <= 1'b1;
      end
      @(negedge core_clk);
      if (edge_count < settle_edges) begin
        continue;
      end
      phase = edge_count > reset_edges;
      for (int index = 0; index < 13; index++) begin
        if (first_unknown[phase][index] < 0 && unknown(index)) begin
          first_unknown[phase][index] = edge_count;
        end
      end
    end

    for (int phase = 0; phase < 2; phase++) begin
      for (int index = 0; index < 13; index++) begin
        string name;
        name = {window[phase], ".", names[index]};
        while (name.len() < 32) begin
          name = {name, " "};
        end
        if (first_unknown[phase][index] < 0) begin
          $display("PASS  %s known at every edge", name);
        end else begin
          $display("FAIL  %s unknown at core edge %0d", name, first_unknown[phase][index]);
          failures++;
        end
      end
    end
    $display("NOTE  after reset: dispatch_ready %b, load_addr_ready %b, store_addr_ready %b, commit_ready %b, snoop_ready %b",
             dispatch_ready, load_addr_ready, store_addr_ready, commit_ready, snoop_ready);
    $display("reset_known: edges %0d to %0d in reset, %0d to %0d after it, %0d failed", settle_edges, reset_edges,
             reset_edges + 1, reset_edges + run_edges, failures);
    if (failures != 0) begin
      $error("reset_known: %0d outputs unknown", failures);
    end
    $finish;
  end

endmodule
