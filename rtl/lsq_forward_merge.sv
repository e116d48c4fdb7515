// Merge of the slices' forwarding candidates, result FIFOs and load-port credits.
module lsq_forward_merge
  import lsq_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  core_reset_next,   // the reset after this edge, for the port flops
  input  logic                                  scan_en,

  // FLUSH TAKEN AT THE LAST EDGE
  input  logic                                  flush_done,
  input  logic [THREADS-1:0]                    flush_done_threads,  // one bit for the flushed thread
  input  logic [THREAD_W-1:0]                   flush_done_thread,
  input  logic [LSN_W-1:0]                      flush_done_lsn,

  // LOAD PORT CREDITS
  output logic [1:0]                            load_addr_ready,

  // LOADS IN THE PORT REGISTERS (EDGE 1)
  input  logic [1:0]                            load_taken,          // transferred, whatever became of it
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
  localparam int BUFFER_ENTRIES = RESULT_FIFO_ENTRIES;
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

  // what the last stages keep of a load
  typedef struct packed {
    logic [LOAD_ENTRY_W-1:0] entry;
    logic [THREAD_W-1:0]     thread;
    logic [LSN_W-1:0]        lsn;
    logic                    retry;
  } tail_t;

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

  // column result: the younger store of the column, already judged against the load
  typedef struct packed {
    logic                    found;
    logic [MASK_W-1:0]       bytes;         // load bytes the store writes
    logic [MASK_W-1:0]       covered;       // load bytes any older store of the column writes
    logic [DATA_W-1:0]       data;
    logic                    bad;           // no data, atomic, port conflict or parity error
  } column_t;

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

  // PARITY OF THE BYTES A LOAD TAKES
  function automatic logic parity_error(input logic [MASK_W-1:0] taken, input logic [DATA_W-1:0] data,
                                        input logic [PARITY_W-1:0] parity);
    logic [PARITY_W-1:0] used;
    for (int g = 0; g < PARITY_W; g++) begin
      used[g] = |taken[2*g +: 2];
    end
    return |(used & (odd_parity(data) ^ parity));
  endfunction

  // ONE SLICE'S CANDIDATE AGAINST THE LOAD
  // The age compare reads the sequence number itself.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic column_t judged(input candidate_t candidate, input logic [MASK_W-1:0] load_bytes);
    column_t result;
    result.found = candidate.found;
    result.bytes = candidate.mask & load_bytes;
    result.covered = candidate.covered & load_bytes;
    result.data = candidate.data;
    result.bad = !candidate.data_valid
              || candidate.atomic
              || candidate.conflict
              || parity_error(candidate.mask & load_bytes, candidate.data, candidate.parity);
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // FLUSH VIEW
  // The flush port register is far away, so only a thread compare reads it directly. The
  // flush is registered here once more, and the sequence number compares start from that
  // copy two edges after the flush. Its thread's results stay hidden from the port until
  // they are known to survive.
  logic                flush_valid_q;
  logic [THREAD_W-1:0] flush_thread_q;
  logic [LSN_W-1:0]    flush_lsn_q;
  logic [THREADS-1:0]  flush_hiding;

  always_ff @(posedge core_clk) begin
    flush_thread_q <= flush_done_thread;
    flush_lsn_q <= flush_done_lsn;
    if (core_reset) begin
      flush_valid_q <= 1'b0;
    end else begin
      flush_valid_q <= flush_done;
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      flush_hiding[t] = flush_done_threads[t] || (flush_valid_q && flush_thread_q == THREAD_W'(t));
    end
  end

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
          live_q <= live_in && !flushed(load_in.thread, load_in.lsn, flush_valid_q, flush_thread_q, flush_lsn_q);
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
    logic  carry_kept;
    load_t carry_load;

    assign carry_taken = carry[CARRY_STAGES].taken_q;
    assign carry_live = carry[CARRY_STAGES].live_q;
    assign carry_load = carry[CARRY_STAGES].load_q;
    assign carry_kept = carry_live && !flushed(carry_load.thread, carry_load.lsn, flush_valid_q, flush_thread_q, flush_lsn_q);

    // EDGE 6: COLUMN MERGE
    // Slices 0 and 2 form column 0, slices 1 and 3 column 1. Each column keeps its
    // younger store judged against the load, and the four cross compares decide here
    // which column wins, so the final merge after the long hop is a plain select.
    candidate_t slice_candidate [SLICES];
    column_t    slice_judged [SLICES];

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
      assign slice_judged[s] = judged(slice_candidate[s], carry_load.mask);
    end

    logic       pick_lower [2];                 // slice c+2 is the younger of column c
    logic [1:0] cross_second [2];               // column 1's slice beats column 0's, by pair
    logic       second_wins;
    column_t    column_pick [2];

    for (genvar c = 0; c < 2; c++) begin : column
      assign pick_lower[c] = second_younger(slice_candidate[c].found, slice_candidate[c].ssn,
                                            slice_candidate[c+2].found, slice_candidate[c+2].ssn);

      always_comb begin
        column_pick[c] = pick_lower[c] ? slice_judged[c+2] : slice_judged[c];
        column_pick[c].found = slice_judged[c].found || slice_judged[c+2].found;
        column_pick[c].covered = slice_judged[c].covered | slice_judged[c+2].covered;
      end
    end

    // cross_second[a][b]: the winner of column 1 from slice 1+2b beats column 0's from slice 2a
    for (genvar a = 0; a < 2; a++) begin : column_pair
      for (genvar b = 0; b < 2; b++) begin : pair
        assign cross_second[a][b] = second_younger(
          slice_candidate[2*a].found || slice_candidate[2-2*a].found, slice_candidate[2*a].ssn,
          slice_candidate[1+2*b].found || slice_candidate[3-2*b].found, slice_candidate[1+2*b].ssn);
      end
    end

    assign second_wins = cross_second[pick_lower[0]][pick_lower[1]];

    logic       column_taken;
    logic       column_live;
    tail_t      column_load;
    column_t    column_first;
    column_t    column_second;
    logic       column_second_wins;
    logic       column_clock;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        column_taken <= 1'b0;
        column_live <= 1'b0;
      end else begin
        column_taken <= carry_taken;
        column_live <= carry_kept;
      end
    end

    lsq_clock_gate column_gate (
      .clk         (core_clk),
      .enable      (carry_live || core_reset),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    always_ff @(posedge column_clock) begin
      column_load.entry <= carry_load.entry;
      column_load.thread <= carry_load.thread;
      column_load.lsn <= carry_load.lsn;
      column_load.retry <= carry_load.retry;
      column_first <= column_pick[0];
      column_second <= column_pick[1];
      column_second_wins <= second_wins;
    end

    // BUFFER CHECK REQUEST
    // The buffer registers the request itself, so it is driven straight from the edge 5
    // registers and answered with the result at edge 8.
    assign check_valid[p] = carry_live;
    assign check_thread[THREAD_W*p +: THREAD_W] = carry_load.thread;
    assign check_chunk[CHUNK_W*p +: CHUNK_W] = carry_load.chunk;
    assign check_mask[MASK_W*p +: MASK_W] = carry_load.mask;

    // EDGE 7: FINAL MERGE
    logic              found;
    logic [MASK_W-1:0] covered;
    logic [MASK_W-1:0] chosen_bytes;
    logic [DATA_W-1:0] chosen_data;
    logic              chosen_bad;
    logic              merge_retry;

    assign found = column_first.found || column_second.found;
    assign covered = column_first.covered | column_second.covered;
    assign chosen_bytes = column_second_wins ? column_second.bytes : column_first.bytes;
    assign chosen_data = column_second_wins ? column_second.data : column_first.data;
    assign chosen_bad = column_second_wins ? column_second.bad : column_first.bad;
    assign merge_retry = column_load.retry || (found && (chosen_bad || (covered & ~chosen_bytes) != '0));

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
                   && !flushed(column_load.thread, column_load.lsn, flush_valid_q, flush_thread_q, flush_lsn_q);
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
      final_result.data <= chosen_data;
      final_result.mask <= found ? chosen_bytes : '0;
      final_result.retry <= merge_retry;
    end

    // EDGE 8: RESULT
    result_t result;
    logic    result_killed;

    assign result_killed = flushed(final_result.thread, final_result.lsn, flush_valid_q, flush_thread_q, flush_lsn_q);

    always_comb begin
      result = final_result;
      result.retry = final_result.retry || check_hit[p];
      if (result.retry) begin
        result.mask = '0;
      end
    end

    // RESULT FIFO
    // Every live result is written into the buffer, and the head register that drives
    // the port takes the oldest one from it, or the arriving result when the buffer is
    // empty. Only the head sees forward_ready: the buffer learns one cycle later from
    // copies of the port whether the head moved on, and until then skips the entry that
    // the head took. A flush only clears live bits, so dead entries are dropped at the head.
    logic                      head_live;
    result_t                   head;
    logic [BUFFER_ENTRIES-1:0] buffer_live;
    result_t                   buffer [BUFFER_ENTRIES];
    logic [POINTER_W-1:0]      read_pointer;
    logic [POINTER_W-1:0]      write_pointer;
    logic [CREDIT_W-1:0]       buffer_count;
    logic                      ready_seen;
    logic                      live_seen;
    logic                      shown_seen;
    logic                      first_seen;
    logic                      first_live_seen;
    logic                      killed_seen;
    logic                      drawn;               // the head took an entry at the last edge
    logic [POINTER_W-1:0]      first_pointer;
    logic                      from_buffer;
    logic                      first_exists;
    logic                      first_live;
    result_t                   first;
    logic                      buffer_first_live;
    result_t                   buffer_first;
    logic                      first_blocked;
    logic                      head_doomed;
    logic                      head_killed;

    assign drawn = first_seen && (!live_seen || (shown_seen && ready_seen));
    assign first_pointer = !drawn ? read_pointer
                         : read_pointer == POINTER_W'(BUFFER_ENTRIES - 1) ? '0 : read_pointer + 1'b1;
    assign from_buffer = buffer_count != CREDIT_W'(drawn);

    // the pointers stay below the buffer size, so the read is a plain select
    always_comb begin
      buffer_first_live = buffer_live[0];
      buffer_first = buffer[0];
      for (int b = 1; b < BUFFER_ENTRIES; b++) begin
        if (first_pointer == POINTER_W'(b)) begin
          buffer_first_live = buffer_live[b];
          buffer_first = buffer[b];
        end
      end
    end

    // While the flush in view is compared with the buffer, the head takes nothing of its
    // thread, so the live bits it reads are settled. A head of that thread is marked doomed
    // and killed one edge later.
    assign first = from_buffer ? buffer_first : result;
    assign first_blocked = flush_valid_q && first.thread == flush_thread_q;
    assign first_exists = (from_buffer || final_live) && !first_blocked;
    assign first_live = from_buffer ? buffer_first_live : final_live;
    assign head_killed = head_doomed;

    // HEAD REGISTER
    // The head moves on when it is empty or its result transfers. The valid output has a
    // register of its own, which hides a result of a flushed thread for the two cycles
    // until the doomed mark tells whether the flush drops it.
    logic first_flushing;
    logic head_flushing;

    assign first_flushing = flush_hiding[first.thread];
    assign head_flushing = flush_hiding[head.thread];

    logic head_clock;
    logic port_valid;
    logic head_moves;
    logic first_shown;
    logic head_shown;

    assign head_moves = !head_live || (port_valid && forward_ready[p]);
    assign first_shown = first_exists && first_live && !first_flushing;
    assign head_shown = !head_killed && !head_flushing;

    always_ff @(posedge core_clk) begin
      if (core_reset || core_reset_next) begin
        head_live <= 1'b0;
        port_valid <= 1'b0;
        head_doomed <= 1'b0;
      end else if (head_moves) begin
        head_live <= first_exists && first_live;
        port_valid <= first_shown;
        head_doomed <= 1'b0;
      end else begin
        head_live <= !head_killed;
        port_valid <= head_shown;
        head_doomed <= head_doomed || flushed(head.thread, head.lsn, flush_valid_q, flush_thread_q, flush_lsn_q);
      end
    end

    lsq_clock_gate head_gate (
      .clk         (core_clk),
      .enable      (head_moves || core_reset),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head <= first;
    end

    always_ff @(posedge core_clk) begin
      ready_seen <= forward_ready[p];
      killed_seen <= head_killed;
      first_live_seen <= first_live;
      if (core_reset) begin
        live_seen <= 1'b0;
        shown_seen <= 1'b0;
        first_seen <= 1'b0;
      end else begin
        live_seen <= head_live;
        shown_seen <= port_valid;
        first_seen <= first_exists;
      end
    end

    // BUFFER
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        read_pointer <= '0;
        write_pointer <= '0;
        buffer_count <= '0;
      end else begin
        if (drawn) begin
          read_pointer <= read_pointer == POINTER_W'(BUFFER_ENTRIES - 1) ? '0 : read_pointer + 1'b1;
        end
        if (final_live) begin
          write_pointer <= write_pointer == POINTER_W'(BUFFER_ENTRIES - 1) ? '0 : write_pointer + 1'b1;
        end
        buffer_count <= buffer_count + CREDIT_W'(final_live) - CREDIT_W'(drawn);
      end
    end

    for (genvar b = 0; b < BUFFER_ENTRIES; b++) begin : slot
      logic    write_here;
      logic    live_q;
      logic    doomed;
      result_t entry_q;
      logic    slot_clock;

      assign write_here = final_live && write_pointer == POINTER_W'(b);
      assign doomed = flushed(entry_q.thread, entry_q.lsn, flush_valid_q, flush_thread_q, flush_lsn_q);

      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          live_q <= 1'b0;
        end else if (write_here) begin
          live_q <= !result_killed;
        end else begin
          live_q <= live_q && !doomed;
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

    assign forward_valid[p] = port_valid;
    assign forward_entry[LOAD_ENTRY_W*p +: LOAD_ENTRY_W] = head.entry;
    assign forward_thread[THREAD_W*p +: THREAD_W] = head.thread;
    assign forward_lsn[LSN_W*p +: LSN_W] = head.lsn;
    assign forward_data[DATA_W*p +: DATA_W] = head.data;
    assign forward_mask[MASK_W*p +: MASK_W] = head.mask;
    assign forward_retry[p] = head.retry;

    // CREDITS
    // A load holds a credit from its transfer until its result leaves the head or it is
    // found dead. Both the transfers and the head's moves are known from registers one
    // cycle late, so the ready register also counts a transfer at this edge while it is open.
    logic [CREDIT_W-1:0] credits_used;
    logic [CREDIT_W-1:0] credits_next;
    logic [1:0]          released;
    logic                ready_q;

    assign released = 2'(live_seen && ((shown_seen && ready_seen) || killed_seen)) + 2'(drawn && !first_live_seen)
                    + 2'(final_taken && !final_live);
    assign credits_next = credits_used + CREDIT_W'(load_taken[p]) - CREDIT_W'(released);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credits_used <= '0;
      end else begin
        credits_used <= credits_next;
      end
      ready_q <= !core_reset_next
              && (core_reset || credits_next + CREDIT_W'(ready_q) < CREDIT_W'(RESULT_FIFO_ENTRIES));
    end

    assign credit_ready[p] = ready_q;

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
        credits_bound: assert (credits_used <= CREDIT_W'(RESULT_FIFO_ENTRIES));
        buffer_bound: assert (buffer_count <= CREDIT_W'(BUFFER_ENTRIES));
        no_result_lost: assert (!(final_live && buffer_count - CREDIT_W'(drawn) == CREDIT_W'(BUFFER_ENTRIES)));
      end
    end
`endif
  end

endmodule
