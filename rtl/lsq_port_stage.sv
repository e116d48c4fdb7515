// Port registers of the load-address, store-address and store-data ports.
module lsq_port_stage
  import lsq_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_reset,
  input  logic                              core_reset_next,    // the reset after this edge, for the port flops
  input  logic                              scan_en,

  // FLUSHES, ONE BIT FOR THE FLUSHED THREAD
  input  logic [THREADS-1:0]                flush_fire,         // transfers at this edge
  input  logic [THREADS-1:0]                flush_done_threads, // transferred at the last edge

  // LOAD ADDRESS PORTS
  input  logic [1:0]                        load_addr_valid,
  input  logic [1:0]                        load_addr_ready,    // the credit registers
  input  logic [2*LOAD_ENTRY_W-1:0]         load_addr_entry,
  input  logic [2*THREAD_W-1:0]             load_addr_thread,
  input  logic [2*LSN_W-1:0]                load_addr_lsn,
  input  logic [2*SSN_W-1:0]                load_addr_ssn,
  input  logic [2*EPOCH_W-1:0]              load_addr_epoch,
  input  logic [2*ADDR_W-1:0]               load_addr_addr,
  input  logic [3:0]                        load_addr_size,

  // STORE ADDRESS PORTS
  input  logic [1:0]                        store_addr_valid,
  input  logic [1:0]                        store_addr_ready,   // a register
  input  logic [2*STORE_ENTRY_W-1:0]        store_addr_entry,
  input  logic [2*THREAD_W-1:0]             store_addr_thread,
  input  logic [2*SSN_W-1:0]                store_addr_ssn,
  input  logic [2*LSN_W-1:0]                store_addr_lsn,
  input  logic [2*EPOCH_W-1:0]              store_addr_epoch,
  input  logic [2*ADDR_W-1:0]               store_addr_addr,
  input  logic [3:0]                        store_addr_size,

  // STORE DATA PORTS
  input  logic [1:0]                        store_data_valid,
  output logic [1:0]                        store_data_ready,
  input  logic [2*STORE_ENTRY_W-1:0]        store_data_entry,
  input  logic [2*THREAD_W-1:0]             store_data_thread,
  input  logic [2*EPOCH_W-1:0]              store_data_epoch,
  input  logic [2*DATA_W-1:0]               store_data_data,

  // LOAD PIPES TO THE SLICES
  output logic [1:0]                        load_valid,         // transferred, in epoch and aligned
  output logic [2*LOAD_ENTRY_W-1:0]         load_entry,
  output logic [2*THREAD_W-1:0]             load_thread,
  output logic [2*LSN_W-1:0]                load_lsn,
  output logic [2*SSN_W-1:0]                load_ssn,
  output logic [2*CHUNK_W-1:0]              load_chunk,
  output logic [2*MASK_W-1:0]               load_mask,
  output logic [1:0]                        load_taken,         // transferred, whatever became of it
  output logic [1:0]                        load_retry,         // hit by a store address of the same edge
  output logic [1:0]                        load_trap,

  // STORE ADDRESS PORTS TO THE SLICES
  output logic [1:0]                        store_valid,
  output logic [2*STORE_ENTRY_W-1:0]        store_entry,
  output logic [2*THREAD_W-1:0]             store_thread,
  output logic [2*SSN_W-1:0]                store_ssn,
  output logic [2*LSN_W-1:0]                store_lsn,
  output logic [2*CHUNK_W-1:0]              store_chunk,
  output logic [2*MASK_W-1:0]               store_mask,
  output logic [1:0]                        store_trap,

  // STORE DATA TO THE SLICES
  output logic [1:0]                        data_valid,
  output logic [2*STORE_ENTRY_W-1:0]        data_entry,
  output logic [2*DATA_W-1:0]               data_data
);

  // EPOCHS
  // Each group of ports checks the epoch in front of its registers, so every output to
  // the slices comes straight from a flop. The address ports sit far from the flush pins
  // and see a flush from the edge after its port register, two edges after it transferred.
  // The data ports sit next to the flush port and see it at once. The two copies count
  // the same flushes and are kept apart for their placement.
  logic [THREADS-1:0][EPOCH_W-1:0] address_epoch;
  logic [THREADS-1:0][EPOCH_W-1:0] data_epoch;
  logic [THREADS-1:0][EPOCH_W-1:0] data_epoch_next;   // one flush further on
  logic [THREADS-1:0]              data_epoch_step;   // the thread flushes at this edge or did at the last

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      address_epoch <= '0;
      data_epoch <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (flush_done_threads[t]) begin
          address_epoch[t] <= address_epoch[t] + 1'b1;
          data_epoch[t] <= data_epoch[t] + 1'b1;
        end
      end
    end
  end

  // A thread flushes at most once in eight cycles. The data ports compare an input's epoch with
  // both the thread's epoch and the next one, and the flush of this edge then picks the result,
  // so that the flush inputs meet no adder.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      data_epoch_next[t] = data_epoch[t] + 1'b1;
      data_epoch_step[t] = flush_done_threads[t] || flush_fire[t];
    end
  end

  // LOAD ADDRESS REGISTERS
  logic [1:0]              load_accept;
  logic [1:0]              load_live;
  logic [1:0][SSN_W-1:0]   load_ssn_in;
  logic [1:0][CHUNK_W-1:0] load_chunk_in;
  logic [1:0][MASK_W-1:0]  load_mask_in;
  logic [1:0][THREAD_W-1:0] load_thread_in;

  for (genvar p = 0; p < 2; p++) begin : load_port
    logic                    current;
    logic                    misaligned_in;
    logic                    taken_q;
    logic                    valid_q;
    logic                    trap_q;
    logic                    gated_clock;
    logic [LOAD_ENTRY_W-1:0] entry_q;
    logic [THREAD_W-1:0]     thread_q;
    logic [LSN_W-1:0]        lsn_q;
    logic [SSN_W-1:0]        ssn_q;
    logic [CHUNK_W-1:0]      chunk_q;
    logic [MASK_W-1:0]       mask_q;
    logic [3:0]              offset;
    logic [1:0]              size;

    assign offset = load_addr_addr[ADDR_W*p +: 4];
    assign size = load_addr_size[2*p +: 2];
    assign load_thread_in[p] = load_addr_thread[THREAD_W*p +: THREAD_W];
    assign load_ssn_in[p] = load_addr_ssn[SSN_W*p +: SSN_W];
    assign load_chunk_in[p] = load_addr_addr[ADDR_W*p+4 +: CHUNK_W];
    assign load_mask_in[p] = byte_mask(offset, size);
    assign load_accept[p] = load_addr_valid[p] && load_addr_ready[p];
    assign current = load_addr_epoch[EPOCH_W*p +: EPOCH_W] == address_epoch[load_thread_in[p]];
    assign misaligned_in = misaligned(offset, size);
    assign load_live[p] = load_accept[p] && current && !misaligned_in;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        taken_q <= 1'b0;
        valid_q <= 1'b0;
        trap_q <= 1'b0;
      end else begin
        taken_q <= load_accept[p];
        valid_q <= load_live[p];
        trap_q <= load_accept[p] && current && misaligned_in;
      end
    end

    lsq_clock_gate gate (
      .clk         (core_clk),
      .enable      (load_addr_valid[p] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      entry_q <= load_addr_entry[LOAD_ENTRY_W*p +: LOAD_ENTRY_W];
      thread_q <= load_thread_in[p];
      lsn_q <= load_addr_lsn[LSN_W*p +: LSN_W];
      ssn_q <= load_ssn_in[p];
      chunk_q <= load_chunk_in[p];
      mask_q <= load_mask_in[p];
    end

    assign load_taken[p] = taken_q;
    assign load_valid[p] = valid_q;
    assign load_trap[p] = trap_q;
    assign load_entry[LOAD_ENTRY_W*p +: LOAD_ENTRY_W] = entry_q;
    assign load_thread[THREAD_W*p +: THREAD_W] = thread_q;
    assign load_lsn[LSN_W*p +: LSN_W] = lsn_q;
    assign load_ssn[SSN_W*p +: SSN_W] = ssn_q;
    assign load_chunk[CHUNK_W*p +: CHUNK_W] = chunk_q;
    assign load_mask[MASK_W*p +: MASK_W] = mask_q;
  end

  // STORE ADDRESS REGISTERS
  logic [1:0]               store_live;
  logic [1:0][SSN_W-1:0]    store_ssn_in;
  logic [1:0][CHUNK_W-1:0]  store_chunk_in;
  logic [1:0][MASK_W-1:0]   store_mask_in;
  logic [1:0][THREAD_W-1:0] store_thread_in;

  for (genvar p = 0; p < 2; p++) begin : store_port
    logic                     accept;
    logic                     current;
    logic                     misaligned_in;
    logic                     valid_q;
    logic                     trap_q;
    logic                     gated_clock;
    logic [STORE_ENTRY_W-1:0] entry_q;
    logic [THREAD_W-1:0]      thread_q;
    logic [SSN_W-1:0]         ssn_q;
    logic [LSN_W-1:0]         lsn_q;
    logic [CHUNK_W-1:0]       chunk_q;
    logic [MASK_W-1:0]        mask_q;
    logic [3:0]               offset;
    logic [1:0]               size;

    assign offset = store_addr_addr[ADDR_W*p +: 4];
    assign size = store_addr_size[2*p +: 2];
    assign store_thread_in[p] = store_addr_thread[THREAD_W*p +: THREAD_W];
    assign store_ssn_in[p] = store_addr_ssn[SSN_W*p +: SSN_W];
    assign store_chunk_in[p] = store_addr_addr[ADDR_W*p+4 +: CHUNK_W];
    assign store_mask_in[p] = byte_mask(offset, size);
    assign accept = store_addr_valid[p] && store_addr_ready[p];
    assign current = store_addr_epoch[EPOCH_W*p +: EPOCH_W] == address_epoch[store_thread_in[p]];
    assign misaligned_in = misaligned(offset, size);
    assign store_live[p] = accept && current && !misaligned_in;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        valid_q <= 1'b0;
        trap_q <= 1'b0;
      end else begin
        valid_q <= store_live[p];
        trap_q <= accept && current && misaligned_in;
      end
    end

    lsq_clock_gate gate (
      .clk         (core_clk),
      .enable      (store_addr_valid[p] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      entry_q <= store_addr_entry[STORE_ENTRY_W*p +: STORE_ENTRY_W];
      thread_q <= store_thread_in[p];
      ssn_q <= store_ssn_in[p];
      lsn_q <= store_addr_lsn[LSN_W*p +: LSN_W];
      chunk_q <= store_chunk_in[p];
      mask_q <= store_mask_in[p];
    end

    assign store_valid[p] = valid_q;
    assign store_trap[p] = trap_q;
    assign store_entry[STORE_ENTRY_W*p +: STORE_ENTRY_W] = entry_q;
    assign store_thread[THREAD_W*p +: THREAD_W] = thread_q;
    assign store_ssn[SSN_W*p +: SSN_W] = ssn_q;
    assign store_lsn[LSN_W*p +: LSN_W] = lsn_q;
    assign store_chunk[CHUNK_W*p +: CHUNK_W] = chunk_q;
    assign store_mask[MASK_W*p +: MASK_W] = mask_q;
  end

  // SAME-EDGE STORE AND LOAD COMPARE
  // Both arrays are written at edge 3, after both searches have run, so a store and a
  // younger load of the same edge miss each other. The load is answered with retry.
  // The compare runs on the port registers, which hold both transfers from the edge at
  // which they were taken, so that no address input reaches it.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      load_retry[l] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (load_valid[l] && store_valid[s]
            && store_thread[THREAD_W*s +: THREAD_W] == load_thread[THREAD_W*l +: THREAD_W]
            && ssn_before(store_ssn[SSN_W*s +: SSN_W], load_ssn[SSN_W*l +: SSN_W])
            && store_chunk[CHUNK_W*s +: CHUNK_W] == load_chunk[CHUNK_W*l +: CHUNK_W]
            && |(store_mask[MASK_W*s +: MASK_W] & load_mask[MASK_W*l +: MASK_W])) begin
          load_retry[l] = 1'b1;
        end
      end
    end
  end

  // STORE DATA REGISTERS
  logic data_ready_q;

  for (genvar p = 0; p < 2; p++) begin : data_port
    logic                     current;
    logic                     valid_q;
    logic                     gated_clock;
    logic [STORE_ENTRY_W-1:0] entry_q;
    logic [DATA_W-1:0]        data_q;

    logic [EPOCH_W-1:0]  epoch_in;
    logic [THREADS-1:0]  epoch_hit;   // the input's epoch is thread t's as it stands at this edge

    assign epoch_in = store_data_epoch[EPOCH_W*p +: EPOCH_W];
    always_comb begin
      for (int t = 0; t < THREADS; t++) begin
        epoch_hit[t] = data_epoch_step[t] ? epoch_in == data_epoch_next[t] : epoch_in == data_epoch[t];
      end
    end
    assign current = epoch_hit[store_data_thread[THREAD_W*p +: THREAD_W]];

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= store_data_valid[p] && data_ready_q && current;
      end
    end

    lsq_clock_gate gate (
      .clk         (core_clk),
      .enable      (store_data_valid[p] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      entry_q <= store_data_entry[STORE_ENTRY_W*p +: STORE_ENTRY_W];
      data_q <= store_data_data[DATA_W*p +: DATA_W];
    end

    assign data_valid[p] = valid_q;
    assign data_entry[STORE_ENTRY_W*p +: STORE_ENTRY_W] = entry_q;
    assign data_data[DATA_W*p +: DATA_W] = data_q;
  end

  // WRITE QUEUE SHADOW COUNTS
  // Each slice enqueues at edge 3 and writes one slot a cycle while it holds any, and a
  // cancelled slot still takes its cycle. The count is exact, so the ready register
  // looks ahead to the queue that a transfer at the next edge will find.
  logic [SLICES-1:0][2:0] queue_count;
  logic [SLICES-1:0][1:0] queue_arriving;        // in the slices' input registers
  logic [SLICES-1:0][2:0] queue_count_next;
  logic [SLICES-1:0][1:0] queue_registered;      // in the port registers
  logic [SLICES-1:0]      slice_room;
  logic                   data_room;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [2:0] at_edge_two;
      logic [2:0] after_edge_two;

      queue_registered[s] = 2'(data_valid[0] && data_entry[SLICE_W-1:0] == SLICE_W'(s))
                          + 2'(data_valid[1] && data_entry[STORE_ENTRY_W +: SLICE_W] == SLICE_W'(s));
      queue_count_next[s] = queue_count[s] - 3'(queue_count[s] != 3'd0) + 3'(queue_arriving[s]);
      at_edge_two = queue_count_next[s] - 3'(queue_count_next[s] != 3'd0) + 3'(queue_registered[s]);
      after_edge_two = at_edge_two - 3'(at_edge_two != 3'd0);

      // both ports share one ready, so this edge's transfers, which show only in the port registers,
      // may both be for this slice, and a transfer at the next edge may add two more
      slice_room[s] = after_edge_two <= (data_ready_q ? 3'd1 : 3'd3);
    end
  end

  assign data_room = &slice_room;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_count <= '0;
      queue_arriving <= '0;
    end else begin
      queue_count <= queue_count_next;
      queue_arriving <= queue_registered;
    end
  end

  // the port closes at the edge that puts the logic into reset
  always_ff @(posedge core_clk) begin
    data_ready_q <= !core_reset_next && (core_reset || data_room);
  end

  assign store_data_ready = {2{data_ready_q}};

  // CHECKS
`ifndef SYNTHESIS
  // The checks wait for a first reset, because a random start can hold the reset register at 0.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clk) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_armed && !core_reset) begin
      for (int s = 0; s < SLICES; s++) begin
        write_queue_bound: assert (queue_count[s] <= 3'(WRITE_QUEUE_ENTRIES));
      end
    end
  end
`endif

endmodule
