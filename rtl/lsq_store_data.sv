// Store data of one slice: the write queue and two copies of the data memory.
module lsq_store_data
  import lsq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic                                 scan_en,

  // STORE-DATA PORTS
  input  logic [1:0]                           write_valid,          // store entry owned by this slice
  input  logic [1:0][STORE_INDEX_W-1:0]        write_index,
  input  logic [1:0][DATA_W-1:0]               write_data,
  input  logic [1:0][PARITY_W-1:0]             write_parity,
  input  logic [STORE_ENTRIES-1:0]             dropped,              // registered flush drop mask
  input  logic [1:0]                           inject,               // invert group 0 parity per copy

  // MEMORY WRITE
  output logic                                 written_valid,
  output logic [STORE_INDEX_W-1:0]             written_index,

  // READ PORTS, ONE PER COPY
  input  logic [1:0]                           read_enable,
  input  logic [1:0][STORE_INDEX_W-1:0]        read_address,
  output logic [1:0][PARITY_W+DATA_W-1:0]      read_data             // {parity, data}
);

  localparam int SLOTS = WRITE_QUEUE_ENTRIES;
  localparam int BANKS = 3;
  localparam int BANK_W = 46;
  localparam int WORD_W = PARITY_W + DATA_W;

  // WRITE QUEUE
  // Pointers are two bits wide, so the queue must hold four slots. A slot stays in
  // the queue after a flush cancels it and leaves at its turn without a write,
  // so that the queue empties at one slot a cycle as the top counts it.
  logic [1:0]                                  head;
  logic [2:0]                                  count;
  logic [1:0]                                  tail;
  logic                                        pop;
  logic [3:0]                                  occupancy;
  logic [SLOTS-1:0]                            live;
  logic [SLOTS-1:0][STORE_INDEX_W-1:0]         slot_index;
  logic [SLOTS-1:0][WORD_W-1:0]                slot_word;

  assign tail = head + count[1:0];
  assign pop = count != 3'd0;
  assign occupancy = 4'(count) + 4'(write_valid[0]) + 4'(write_valid[1]) - 4'(pop);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + 2'(pop);
      count <= occupancy[2:0];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic                        take_first;
    logic                        take_second;
    logic                        from_port1;
    logic                        slot_clock;
    logic                        slot_live;
    logic [STORE_INDEX_W-1:0]    index_q;
    logic [WORD_W-1:0]           word_q;

    // port 0 goes first when both ports write
    assign take_first = |write_valid && tail == 2'(s);
    assign take_second = &write_valid && tail + 2'd1 == 2'(s);
    assign from_port1 = take_second || !write_valid[0];

    lsq_clock_gate gate (
      .clk         (clk),
      .enable      (take_first || take_second || core_reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    // The index drives the memory's write address, which must not be unknown
    // after reset even while the write is disabled, so it is reset.
    always_ff @(posedge slot_clock) begin
      if (core_reset) begin
        index_q <= '0;
      end else if (from_port1) begin
        index_q <= write_index[1];
      end else begin
        index_q <= write_index[0];
      end
      if (from_port1) begin
        word_q <= {write_parity[1], write_data[1]};
      end else begin
        word_q <= {write_parity[0], write_data[0]};
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_live <= 1'b0;
      end else if (take_first || take_second) begin
        slot_live <= 1'b1;
      end else if (dropped[index_q]) begin
        slot_live <= 1'b0;
      end
    end

    assign live[s] = slot_live;
    assign slot_index[s] = index_q;
    assign slot_word[s] = word_q;
  end

  assign written_valid = pop && live[head] && !dropped[slot_index[head]];
  assign written_index = slot_index[head];

  // MEMORY COPIES
  // Three macros of 46 bits hold the 136-bit word; the top two bits are spare.
  logic [1:0][BANKS*BANK_W-1:0]                write_word;
  logic [1:0][BANKS*BANK_W-1:0]                read_word;

  for (genvar c = 0; c < 2; c++) begin : copy
    // parity inject for testing the error path
    assign write_word[c] = {{(BANKS*BANK_W-WORD_W){1'b0}}, slot_word[head] ^ (WORD_W'(inject[c]) << DATA_W)};

    for (genvar b = 0; b < BANKS; b++) begin : bank
      lsq_sram_32x46 memory (
        .clk           (clk),
        .read_enable   (read_enable[c]),
        .read_address  (read_address[c]),
        .read_data     (read_word[c][BANK_W*b +: BANK_W]),
        .write_enable  (written_valid),
        .write_address (written_index),
        .write_data    (write_word[c][BANK_W*b +: BANK_W]),
        .write_mask    ({BANK_W{1'b1}})
      );
    end

    assign read_data[c] = read_word[c][WORD_W-1:0];
  end

  // CHECKS
`ifndef SYNTHESIS
  // The checks wait for a first reset, because a random start can hold the reset register at 0.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end
  end

  write_queue_overflow: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    occupancy <= 4'(SLOTS));
`endif

endmodule
