// Merge of the slices' forwarding candidates, result FIFOs and load-port credits.
module lsq_forward_merge
  import lsq_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  core_reset_next,   // the reset after this edge, for the port flops
  input  logic                                  scan_en,

  // FLUSH AT THIS EDGE
  input  logic                                  flush_fire,
  input  logic [THREAD_W-1:0]                   flush_thread,
  input  logic [LSN_W-1:0]                      flush_lsn,

  // LOAD PORT CREDITS
  input  logic [1:0]                            load_addr_valid,
  output logic [1:0]                            load_addr_ready,

  // LOADS IN THE PORT REGISTERS (EDGE 1)
  input  logic [1:0]                            load_taken,
  input  logic [1:0]                            load_valid,
  input  logic [2*LOAD_ENTRY_W-1:0]             load_entry,
  input  logic [2*THREAD_W-1:0]                 load_thread,
  input  logic [2*LSN_W-1:0]                    load_lsn,
  input  logic [2*CHUNK_W-1:0]                  load_chunk,
  input  logic [2*MASK_W-1:0]                   load_mask,
  input  logic [1:0]                            load_retry,

  // CANDIDATES OF THE FOUR SLICES (EDGE 5), PIPE p OF SLICE s AT INDEX 2s+p
  input  logic [SLICES*2-1:0]                   slice_found,
  input  logic [SLICES*2*SSN_W-1:0]             slice_ssn,
  input  logic [SLICES*2*MASK_W-1:0]            slice_mask,
  input  logic [SLICES*2*MASK_W-1:0]            slice_cover,
  input  logic [SLICES*2*DATA_W-1:0]            slice_data,
  input  logic [SLICES*2*PARITY_W-1:0]          slice_parity,
  input  logic [SLICES*2-1:0]                   slice_data_valid,
  input  logic [SLICES*2-1:0]                   slice_atomic,
  input  logic [SLICES*2-1:0]                   slice_conflict,

  // COMMITTED-STORE BUFFER CHECK
  output logic [1:0]                            check_valid,
  output logic [2*THREAD_W-1:0]                 check_thread,
  output logic [2*CHUNK_W-1:0]                  check_chunk,
  output logic [2*MASK_W-1:0]                   check_mask,
  input  logic [1:0]                            check_hit,

  // FORWARDING RESULTS
  output logic [1:0]                            forward_valid,
  input  logic [1:0]                            forward_ready,
  output logic [2*LOAD_ENTRY_W-1:0]             forward_entry,
  output logic [2*THREAD_W-1:0]                 forward_thread,
  output logic [2*LSN_W-1:0]                    forward_lsn,
  output logic [2*DATA_W-1:0]                   forward_data,
  output logic [2*MASK_W-1:0]                   forward_mask,
  output logic [1:0]                            forward_retry
);

  localparam int CARRY_STAGES = 4;                      // edges 2 to 5
  localparam int BUFFER_ENTRIES = RESULT_FIFO_ENTRIES - 1;
  localparam int POINTER_W = $clog2(BUFFER_ENTRIES);
  localparam int CREDIT_W = $clog2(RESULT_FIFO_ENTRIES + 1);

  typedef struct packed {
    logic [LOAD_ENTRY_W-1:0] entry;
    logic [THREAD_W-1:0]     thread;
    logic [LSN_W-1:0]        lsn;
    logic [CHUNK_W-1:0]      chunk;
    logic [MASK_W-1:0]       mask;
    logic                    retry;
  } load_t;

  typedef struct packed {
    logic                    found;
    logic [SSN_W-1:0]        ssn;
    logic [MASK_W-1:0]       mask;
    logic [MASK_W-1:0]       covered;
    logic [DATA_W-1:0]       data;
    logic [PARITY_W-1:0]     parity;
    logic                    data_valid;
    logic                    atomic;
    logic                    conflict;
  } candidate_t;

  typedef struct packed {
    logic [LOAD_ENTRY_W-1:0] entry;
    logic [THREAD_W-1:0]     thread;
    logic [LSN_W-1:0]        lsn;
    logic [DATA_W-1:0]       data;
    logic [MASK_W-1:0]       mask;
    logic                    retry;
  } result_t;

  // FLUSH OF A LOAD
  function automatic logic flushed(input logic [THREAD_W-1:0] thread, input logic [LSN_W-1:0] lsn,
                                   input logic fire, input logic [THREAD_W-1:0] boundary_thread,
                                   input logic [LSN_W-1:0] boundary);
    return fire && thread == boundary_thread && !lsn_before(lsn, boundary);
  endfunction

  // YOUNGER OF TWO CANDIDATES
  // Both stores are older than the load, so their own order decides.
  function automatic logic second_younger(input logic first_found, input logic [SSN_W-1:0] first_ssn,
                                          input logic second_found, input logic [SSN_W-1:0] second_ssn);
    return second_found && (!first_found || ssn_before(first_ssn, second_ssn));
  endfunction

  function automatic candidate_t younger(input candidate_t first, input candidate_t second);
    candidate_t chosen;
    chosen = second_younger(first.found, first.ssn, second.found, second.ssn) ? second : first;
    chosen.found = first.found || second.found;
    chosen.covered = first.covered | second.covered;
    return chosen;
  endfunction

  // PARITY OF THE BYTES A LOAD TAKES
  function automatic logic parity_error(input logic [MASK_W-1:0] taken, input logic [DATA_W-1:0] data,
                                        input logic [PARITY_W-1:0] parity);
    logic [PARITY_W-1:0] used;
    for (int g = 0; g < PARITY_W; g++) begin
      used[g] = |taken[2*g +: 2];
    end
    return |(used & (odd_parity(data) ^ parity));
  endfunction

  logic [1:0] credit_ready;

  assign load_addr_ready = credit_ready;

  for (genvar p = 0; p < 2; p++) begin : pipe

    // EDGES 2 TO 5
    load_t port_load;

    assign port_load.entry = load_entry[LOAD_ENTRY_W*p +: LOAD_ENTRY_W];
    assign port_load.thread = load_thread[THREAD_W*p +: THREAD_W];
    assign port_load.lsn = load_lsn[LSN_W*p +: LSN_W];
    assign port_load.chunk = load_chunk[CHUNK_W*p +: CHUNK_W];
    assign port_load.mask = load_mask[MASK_W*p +: MASK_W];
    assign port_load.retry = load_retry[p];

    // carry[i] holds the load that entered at edge 1 i edges ago
    for (genvar i = 1; i <= CARRY_STAGES; i++) begin : carry
      logic  taken_in;
      logic  live_in;
      load_t load_in;
      logic  taken_q;
      logic  live_q;
      load_t load_q;
      logic  gated_clock;

      if (i == 1) begin : from_port
        assign taken_in = load_taken[p];
        assign live_in = load_valid[p];
        assign load_in = port_load;
      end else begin : from_carry
        assign taken_in = carry[i-1].taken_q;
        assign live_in = carry[i-1].live_q;
        assign load_in = carry[i-1].load_q;
      end

      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          taken_q <= 1'b0;
          live_q <= 1'b0;
        end else begin
          taken_q <= taken_in;
          live_q <= live_in && !flushed(load_in.thread, load_in.lsn, flush_fire, flush_thread, flush_lsn);
        end
      end

      lsq_clock_gate gate (
        .clk         (core_clk),
        .enable      (live_in || core_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        load_q <= load_in;
      end
    end

    logic  carry_taken;
    logic  carry_live;
    load_t carry_load;

    assign carry_taken = carry[CARRY_STAGES].taken_q;
    assign carry_live = carry[CARRY_STAGES].live_q;
    assign carry_load = carry[CARRY_STAGES].load_q;

    // EDGE 6: COLUMN MERGE
    // Slices 0 and 2 form column 0, slices 1 and 3 column 1.
    candidate_t slice_candidate [SLICES];

    for (genvar s = 0; s < SLICES; s++) begin : unpack
      localparam int I = 2 * s + p;

      assign slice_candidate[s].found = slice_found[I];
      assign slice_candidate[s].ssn = slice_ssn[SSN_W*I +: SSN_W];
      assign slice_candidate[s].mask = slice_mask[MASK_W*I +: MASK_W];
      assign slice_candidate[s].covered = slice_cover[MASK_W*I +: MASK_W];
      assign slice_candidate[s].data = slice_data[DATA_W*I +: DATA_W];
      assign slice_candidate[s].parity = slice_parity[PARITY_W*I +: PARITY_W];
      assign slice_candidate[s].data_valid = slice_data_valid[I];
      assign slice_candidate[s].atomic = slice_atomic[I];
      assign slice_candidate[s].conflict = slice_conflict[I];
    end

    logic       column_taken;
    logic       column_live;
    load_t      column_load;
    candidate_t column_first;
    candidate_t column_second;
    logic       column_clock;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        column_taken <= 1'b0;
        column_live <= 1'b0;
      end else begin
        column_taken <= carry_taken;
        column_live <= carry_live && !flushed(carry_load.thread, carry_load.lsn, flush_fire, flush_thread, flush_lsn);
      end
    end

    lsq_clock_gate column_gate (
      .clk         (core_clk),
      .enable      (carry_live || core_reset),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    always_ff @(posedge column_clock) begin
      column_load <= carry_load;
      column_first <= younger(slice_candidate[0], slice_candidate[2]);
      column_second <= younger(slice_candidate[1], slice_candidate[3]);
    end

    // buffer check, answered at edge 7
    assign check_valid[p] = column_live;
    assign check_thread[THREAD_W*p +: THREAD_W] = column_load.thread;
    assign check_chunk[CHUNK_W*p +: CHUNK_W] = column_load.chunk;
    assign check_mask[MASK_W*p +: MASK_W] = column_load.mask;

    // EDGE 7: FINAL MERGE
    logic              pick_second;
    logic              found;
    logic [MASK_W-1:0] store_bytes;
    logic [MASK_W-1:0] covered;
    logic              data_valid;
    logic              atomic;
    logic              conflict;
    logic              parity_bad;
    logic              merge_retry;

    assign pick_second = second_younger(column_first.found, column_first.ssn, column_second.found, column_second.ssn);
    assign found = column_first.found || column_second.found;
    assign store_bytes = (pick_second ? column_second.mask : column_first.mask) & column_load.mask;
    assign covered = (column_first.covered | column_second.covered) & column_load.mask;
    assign data_valid = pick_second ? column_second.data_valid : column_first.data_valid;
    assign atomic = pick_second ? column_second.atomic : column_first.atomic;
    assign conflict = pick_second ? column_second.conflict : column_first.conflict;
    assign parity_bad = pick_second
                      ? parity_error(column_second.mask & column_load.mask, column_second.data, column_second.parity)
                      : parity_error(column_first.mask & column_load.mask, column_first.data, column_first.parity);
    assign merge_retry = column_load.retry
                      || (found
                          && (!data_valid
                              || atomic
                              || conflict
                              || parity_bad
                              || (covered & ~store_bytes) != '0));

    logic    final_taken;
    logic    final_live;
    result_t final_result;
    logic    final_clock;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        final_taken <= 1'b0;
        final_live <= 1'b0;
      end else begin
        final_taken <= column_taken;
        final_live <= column_live
                   && !flushed(column_load.thread, column_load.lsn, flush_fire, flush_thread, flush_lsn);
      end
    end

    lsq_clock_gate final_gate (
      .clk         (core_clk),
      .enable      (column_live || core_reset),
      .test_enable (scan_en),
      .gated_clk   (final_clock)
    );

    always_ff @(posedge final_clock) begin
      final_result.entry <= column_load.entry;
      final_result.thread <= column_load.thread;
      final_result.lsn <= column_load.lsn;
      final_result.data <= pick_second ? column_second.data : column_first.data;
      final_result.mask <= found ? store_bytes : '0;
      final_result.retry <= merge_retry;
    end

    // EDGE 8: RESULT
    result_t result;
    logic    result_killed;

    assign result_killed = flushed(final_result.thread, final_result.lsn, flush_fire, flush_thread, flush_lsn);

    always_comb begin
      result = final_result;
      result.retry = final_result.retry || check_hit[p];
      if (result.retry) begin
        result.mask = '0;
      end
    end

    // RESULT FIFO
    // The head register drives the port and the buffer behind it holds the rest. A flush
    // only clears live bits, so it stays off the pointers and counts: a result killed on
    // its way in is written as a dead entry, and dead entries are dropped at the head.
    logic                      head_live;
    result_t                   head;
    logic [BUFFER_ENTRIES-1:0] buffer_live;
    result_t                   buffer [BUFFER_ENTRIES];
    logic [POINTER_W-1:0]      read_pointer;
    logic [POINTER_W-1:0]      write_pointer;
    logic [CREDIT_W-1:0]       buffer_count;
    logic                      pop;
    logic                      head_killed;
    logic                      head_open;
    logic                      draw;
    logic                      draw_live;
    logic                      direct;
    logic                      append;

    assign pop = head_live && forward_ready[p];
    assign head_killed = head_live && !forward_ready[p]
                      && flushed(head.thread, head.lsn, flush_fire, flush_thread, flush_lsn);
    assign head_open = !head_live || pop;
    assign draw = head_open && buffer_count != '0;
    // the pointers stay below the buffer size, so the read is a plain select
    logic    drawn_live;
    result_t drawn;

    always_comb begin
      drawn_live = buffer_live[0];
      drawn = buffer[0];
      for (int b = 1; b < BUFFER_ENTRIES; b++) begin
        if (read_pointer == POINTER_W'(b)) begin
          drawn_live = buffer_live[b];
          drawn = buffer[b];
        end
      end
    end

    assign draw_live = drawn_live && !flushed(drawn.thread, drawn.lsn, flush_fire, flush_thread, flush_lsn);
    assign direct = head_open && !draw && final_live;
    assign append = final_live && !direct;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        head_live <= 1'b0;
        read_pointer <= '0;
        write_pointer <= '0;
        buffer_count <= '0;
      end else begin
        // the port closes at the edge that puts the logic into reset
        if (core_reset_next) begin
          head_live <= 1'b0;
        end else if (head_open) begin
          head_live <= draw ? draw_live : direct && !result_killed;
        end else if (head_killed) begin
          head_live <= 1'b0;
        end
        if (draw) begin
          read_pointer <= read_pointer == POINTER_W'(BUFFER_ENTRIES - 1) ? '0 : read_pointer + 1'b1;
        end
        if (append) begin
          write_pointer <= write_pointer == POINTER_W'(BUFFER_ENTRIES - 1) ? '0 : write_pointer + 1'b1;
        end
        buffer_count <= buffer_count + CREDIT_W'(append) - CREDIT_W'(draw);
      end
    end

    logic head_clock;

    lsq_clock_gate head_gate (
      .clk         (core_clk),
      .enable      (draw || direct || core_reset),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head <= draw ? drawn : result;
    end

    for (genvar b = 0; b < BUFFER_ENTRIES; b++) begin : slot
      logic    write_here;
      logic    live_q;
      result_t entry_q;
      logic    slot_clock;

      assign write_here = append && write_pointer == POINTER_W'(b);

      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          live_q <= 1'b0;
        end else if (write_here) begin
          live_q <= !result_killed;
        end else if (flushed(entry_q.thread, entry_q.lsn, flush_fire, flush_thread, flush_lsn)) begin
          live_q <= 1'b0;
        end
      end

      lsq_clock_gate gate (
        .clk         (core_clk),
        .enable      (write_here || core_reset),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        entry_q <= result;
      end

      assign buffer_live[b] = live_q;
      assign buffer[b] = entry_q;
    end

    assign forward_valid[p] = head_live;
    assign forward_entry[LOAD_ENTRY_W*p +: LOAD_ENTRY_W] = head.entry;
    assign forward_thread[THREAD_W*p +: THREAD_W] = head.thread;
    assign forward_lsn[LSN_W*p +: LSN_W] = head.lsn;
    assign forward_data[DATA_W*p +: DATA_W] = head.data;
    assign forward_mask[MASK_W*p +: MASK_W] = head.mask;
    assign forward_retry[p] = head.retry;

    // CREDITS
    // A load holds a credit from its transfer until its result leaves the head or it is
    // found dead. Returned credits count one edge late, which keeps the flush inputs and
    // forward_ready off the ready register and still leaves one load a cycle.
    logic [CREDIT_W-1:0] credits_used;
    logic [1:0]          released;
    logic [1:0]          released_q;
    logic                accept;
    logic                ready_q;

    assign accept = load_addr_valid[p] && load_addr_ready[p];
    assign released = 2'(final_taken && !final_live) + 2'(pop || head_killed) + 2'(draw && !draw_live)
                    + 2'(direct && result_killed);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credits_used <= '0;
        released_q <= '0;
      end else begin
        credits_used <= credits_used + CREDIT_W'(accept) - CREDIT_W'(released_q);
        released_q <= released;
      end
      ready_q <= !core_reset_next
              && (core_reset || credits_used - CREDIT_W'(released_q) + CREDIT_W'(accept) < CREDIT_W'(RESULT_FIFO_ENTRIES));
    end

    assign credit_ready[p] = ready_q;

    // CHECKS
    always_ff @(posedge core_clk) begin
      if (!core_reset) begin
        credits_bound: assert (credits_used <= CREDIT_W'(RESULT_FIFO_ENTRIES));
        buffer_bound: assert (buffer_count <= CREDIT_W'(BUFFER_ENTRIES));
        no_result_lost: assert (!(append && !draw && buffer_count == CREDIT_W'(BUFFER_ENTRIES)));
      end
    end
  end

endmodule
