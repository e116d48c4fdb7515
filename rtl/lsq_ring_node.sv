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
  output logic [1:0]              inject,            // parity inject per store-data copy
  output logic                    config_changed,    // pulse after a write
  input  logic [15:0]             parity_errors      // from the core side, already synchronized
);

  // HEADER OPS AND REGISTER NUMBERS
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_DONE = 2'd3;

  localparam int REG_LOAD_LIMIT = 0;
  localparam int REG_STORE_LIMIT = 4;
  localparam logic [7:0] REG_CONTROL = 8'd8;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'd9;
  localparam logic [7:0] REG_INJECT = 8'd10;

  localparam logic [8:0] LOAD_LIMIT_RESET = 9'(4 * LOAD_ENTRIES);
  localparam logic [7:0] STORE_LIMIT_RESET = 8'(SLICES * STORE_ENTRIES);

  // HEADER FIELDS
  logic [1:0] header_op;
  logic [5:0] header_hops;
  logic [7:0] header_register;

  assign header_op = ring_in_data[15:14];
  assign header_hops = ring_in_data[13:8];
  assign header_register = ring_in_data[7:0];

  // FRAME STATE
  logic       data_expected;      // the next word is the data word of a frame
  logic       frame_read;
  logic       frame_write;
  logic [7:0] frame_register;
  logic       header_execute;

  assign header_execute = ~data_expected & (header_hops == 6'd0) & ((header_op == OP_READ) | (header_op == OP_WRITE));

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      data_expected <= 1'b0;
      frame_read <= 1'b0;
      frame_write <= 1'b0;
    end else if (ring_in_valid) begin
      data_expected <= ~data_expected;
      frame_read <= header_execute & (header_op == OP_READ);
      frame_write <= header_execute & (header_op == OP_WRITE);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid & ~data_expected) begin
      frame_register <= header_register;
    end
  end

  // REGISTER WRITE
  // A limit above the hardware size is stored as that size, so that the upper bits of the
  // word are not lost before the clamp.
  logic register_write;

  assign register_write = ring_in_valid & data_expected & frame_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      load_limit <= {THREADS{LOAD_LIMIT_RESET}};
      store_limit <= {THREADS{STORE_LIMIT_RESET}};
      combine_enable <= 1'b1;
      inject <= 2'b00;
    end else if (register_write) begin
      for (int t = 0; t < THREADS; t++) begin
        if (frame_register == 8'(REG_LOAD_LIMIT + t)) begin
          load_limit[9*t +: 9] <= ring_in_data > 16'(LOAD_LIMIT_RESET) ? LOAD_LIMIT_RESET : ring_in_data[8:0];
        end
        if (frame_register == 8'(REG_STORE_LIMIT + t)) begin
          store_limit[8*t +: 8] <= ring_in_data > 16'(STORE_LIMIT_RESET) ? STORE_LIMIT_RESET : ring_in_data[7:0];
        end
      end
      if (frame_register == REG_CONTROL) begin
        combine_enable <= ring_in_data[0];
      end
      if (frame_register == REG_INJECT) begin
        inject <= ring_in_data[1:0];
      end
    end
  end

  // REGISTER READ
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    for (int t = 0; t < THREADS; t++) begin
      if (frame_register == 8'(REG_LOAD_LIMIT + t)) begin
        read_value = 16'(load_limit[9*t +: 9]);
      end
      if (frame_register == 8'(REG_STORE_LIMIT + t)) begin
        read_value = 16'(store_limit[8*t +: 8]);
      end
    end
    if (frame_register == REG_CONTROL) begin
      read_value = 16'(combine_enable);
    end
    if (frame_register == REG_PARITY_ERRORS) begin
      read_value = parity_errors;
    end
    if (frame_register == REG_INJECT) begin
      read_value = 16'(inject);
    end
  end

  // OUTGOING WORD
  logic [15:0] word_out;

  always_comb begin
    word_out = ring_in_data;
    if (data_expected) begin
      if (frame_read) begin
        word_out = read_value;
      end
    end else if (header_hops != 6'd0) begin
      word_out[13:8] = header_hops - 6'd1;
    end else if (header_execute) begin
      word_out[15:14] = OP_DONE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      config_changed <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      config_changed <= register_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_out_data <= word_out;
    end
  end

endmodule
