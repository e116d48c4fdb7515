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
  input  logic [1:0]              ring_inject,
  input  logic                    ring_changed,
  output logic [15:0]             ring_parity_errors,

  // CORE SIDE
  input  logic                    core_clk,
  input  logic                    config_reset,      // ring reset synchronized to core_clk
  output logic [THREADS*9-1:0]    core_load_limit,
  output logic [THREADS*8-1:0]    core_store_limit,
  output logic                    core_combine_enable,
  output logic [1:0]              core_inject,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    core_reset,        // not used, a core reset keeps the configuration and the count
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    parity_error       // pulse per error, core clock
);

  localparam logic [8:0] LOAD_LIMIT_RESET = 9'(4 * LOAD_ENTRIES);
  localparam logic [7:0] STORE_LIMIT_RESET = 8'(SLICES * STORE_ENTRIES);

  // CONFIGURATION, RING SIDE
  logic                    config_request;
  logic                    config_acknowledge;
  logic                    config_acknowledge_ring;
  logic                    config_busy;
  logic                    config_pending;      // a write arrived while a transfer was in flight
  logic [THREADS*9-1:0]    held_load_limit;
  logic [THREADS*8-1:0]    held_store_limit;
  logic                    held_combine_enable;
  logic [1:0]              held_inject;

  lsq_sync u_config_acknowledge_sync (
    .clk (ring_clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_ring)
  );

  assign config_busy = config_request ^ config_acknowledge_ring;

  // The held copy is reset with the request so that a transfer caught by
  // the ring reset still delivers the defaults to the core side.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request <= 1'b0;
      config_pending <= 1'b0;
      held_load_limit <= {THREADS{LOAD_LIMIT_RESET}};
      held_store_limit <= {THREADS{STORE_LIMIT_RESET}};
      held_combine_enable <= 1'b1;
      held_inject <= 2'b00;
    end else if (~config_busy & (config_pending | ring_changed)) begin
      config_request <= ~config_request;
      config_pending <= 1'b0;
      held_load_limit <= ring_load_limit;
      held_store_limit <= ring_store_limit;
      held_combine_enable <= ring_combine_enable;
      held_inject <= ring_inject;
    end else if (ring_changed) begin
      config_pending <= 1'b1;
    end
  end

  // CONFIGURATION, CORE SIDE
  logic config_request_core;

  lsq_sync u_config_request_sync (
    .clk (core_clk),
    .d   (config_request),
    .q   (config_request_core)
  );

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      config_acknowledge <= 1'b0;
      core_load_limit <= {THREADS{LOAD_LIMIT_RESET}};
      core_store_limit <= {THREADS{STORE_LIMIT_RESET}};
      core_combine_enable <= 1'b1;
      core_inject <= 2'b00;
    end else if (config_request_core != config_acknowledge) begin
      config_acknowledge <= config_request_core;
      core_load_limit <= held_load_limit;
      core_store_limit <= held_store_limit;
      core_combine_enable <= held_combine_enable;
      core_inject <= held_inject;
    end
  end

  // PARITY ERROR COUNT
  logic [15:0] error_count;

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      error_count <= 16'd0;
    end else if (parity_error & (error_count != 16'hffff)) begin
      error_count <= error_count + 16'd1;
    end
  end

  // ERROR COUNT TRANSFER, CORE SIDE
  // The count is sent again after every acknowledge, so the ring copy
  // follows it without a change flag.
  logic        count_request;
  logic        count_acknowledge;
  logic        count_acknowledge_core;
  logic [15:0] held_error_count;

  lsq_sync u_count_acknowledge_sync (
    .clk (core_clk),
    .d   (count_acknowledge),
    .q   (count_acknowledge_core)
  );

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      count_request <= 1'b0;
      held_error_count <= 16'd0;
    end else if (count_request == count_acknowledge_core) begin
      count_request <= ~count_request;
      held_error_count <= error_count;
    end
  end

  // ERROR COUNT TRANSFER, RING SIDE
  logic count_request_ring;

  lsq_sync u_count_request_sync (
    .clk (ring_clk),
    .d   (count_request),
    .q   (count_request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      count_acknowledge <= 1'b0;
      ring_parity_errors <= 16'd0;
    end else if (count_request_ring != count_acknowledge) begin
      count_acknowledge <= count_request_ring;
      ring_parity_errors <= held_error_count;
    end
  end

endmodule
