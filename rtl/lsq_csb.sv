// Committed-store buffer: transfers from the slices, write-combining and drain.
module lsq_csb
  import lsq_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  // COMMIT HEADS AND CONFIGURATION
  input  logic [THREADS*SSN_W-1:0]              commit_ssn,        // store commit head per thread
  input  logic                                  combine_enable,
  output logic                                  parity_error,      // one pulse per error seen

  // TRANSFER REQUESTS TO THE SLICES (registered)
  output logic [1:0]                            transfer_valid,
  output logic [2*THREAD_W-1:0]                 transfer_thread,
  output logic [2*SSN_W-1:0]                    transfer_ssn,
  output logic [1:0]                            transfer_force,
  output logic [1:0]                            transfer_copy,
  output logic [1:0]                            release_valid,
  output logic [2*STORE_ENTRY_W-1:0]            release_entry,

  // TRANSFER RESULTS FROM THE FOUR SLICES
  input  logic [SLICES*2-1:0]                   slice_found,
  input  logic [SLICES*2*STORE_INDEX_W-1:0]     slice_index,
  input  logic [SLICES*2*CHUNK_W-1:0]           slice_chunk,
  input  logic [SLICES*2*MASK_W-1:0]            slice_mask,
  input  logic [SLICES*2*KIND_W-1:0]            slice_kind,
  input  logic [SLICES*2*DATA_W-1:0]            slice_data,
  input  logic [SLICES*2*PARITY_W-1:0]          slice_parity,
  input  logic [SLICES*2-1:0]                   slice_ready,
  input  logic [SLICES*2-1:0]                   slice_read_copy,

  // FORWARDING CHECK (request registered here, hit registered one edge later)
  input  logic [1:0]                            check_valid,
  input  logic [2*THREAD_W-1:0]                 check_thread,
  input  logic [2*CHUNK_W-1:0]                  check_chunk,
  input  logic [2*MASK_W-1:0]                   check_mask,
  output logic [1:0]                            check_hit,

  // ATOMICS WAITING TO DRAIN
  output logic [THREADS-1:0]                    atomic_pending,

  // DRAIN PORT
  output logic                                  drain_valid,
  input  logic                                  drain_ready,
  output logic [CHUNK_W-1:0]                    drain_addr,
  output logic [MASK_W-1:0]                     drain_mask,
  output logic [DATA_W-1:0]                     drain_data,
  output logic [KIND_W-1:0]                     drain_kind,
  output logic [THREAD_W-1:0]                   drain_thread,
  output logic                                  drain_poison,
  input  logic                                  drain_room         // from the ordering queue
);

  localparam int ENTRY_W = $clog2(CSB_ENTRIES);
  localparam int CREDIT_W = ENTRY_W + 1;
  localparam int HALF_BYTES = MASK_W / 2;
  localparam int HALF_W = DATA_W / 2;
  localparam int COLUMN_STAGE = 3;                   // flight stage of the slice output (E5)
  localparam int RESULT_DELAY = 7;                   // request register (E1) to checked answer (E8)
  localparam int HISTORY_ENTRIES = 8;
  localparam int HISTORY_W = $clog2(HISTORY_ENTRIES);
  localparam logic [HISTORY_W-1:0] HISTORY_LAST_AGE = HISTORY_W'(HISTORY_ENTRIES - 1);
  localparam int RUN_REQUESTS = 8;                   // transfer requests of one thread in a row
  localparam int RUN_W = $clog2(RUN_REQUESTS);

  // A slice's answer to one transfer request
  typedef struct packed {
    logic                     ready;
    logic                     read_copy;
    logic [STORE_INDEX_W-1:0] index;
    logic [CHUNK_W-1:0]       chunk;
    logic [MASK_W-1:0]        mask;
    logic [KIND_W-1:0]        kind;
    logic [DATA_W-1:0]        data;
    logic [PARITY_W-1:0]      parity;
  } answer_t;

  // A transferred store on its way into the buffer
  typedef struct packed {
    logic [THREAD_W-1:0]      thread;
    logic [SSN_W-1:0]         ssn;                   // checked by the order assertions
    logic [CHUNK_W-1:0]       chunk;
    logic [MASK_W-1:0]        mask;
    logic [KIND_W-1:0]        kind;
    logic [DATA_W-1:0]        data;
    logic [MASK_W-1:0]        parity;                // odd parity per byte
    logic                     poison;
    logic [STORE_ENTRY_W-1:0] entry;                 // store-queue entry to release
  } store_t;

  // A write into one buffer entry
  typedef struct packed {
    logic                     fresh;                 // the entry is new
    logic [ENTRY_W-1:0]       index;
    logic [THREAD_W-1:0]      thread;
    logic [CHUNK_W-1:0]       chunk;
    logic [MASK_W-1:0]        mask;
    logic [MASK_W-1:0]        parity;
    logic [KIND_W-1:0]        kind;
    logic                     poison;
  } update_t;

  // An entry on its way out of the drain port
  typedef struct packed {
    logic [ENTRY_W-1:0]       index;
    logic [CHUNK_W-1:0]       chunk;
    logic [MASK_W-1:0]        mask;
    logic [DATA_W-1:0]        data;
    logic [KIND_W-1:0]        kind;
    logic [THREAD_W-1:0]      thread;
    logic                     poison;
  } offer_t;

  // Stores are naturally aligned, so a store lies in one half of its chunk
  function automatic logic upper_half(input logic [MASK_W-1:0] mask);
    return |(mask >> HALF_BYTES);
  endfunction

  function automatic logic [MASK_W-1:0] byte_parity(input logic [DATA_W-1:0] data);
    logic [MASK_W-1:0] parity;
    for (int b = 0; b < MASK_W; b++) begin
      parity[b] = ~^data[8*b +: 8];
    end
    return parity;
  endfunction

  function automatic logic [PARITY_W-1:0] touched_groups(input logic [MASK_W-1:0] mask);
    logic [PARITY_W-1:0] groups;
    for (int g = 0; g < PARITY_W; g++) begin
      groups[g] = |mask[2*g +: 2];
    end
    return groups;
  endfunction

  function automatic logic [DATA_W-1:0] bit_mask(input logic [MASK_W-1:0] mask);
    logic [DATA_W-1:0] bits;
    for (int b = 0; b < MASK_W; b++) begin
      bits[8*b +: 8] = {8{mask[b]}};
    end
    return bits;
  endfunction

  // BUFFER ENTRIES
  logic [CSB_ENTRIES-1:0] entry_valid;
  logic [THREAD_W-1:0]    entry_thread [CSB_ENTRIES];
  logic [CHUNK_W-1:0]     entry_chunk [CSB_ENTRIES];
  logic [MASK_W-1:0]      entry_mask [CSB_ENTRIES];
  logic [MASK_W-1:0]      entry_parity [CSB_ENTRIES];
  logic [KIND_W-1:0]      entry_kind [CSB_ENTRIES];
  logic [CSB_ENTRIES-1:0] entry_poison;

  // Free entries less the stores in flight, each of which may need one
  logic [CREDIT_W-1:0]    credit;

  // Drain side, used by several sections
  logic                   fired;                     // a drain transferred at the previous edge
  logic [ENTRY_W-1:0]     fired_index;
  logic                   mark;
  logic [ENTRY_W-1:0]     mark_pointer;

  // TRANSFER REQUESTS (E1)
  logic [SSN_W-1:0]    next_ssn [THREADS];         // next SSN to request
  logic [SSN_W-1:0]    expected_ssn [THREADS];     // next SSN to enter the buffer
  logic [THREADS-1:0]  force_pending;              // the next request reads the other copy
  logic [THREADS-1:0]  force_copy;
  logic                restart_valid;              // a request failed at the previous edge
  logic [THREAD_W-1:0] restart_thread;
  logic                restart_force;
  logic                restart_copy;
  logic [THREAD_W-1:0] last_pick;
  logic [3:0]          single_cycles;              // requests go out one at a time while nonzero

  logic [SSN_W-1:0]    after_ssn [THREADS];        // next SSN plus one
  logic [THREADS-1:0]  has_one;
  logic [THREADS-1:0]  has_two;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      after_ssn[t] = next_ssn[t] + SSN_W'(1);
      has_one[t] = ssn_before(next_ssn[t], commit_ssn[t*SSN_W +: SSN_W]);
      has_two[t] = ssn_before(after_ssn[t], commit_ssn[t*SSN_W +: SSN_W]);
    end
  end

  // Threads take turns in runs. The thread of the last request keeps the port while it has
  // committed stores, for up to RUN_REQUESTS requests, so that its stores fill consecutive
  // buffer entries, pairs meet the entry of their chunk while it is still open, and the drain
  // searches of one line follow each other and merge. Then the turn passes round robin.
  logic                pick_valid;
  logic                pick_two;
  logic [THREAD_W-1:0] pick;
  logic                stay;
  logic [RUN_W-1:0]    run_left;                   // requests left in the current run

  assign stay = has_one[last_pick] && (run_left != '0);

  always_comb begin
    logic [THREAD_W-1:0] candidate;
    pick_valid = 1'b0;
    pick = last_pick;
    for (int step = THREADS; step >= 1; step--) begin
      candidate = last_pick + THREAD_W'(step);
      if (has_one[candidate]) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
    if (stay) begin
      pick = last_pick;
    end
    pick_valid = pick_valid && (credit != '0);
    pick_two = pick_valid && has_two[pick] && (credit > CREDIT_W'(1)) && (single_cycles == '0);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      transfer_valid <= '0;
      transfer_thread <= '0;
      transfer_ssn <= '0;
      transfer_force <= '0;
      transfer_copy <= '0;
      last_pick <= '0;
      run_left <= '0;
    end else begin
      transfer_valid <= {pick_two, pick_valid};
      if (pick_valid) begin
        transfer_thread <= {pick, pick};
        transfer_ssn <= {after_ssn[pick], next_ssn[pick]};
        transfer_force <= {1'b0, force_pending[pick]};
        transfer_copy <= {1'b0, force_copy[pick]};
        last_pick <= pick;
        if (pick != last_pick) begin
          run_left <= RUN_W'(RUN_REQUESTS - 1);
        end else if (run_left != '0) begin
          run_left <= run_left - 1'b1;
        end
      end
    end
  end

  // A restart takes effect one edge after the failure. Requests issued until then carry
  // later SSNs and are dropped when they arrive.
  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (core_reset) begin
        next_ssn[t] <= '0;
        force_pending[t] <= 1'b0;
        force_copy[t] <= 1'b0;
      end else if (restart_valid && restart_thread == THREAD_W'(t)) begin
        next_ssn[t] <= expected_ssn[t];
        force_pending[t] <= restart_force;
        force_copy[t] <= restart_copy;
      end else if (pick_valid && pick == THREAD_W'(t)) begin
        next_ssn[t] <= pick_two ? after_ssn[t] + SSN_W'(1) : after_ssn[t];
        force_pending[t] <= 1'b0;
      end
    end
  end

  // REQUESTS IN FLIGHT (E2 TO E8)
  logic [1:0]          flight_valid [RESULT_DELAY];
  logic [THREAD_W-1:0] flight_thread [RESULT_DELAY];
  logic [SSN_W-1:0]    flight_ssn [RESULT_DELAY];
  logic                flight_force [RESULT_DELAY];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int s = 0; s < RESULT_DELAY; s++) begin
        flight_valid[s] <= '0;
      end
    end else begin
      flight_valid[0] <= transfer_valid;
      for (int s = 1; s < RESULT_DELAY; s++) begin
        flight_valid[s] <= flight_valid[s-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    flight_thread[0] <= transfer_thread[THREAD_W-1:0];
    flight_ssn[0] <= transfer_ssn[SSN_W-1:0];
    flight_force[0] <= transfer_force[0];
    for (int s = 1; s < RESULT_DELAY; s++) begin
      flight_thread[s] <= flight_thread[s-1];
      flight_ssn[s] <= flight_ssn[s-1];
      flight_force[s] <= flight_force[s-1];
    end
  end

  // ANSWER COLUMN REGISTERS (E6)
  // A plain copy of each slice's transfer outputs. The floorplan places these registers
  // beside the slice columns, so the long route to the buffer gets a cycle of its own.
  logic    column_found [SLICES][2];
  answer_t column_answer [SLICES][2];

  for (genvar s = 0; s < SLICES; s++) begin : g_answer_column
    logic column_clock;

    lsq_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (flight_valid[COLUMN_STAGE][0] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    for (genvar p = 0; p < 2; p++) begin : g_port
      localparam int I = 2 * s + p;

      logic    answer_column_found_q;
      answer_t answer_column_q;

      always_ff @(posedge column_clock) begin
        if (core_reset) begin
          answer_column_found_q <= 1'b0;
        end else begin
          answer_column_found_q <= slice_found[I];
        end
      end

      always_ff @(posedge column_clock) begin
        answer_column_q.ready <= slice_ready[I];
        answer_column_q.read_copy <= slice_read_copy[I];
        answer_column_q.index <= slice_index[I*STORE_INDEX_W +: STORE_INDEX_W];
        answer_column_q.chunk <= slice_chunk[I*CHUNK_W +: CHUNK_W];
        answer_column_q.mask <= slice_mask[I*MASK_W +: MASK_W];
        answer_column_q.kind <= slice_kind[I*KIND_W +: KIND_W];
        answer_column_q.data <= slice_data[I*DATA_W +: DATA_W];
        answer_column_q.parity <= slice_parity[I*PARITY_W +: PARITY_W];
      end

      assign column_found[s][p] = answer_column_found_q;
      assign column_answer[s][p] = answer_column_q;
    end
  end

  // MERGED ANSWER (E7)
  // Exactly one slice answers a request, so the fields of the answering slice are ORed.
  logic [1:0]         merged_found_next;
  answer_t            merged_next [2];
  logic [SLICE_W-1:0] merged_slice_next [2];
  logic [1:0]         merged_found;
  answer_t            merged [2];
  logic [SLICE_W-1:0] merged_slice [2];
  logic               merged_clock;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      merged_found_next[p] = 1'b0;
      merged_next[p] = '0;
      merged_slice_next[p] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (column_found[s][p]) begin
          merged_found_next[p] = 1'b1;
          merged_next[p] = merged_next[p] | column_answer[s][p];
          merged_slice_next[p] = merged_slice_next[p] | SLICE_W'(s);
        end
      end
    end
  end

  lsq_clock_gate u_merged_gate (
    .clk         (core_clk),
    .enable      (flight_valid[COLUMN_STAGE+1][0] || core_reset),
    .test_enable (scan_en),
    .gated_clk   (merged_clock)
  );

  always_ff @(posedge merged_clock) begin
    if (core_reset) begin
      merged_found <= '0;
    end else begin
      merged_found <= merged_found_next;
    end
  end

  always_ff @(posedge merged_clock) begin
    merged <= merged_next;
    merged_slice <= merged_slice_next;
  end

  // CHECKED ANSWER (E8)
  // The parity check and the compare of the two answers get a stage of their own, ahead
  // of the decisions that depend on them.
  logic [1:0]               answer_found;
  logic [1:0]               answer_ready;
  logic [1:0]               answer_copy;
  logic [SLICE_W-1:0]       answer_slice [2];
  logic [STORE_INDEX_W-1:0] answer_index [2];
  logic [CHUNK_W-1:0]       answer_chunk [2];
  logic [MASK_W-1:0]        answer_mask [2];
  logic [KIND_W-1:0]        answer_kind [2];
  logic [DATA_W-1:0]        answer_data [2];
  logic [MASK_W-1:0]        answer_byte_parity [2];
  logic [1:0]               parity_bad;              // a touched group failed its check
  logic                     pair_arrivals;           // the two answers may share one write
  logic                     answer_clock;

  lsq_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (flight_valid[COLUMN_STAGE+2][0] || core_reset),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    for (int p = 0; p < 2; p++) begin
      if (core_reset) begin
        answer_found[p] <= 1'b0;
        parity_bad[p] <= 1'b0;
      end else begin
        answer_found[p] <= merged_found[p];
        parity_bad[p] <= merged_found[p] && merged[p].ready
                      && |((odd_parity(merged[p].data) ^ merged[p].parity) & touched_groups(merged[p].mask));
      end
    end
  end

  always_ff @(posedge answer_clock) begin
    for (int p = 0; p < 2; p++) begin
      answer_ready[p] <= merged[p].ready;
      answer_copy[p] <= merged[p].read_copy;
      answer_slice[p] <= merged_slice[p];
      answer_index[p] <= merged[p].index;
      answer_chunk[p] <= merged[p].chunk;
      answer_mask[p] <= merged[p].mask;
      answer_kind[p] <= merged[p].kind;
      answer_data[p] <= merged[p].data;
      answer_byte_parity[p] <= byte_parity(merged[p].data);
    end
    pair_arrivals <= merged[0].chunk == merged[1].chunk
                  && merged[0].kind == KIND_STORE
                  && merged[1].kind == KIND_STORE;
  end

  // CHECK AND ORDER (E8 CYCLE)
  // Up to three stores compete here: the one held from the previous cycle and the two
  // answers. Two move on to the write stage when they can share it (a combining pair, or
  // different halves of the chunk, since each memory has one write port). A store that
  // cannot waits one cycle in the hold register; a third one is requested again.
  logic                arrival_valid_first;
  logic                arrival_valid_second;
  logic [THREAD_W-1:0] arrival_thread;
  logic [SSN_W-1:0]    arrival_ssn;
  logic                arrival_force;

  assign arrival_valid_first = flight_valid[RESULT_DELAY-1][0];
  assign arrival_valid_second = flight_valid[RESULT_DELAY-1][1];
  assign arrival_thread = flight_thread[RESULT_DELAY-1];
  assign arrival_ssn = flight_ssn[RESULT_DELAY-1];
  assign arrival_force = flight_force[RESULT_DELAY-1];

  // Requests issued before a restart carry SSNs past the expected one and are dropped.
  logic       live_first;
  logic       live_second;
  logic [1:0] answered;
  logic [1:0] good;
  store_t     arrival [2];

  assign live_first = arrival_valid_first
                   && arrival_ssn == expected_ssn[arrival_thread]
                   && !(restart_valid && restart_thread == arrival_thread);
  assign live_second = arrival_valid_second && live_first;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      answered[p] = answer_found[p] && answer_ready[p];
      arrival[p].thread = arrival_thread;
      arrival[p].ssn = arrival_ssn + SSN_W'(p);
      arrival[p].chunk = answer_chunk[p];
      arrival[p].mask = answer_mask[p];
      arrival[p].kind = answer_kind[p];
      arrival[p].data = answer_data[p];
      arrival[p].parity = answer_byte_parity[p];
      arrival[p].poison = parity_bad[p];
      arrival[p].entry = {answer_index[p], answer_slice[p]};
    end
    // A store read a second time after a parity error is taken, poisoned if it fails again
    good[0] = answered[0] && (!parity_bad[0] || arrival_force);
    good[1] = answered[1] && !parity_bad[1];
  end

  logic take_first;
  logic fail_first;
  logic ready_second;

  assign take_first = live_first && good[0];
  assign fail_first = live_first && !good[0];
  assign ready_second = live_second && take_first && good[1];

  // Pairing rules. The first answer is compared with the store just before it: the held
  // store, or else the last store of the write stage.
  logic   hold_valid;
  store_t hold;
  logic   first_valid;
  logic   second_valid;
  store_t first;
  store_t second;
  logic   [THREAD_W-1:0] previous_thread;
  logic   [CHUNK_W-1:0]  previous_chunk;
  logic   [KIND_W-1:0]   previous_kind;
  logic                  previous_upper;
  logic   pair_previous;
  logic   fits_previous;
  logic   fits_arrivals;

  always_comb begin
    if (hold_valid) begin
      previous_thread = hold.thread;
      previous_chunk = hold.chunk;
      previous_kind = hold.kind;
      previous_upper = upper_half(hold.mask);
    end else if (second_valid) begin
      previous_thread = second.thread;
      previous_chunk = second.chunk;
      previous_kind = second.kind;
      previous_upper = upper_half(second.mask);
    end else begin
      previous_thread = first.thread;
      previous_chunk = first.chunk;
      previous_kind = first.kind;
      previous_upper = upper_half(first.mask);
    end
  end

  assign pair_previous = previous_thread == arrival_thread
                  && previous_chunk == answer_chunk[0]
                  && combine_enable
                  && previous_kind == KIND_STORE
                  && answer_kind[0] == KIND_STORE;
  assign fits_previous = pair_previous || (previous_upper != upper_half(answer_mask[0]));
  assign fits_arrivals = (pair_arrivals && combine_enable) || (upper_half(answer_mask[0]) != upper_half(answer_mask[1]));

  logic overflow;
  logic first_go;
  logic second_go;
  logic hold_go;
  logic hold_takes_first;
  logic pair_go;

  always_comb begin
    if (hold_valid) begin
      first_go = 1'b1;
      second_go = take_first && fits_previous;
      hold_go = take_first && (!fits_previous || ready_second);
      hold_takes_first = !fits_previous;
      overflow = take_first && !fits_previous && ready_second;
      pair_go = pair_previous;
    end else begin
      first_go = take_first;
      second_go = ready_second && fits_arrivals;
      hold_go = ready_second && !fits_arrivals;
      hold_takes_first = 1'b0;
      overflow = 1'b0;
      pair_go = pair_arrivals && combine_enable;
    end
  end

  logic fail_second;
  logic take_second;
  logic restart_next_force;
  logic restart_next_copy;

  assign fail_second = live_second && take_first && (!good[1] || overflow);
  assign take_second = ready_second && !overflow;

  // A first parity error reads the other copy. A store that was found and ready stays so,
  // so a forced read fails only on parity and is then taken.
  always_comb begin
    if (fail_first) begin
      restart_next_force = parity_bad[0];
      restart_next_copy = parity_bad[0] && !answer_copy[0];
    end else begin
      restart_next_force = parity_bad[1];
      restart_next_copy = parity_bad[1] && !answer_copy[1];
    end
  end

  // The take bits come late from the parity check, so the sums are formed first
  logic [SSN_W-1:0] expected_one;
  logic [SSN_W-1:0] expected_two;

  assign expected_one = arrival_ssn + SSN_W'(1);
  assign expected_two = arrival_ssn + SSN_W'(2);

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (core_reset) begin
        expected_ssn[t] <= '0;
      end else if (arrival_thread == THREAD_W'(t) && take_first) begin
        expected_ssn[t] <= take_second ? expected_two : expected_one;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      restart_valid <= 1'b0;
      restart_thread <= '0;
      restart_force <= 1'b0;
      restart_copy <= 1'b0;
    end else begin
      restart_valid <= fail_first || fail_second;
      restart_thread <= arrival_thread;
      restart_force <= restart_next_force;
      restart_copy <= restart_next_copy;
    end
  end

  // Answers that will not be written give their reserved entry back, one edge later
  logic [1:0] returned_check;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      returned_check <= '0;
    end else begin
      returned_check <= 2'(arrival_valid_first && !take_first) + 2'(arrival_valid_second && !take_second);
    end
  end

  // Once a store has had to wait for a write port, a pair of requests would meet the held
  // store and its second half would be asked again, which restarts the thread. Requests
  // therefore go out singly while consecutive stores of one thread keep clashing for a port,
  // which still matches the drain rate of one entry a cycle for such stores. Stores of
  // different threads are not compared, since they never meet in one request.
  logic clash;

  assign clash = hold_go || (!hold_valid && (first_valid || second_valid) && take_first && !fits_previous
                             && previous_thread == arrival_thread);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      single_cycles <= '0;
    end else if (clash) begin
      single_cycles <= '1;
    end else if (single_cycles != '0) begin
      single_cycles <= single_cycles - 1'b1;
    end
  end

  // The write stage compares each store with the youngest entry of its thread. That compare
  // is made here against the chunks the youngest entries will have after this cycle's writes.
  logic [ENTRY_W-1:0]  young_index [THREADS];
  logic [CHUNK_W-1:0]  young_chunk [THREADS];
  logic [CHUNK_W-1:0]  young_chunk_next [THREADS];
  logic [THREAD_W-1:0] first_next_thread;
  logic [CHUNK_W-1:0]  first_next_chunk;
  logic [CHUNK_W-1:0]  second_next_chunk;
  logic                first_young_next;
  logic                second_young_next;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      if (second_valid && second.thread == THREAD_W'(t)) begin
        young_chunk_next[t] = second.chunk;
      end else if (first_valid && first.thread == THREAD_W'(t)) begin
        young_chunk_next[t] = first.chunk;
      end else begin
        young_chunk_next[t] = young_chunk[t];
      end
    end
  end

  assign first_next_thread = hold_valid ? hold.thread : arrival_thread;
  assign first_next_chunk = hold_valid ? hold.chunk : answer_chunk[0];
  assign second_next_chunk = hold_valid ? answer_chunk[0] : answer_chunk[1];
  assign first_young_next = young_chunk_next[first_next_thread] == first_next_chunk;
  assign second_young_next = young_chunk_next[arrival_thread] == second_next_chunk;

  // WRITE STAGE REGISTERS (E9)
  logic   pair;
  logic   first_young;                             // the first store's chunk is its thread's youngest
  logic   second_young;
  logic   stage_clock;
  logic   hold_clock;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      first_valid <= first_go;
      second_valid <= second_go;
      hold_valid <= hold_go;
    end
  end

  always_ff @(posedge core_clk) begin
    pair <= pair_go && second_go;
    first_young <= first_young_next;
    second_young <= second_young_next;
  end

  lsq_clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (hold_valid || arrival_valid_first || core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    first <= hold_valid ? hold : arrival[0];
    second <= hold_valid ? arrival[0] : arrival[1];
  end

  lsq_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_go || core_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold <= hold_takes_first ? arrival[0] : arrival[1];
  end

  // STORE-QUEUE RELEASE (E9)
  // An entry is released from the write stage registers, as soon as its store is bound for
  // the buffer. The slices clear it at E11, the edge at which the buffer entry is written,
  // and a load that misses it there checks the buffer four edges later.
  assign release_valid = {second_valid, first_valid};
  assign release_entry = {second.entry, first.entry};

  // ENTRY CHOICE (E9 CYCLE)
  // A store joins the youngest entry of its thread when the chunk matches and that entry is
  // open: not an atomic and not yet marked for the drain.
  logic [THREADS-1:0] young_open;
  logic [ENTRY_W-1:0] tail;
  logic [ENTRY_W-1:0] tail_next;

  logic               join_first;
  logic               fresh_first;
  logic [ENTRY_W-1:0] target_first;
  logic               same_thread;
  logic               join_second;
  logic               fresh_second;
  logic [ENTRY_W-1:0] target_second;
  logic [ENTRY_W-1:0] free_after_first;

  assign join_first = first_valid
                   && combine_enable
                   && first.kind == KIND_STORE
                   && young_open[first.thread]
                   && first_young;
  assign fresh_first = first_valid && !join_first;
  assign target_first = join_first ? young_index[first.thread] : tail;
  assign tail_next = tail + ENTRY_W'(1);
  assign free_after_first = fresh_first ? tail_next : tail;

  // After the first store, a second store of the same thread is either its pair or goes
  // to a new entry, since the youngest entry is then the first store's.
  assign same_thread = first.thread == second.thread;
  assign join_second = second_valid
                    && !pair
                    && !same_thread
                    && combine_enable
                    && second.kind == KIND_STORE
                    && young_open[second.thread]
                    && second_young;
  assign fresh_second = second_valid && !pair && !join_second;
  assign target_second = pair ? target_first : (join_second ? young_index[second.thread] : free_after_first);

  logic [THREADS-1:0] keep_open;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      keep_open[t] = young_open[t] && !(mark && young_index[t] == mark_pointer);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (core_reset) begin
        young_open[t] <= 1'b0;
      end else if (second_valid && second.thread == THREAD_W'(t)) begin
        young_open[t] <= (pair ? fresh_first : fresh_second) ? (second.kind == KIND_STORE) : keep_open[t];
      end else if (first_valid && first.thread == THREAD_W'(t)) begin
        young_open[t] <= fresh_first ? (first.kind == KIND_STORE) : keep_open[t];
      end else begin
        young_open[t] <= keep_open[t];
      end
    end
  end

  logic young_clock;

  lsq_clock_gate u_young_gate (
    .clk         (core_clk),
    .enable      (first_valid || second_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (young_clock)
  );

  always_ff @(posedge young_clock) begin
    young_chunk <= young_chunk_next;
    for (int t = 0; t < THREADS; t++) begin
      if (second_valid && second.thread == THREAD_W'(t)) begin
        young_index[t] <= target_second;
      end else if (first_valid && first.thread == THREAD_W'(t)) begin
        young_index[t] <= target_first;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tail <= '0;
    end else if (fresh_second) begin
      tail <= free_after_first + ENTRY_W'(1);
    end else begin
      tail <= free_after_first;
    end
  end

  // Memory writes: each store writes the memory of its half. Two stores in one half are a
  // combining pair and share one write, the second store's bytes winning.
  logic [1:0]            memory_write_next;
  logic [ENTRY_W-1:0]    memory_address_next [2];
  logic [HALF_W-1:0]     memory_data_next [2];
  logic [HALF_BYTES-1:0] memory_bytes_next [2];

  always_comb begin
    logic first_here;
    logic second_here;
    logic second_byte;
    for (int h = 0; h < 2; h++) begin
      first_here = first_valid && (upper_half(first.mask) == 1'(h));
      second_here = second_valid && (upper_half(second.mask) == 1'(h));
      memory_write_next[h] = first_here || second_here;
      memory_address_next[h] = first_here ? target_first : target_second;
      for (int b = 0; b < HALF_BYTES; b++) begin
        second_byte = second_here && second.mask[h*HALF_BYTES + b];
        memory_data_next[h][8*b +: 8] = second_byte ? second.data[8*(h*HALF_BYTES + b) +: 8]
                                                    : first.data[8*(h*HALF_BYTES + b) +: 8];
        memory_bytes_next[h][b] = (first_here && first.mask[h*HALF_BYTES + b]) || second_byte;
      end
    end
  end

  // Entry updates: a pair folds into the first store's update
  update_t update_first_next;
  update_t update_second_next;

  always_comb begin
    update_first_next.fresh = fresh_first;
    update_first_next.index = target_first;
    update_first_next.thread = first.thread;
    update_first_next.chunk = first.chunk;
    update_first_next.kind = first.kind;
    update_first_next.mask = first.mask | (pair ? second.mask : '0);
    update_first_next.poison = first.poison || (pair && second.poison);
    for (int b = 0; b < MASK_W; b++) begin
      update_first_next.parity[b] = (pair && second.mask[b]) ? second.parity[b] : first.parity[b];
    end
    update_second_next.fresh = fresh_second;
    update_second_next.index = target_second;
    update_second_next.thread = second.thread;
    update_second_next.chunk = second.chunk;
    update_second_next.kind = second.kind;
    update_second_next.mask = second.mask;
    update_second_next.poison = second.poison;
    update_second_next.parity = second.parity;
  end

  // WRITE REGISTERS (E10)
  logic [1:0]               memory_write;
  logic [ENTRY_W-1:0]       memory_address [2];
  logic [HALF_W-1:0]        memory_data [2];
  logic [HALF_BYTES-1:0]    memory_bytes [2];
  logic                     update_first_valid;
  logic                     update_second_valid;
  update_t                  update_first;
  update_t                  update_second;
  logic [1:0]               returned_join;
  logic                     write_clock;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      memory_write <= '0;
      update_first_valid <= 1'b0;
      update_second_valid <= 1'b0;
      returned_join <= '0;
    end else begin
      memory_write <= memory_write_next;
      update_first_valid <= first_valid;
      update_second_valid <= second_valid && !pair;
      returned_join <= 2'(join_first) + 2'(second_valid && !fresh_second);
    end
  end

  lsq_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (first_valid || second_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    memory_address <= memory_address_next;
    memory_data <= memory_data_next;
    memory_bytes <= memory_bytes_next;
    update_first <= update_first_next;
    update_second <= update_second_next;
  end

  // BUFFER WRITE (E11)
  logic [HALF_W-1:0]  memory_read_data [2];
  logic [HALF_W-1:0]  memory_bit_mask [2];
  logic               read;
  logic [ENTRY_W-1:0] read_pointer;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int b = 0; b < HALF_BYTES; b++) begin
        memory_bit_mask[h][8*b +: 8] = {8{memory_bytes[h][b]}};
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_memory
    lsq_sram_64x64 u_memory (
      .clk           (core_clk),
      .read_enable   (read),
      .read_address  (read_pointer),
      .read_data     (memory_read_data[h]),
      .write_enable  (memory_write[h]),
      .write_address (memory_address[h]),
      .write_data    (memory_data[h]),
      .write_mask    (memory_bit_mask[h])
    );
  end

  // The two updates of a cycle never name one entry, since a pair folds into the first.
  logic [CSB_ENTRIES-1:0] entry_hit;
  update_t                entry_update [CSB_ENTRIES];

  always_comb begin
    for (int e = 0; e < CSB_ENTRIES; e++) begin
      if (update_second_valid && update_second.index == ENTRY_W'(e)) begin
        entry_hit[e] = 1'b1;
        entry_update[e] = update_second;
      end else begin
        entry_hit[e] = update_first_valid && update_first.index == ENTRY_W'(e);
        entry_update[e] = update_first;
      end
    end
  end

  for (genvar e = 0; e < CSB_ENTRIES; e++) begin : g_entry
    logic                valid;
    logic [THREAD_W-1:0] thread;
    logic [CHUNK_W-1:0]  chunk;
    logic [MASK_W-1:0]   mask;
    logic [MASK_W-1:0]   parity;
    logic [KIND_W-1:0]   kind;
    logic                poison;
    logic                entry_clock;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        valid <= 1'b0;
      end else if (entry_hit[e] && entry_update[e].fresh) begin
        valid <= 1'b1;
      end else if (fired && fired_index == ENTRY_W'(e)) begin
        valid <= 1'b0;
      end
    end

    lsq_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_hit[e] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    // A store joins only an entry of its own thread, chunk and kind, so those fields are
    // loaded on every write. Parity is kept only for bytes of the mask.
    always_ff @(posedge entry_clock) begin
      thread <= entry_update[e].thread;
      chunk <= entry_update[e].chunk;
      kind <= entry_update[e].kind;
      if (entry_update[e].fresh) begin
        mask <= entry_update[e].mask;
        poison <= entry_update[e].poison;
      end else begin
        mask <= mask | entry_update[e].mask;
        poison <= poison || entry_update[e].poison;
      end
      for (int b = 0; b < MASK_W; b++) begin
        if (entry_update[e].mask[b]) begin
          parity[b] <= entry_update[e].parity[b];
        end
      end
    end

    assign entry_valid[e] = valid;
    assign entry_thread[e] = thread;
    assign entry_chunk[e] = chunk;
    assign entry_mask[e] = mask;
    assign entry_parity[e] = parity;
    assign entry_kind[e] = kind;
    assign entry_poison[e] = poison;
  end

  // CREDITS
  logic [1:0]          issued;
  logic [CREDIT_W-1:0] credit_kept;
  logic [CREDIT_W-1:0] credit_freed;

  assign issued = 2'(pick_valid) + 2'(pick_two);
  assign credit_kept = credit - CREDIT_W'(issued) + CREDIT_W'(returned_check) + CREDIT_W'(returned_join);
  assign credit_freed = credit_kept + CREDIT_W'(1);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit <= CREDIT_W'(CSB_ENTRIES);
    end else begin
      credit <= fired ? credit_freed : credit_kept;
    end
  end

  // DRAIN
  // Entries are marked in order before they are read, and a mark closes the entry to
  // combining. A join decided in the cycle before the mark is written two edges later, so an
  // entry is read at the earliest two edges after its mark, and its fields are final when
  // the read takes them. The memory output holds the last read until the port stage takes it.
  logic               marked_recent;                   // the last marked entry was marked at the previous edge
  logic               sram_valid;                      // the memory output holds an entry not yet taken
  logic [1:0]         marked_count;                    // entries marked and not yet read
  logic               readable;
  logic               push;                            // the port stage takes the entry read
  logic               skid_valid;
  logic               stalled;                         // the port held an offer at the last edge

  assign readable = (marked_count == 2'd2) || (marked_count == 2'd1 && !marked_recent);
  assign push = sram_valid && !skid_valid && drain_room;
  assign read = readable && (!sram_valid || push);

  // Marking is held back to keep entries open to combining where that costs no drain slot.
  // Nothing is marked while the L1D holds the port off. The newest entry of the buffer is
  // marked only once the drain path ahead of it is empty, unless an entry follows it.
  logic               newest;                          // no entry is allocated behind the mark pointer
  logic               path_empty;

  assign newest = tail == mark_pointer + ENTRY_W'(1);
  assign path_empty = (marked_count == 2'd0) && !sram_valid && !skid_valid && !drain_valid;
  assign mark = entry_valid[mark_pointer]
             && (marked_count != 2'd2 || read)
             && !stalled
             && (!newest || path_empty);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      mark_pointer <= '0;
      read_pointer <= '0;
      marked_count <= '0;
      marked_recent <= 1'b0;
      sram_valid <= 1'b0;
    end else begin
      mark_pointer <= mark ? mark_pointer + ENTRY_W'(1) : mark_pointer;
      read_pointer <= read ? read_pointer + ENTRY_W'(1) : read_pointer;
      marked_count <= marked_count + 2'(mark) - 2'(read);
      marked_recent <= mark;
      if (read) begin
        sram_valid <= 1'b1;
      end else if (push) begin
        sram_valid <= 1'b0;
      end
    end
  end

  // Entry fields of the read, taken at the read edge
  logic [ENTRY_W-1:0]  sram_index;
  logic [CHUNK_W-1:0]  sram_chunk;
  logic [MASK_W-1:0]   sram_mask;
  logic [MASK_W-1:0]   sram_parity;
  logic [KIND_W-1:0]   sram_kind;
  logic [THREAD_W-1:0] sram_thread;
  logic                sram_poison;
  logic                read_clock;

  lsq_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read || core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    sram_index <= read_pointer;
    sram_chunk <= entry_chunk[read_pointer];
    sram_mask <= entry_mask[read_pointer];
    sram_parity <= entry_parity[read_pointer];
    sram_kind <= entry_kind[read_pointer];
    sram_thread <= entry_thread[read_pointer];
    sram_poison <= entry_poison[read_pointer];
  end

  // The read entry, with its byte parity checked
  logic [DATA_W-1:0] read_data;
  logic [MASK_W-1:0] read_byte_bad;
  offer_t            read_offer;

  assign read_data = {memory_read_data[1], memory_read_data[0]};

  always_comb begin
    for (int b = 0; b < MASK_W; b++) begin
      read_byte_bad[b] = sram_mask[b] && !(^{read_data[8*b +: 8], sram_parity[b]});
    end
    read_offer.index = sram_index;
    read_offer.chunk = sram_chunk;
    read_offer.mask = sram_mask;
    read_offer.data = read_data & bit_mask(sram_mask);
    read_offer.kind = sram_kind;
    read_offer.thread = sram_thread;
    read_offer.poison = sram_poison || (|read_byte_bad);
  end

  // PORT STAGE
  // drain_ready arrives late, so it only selects between holding the port registers and
  // loading them. Everything else learns of a drain from the registered handshake one edge
  // later. A skid register catches the entry taken while the port holds, which keeps the
  // stage taking one entry a cycle with a registered condition.
  offer_t skid;
  offer_t port_next;
  logic   port_load;                                 // the port registers may change
  logic   port_take;                                 // they take an entry
  logic   skid_clock;

  assign port_load = drain_ready || !drain_valid;
  assign port_take = port_load && (skid_valid || push);
  assign port_next = skid_valid ? skid : read_offer;

  lsq_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      ((sram_valid && !skid_valid) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid <= read_offer;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
    end else if (port_load) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || push;
    end
  end

  // The narrow fields of the port are reset too, so that no port is unknown after reset
  logic [ENTRY_W-1:0] drain_index;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drain_valid <= 1'b0;
      drain_kind <= KIND_STORE;
      drain_thread <= '0;
      drain_poison <= 1'b0;
    end else begin
      if (port_load) begin
        drain_valid <= skid_valid || push;
      end
      if (port_take) begin
        drain_kind <= port_next.kind;
        drain_thread <= port_next.thread;
        drain_poison <= port_next.poison;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_take) begin
      drain_index <= port_next.index;
      drain_addr <= port_next.chunk;
      drain_mask <= port_next.mask;
      drain_data <= port_next.data;
    end
  end

  // Registered handshake
  logic [THREAD_W-1:0] fired_thread;
  logic [CHUNK_W-1:0]  fired_chunk;
  logic [MASK_W-1:0]   fired_mask;
  logic                fired_clock;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fired <= 1'b0;
      stalled <= 1'b0;
    end else begin
      fired <= drain_valid && drain_ready;
      stalled <= drain_valid && !drain_ready;
    end
  end

  lsq_clock_gate u_fired_gate (
    .clk         (core_clk),
    .enable      (drain_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (fired_clock)
  );

  always_ff @(posedge fired_clock) begin
    fired_index <= drain_index;
    fired_thread <= drain_thread;
    fired_chunk <= drain_addr;
    fired_mask <= drain_mask;
  end

  // DRAIN HISTORY
  // A drain enters the history one edge after it transferred, when its entry is freed, and
  // stays for the rest of the 8 cycles in which a load check must still see it.
  localparam logic [HISTORY_W-1:0] HISTORY_FIRST_AGE = HISTORY_W'(1);

  logic [HISTORY_ENTRIES-1:0] history_valid;
  logic [HISTORY_W-1:0]       history_age [HISTORY_ENTRIES];
  logic [THREAD_W-1:0]        history_thread [HISTORY_ENTRIES];
  logic [CHUNK_W-1:0]         history_chunk [HISTORY_ENTRIES];
  logic [MASK_W-1:0]          history_mask [HISTORY_ENTRIES];
  logic [HISTORY_W-1:0]       history_pointer;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      history_pointer <= '0;
    end else begin
      history_pointer <= history_pointer + HISTORY_W'(fired);
    end
  end

  for (genvar h = 0; h < HISTORY_ENTRIES; h++) begin : g_history
    logic                history_write;
    logic                history_clock;
    logic [THREAD_W-1:0] thread;
    logic [CHUNK_W-1:0]  chunk;
    logic [MASK_W-1:0]   mask;

    assign history_write = fired && history_pointer == HISTORY_W'(h);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        history_valid[h] <= 1'b0;
        history_age[h] <= '0;
      end else if (history_write) begin
        history_valid[h] <= 1'b1;
        history_age[h] <= HISTORY_FIRST_AGE;
      end else if (history_age[h] == HISTORY_LAST_AGE) begin
        history_valid[h] <= 1'b0;
      end else begin
        history_age[h] <= history_age[h] + 1'b1;
      end
    end

    lsq_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (history_write || core_reset),
      .test_enable (scan_en),
      .gated_clk   (history_clock)
    );

    always_ff @(posedge history_clock) begin
      thread <= fired_thread;
      chunk <= fired_chunk;
      mask <= fired_mask;
    end

    assign history_thread[h] = thread;
    assign history_chunk[h] = chunk;
    assign history_mask[h] = mask;
  end

  // FORWARDING CHECK
  // The request is registered first (E6) and the hit is registered at E7.
  logic [1:0]          request_valid;
  logic [THREAD_W-1:0] request_thread [2];
  logic [CHUNK_W-1:0]  request_chunk [2];
  logic [MASK_W-1:0]   request_mask [2];
  logic [1:0]          check_any;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_valid <= '0;
    end else begin
      request_valid <= check_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_request
    logic                request_clock;
    logic [THREAD_W-1:0] thread;
    logic [CHUNK_W-1:0]  chunk;
    logic [MASK_W-1:0]   mask;

    lsq_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (check_valid[p] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock) begin
      thread <= check_thread[p*THREAD_W +: THREAD_W];
      chunk <= check_chunk[p*CHUNK_W +: CHUNK_W];
      mask <= check_mask[p*MASK_W +: MASK_W];
    end

    assign request_thread[p] = thread;
    assign request_chunk[p] = chunk;
    assign request_mask[p] = mask;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      check_any[p] = 1'b0;
      for (int e = 0; e < CSB_ENTRIES; e++) begin
        check_any[p] = check_any[p]
                    || (entry_valid[e] && entry_thread[e] == request_thread[p] && entry_chunk[e] == request_chunk[p]
                        && (entry_mask[e] & request_mask[p]) != '0);
      end
      for (int h = 0; h < HISTORY_ENTRIES; h++) begin
        check_any[p] = check_any[p]
                    || (history_valid[h] && history_thread[h] == request_thread[p]
                        && history_chunk[h] == request_chunk[p]
                        && (history_mask[h] & request_mask[p]) != '0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      check_hit <= '0;
    end else begin
      check_hit <= request_valid & check_any;
    end
  end

  // ATOMICS AND PARITY ERRORS
  logic [THREADS-1:0] atomic_any;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      atomic_any[t] = (hold_valid && hold.thread == THREAD_W'(t) && hold.kind != KIND_STORE)
                   || (first_valid && first.thread == THREAD_W'(t) && first.kind != KIND_STORE)
                   || (second_valid && second.thread == THREAD_W'(t) && second.kind != KIND_STORE)
                   || (update_first_valid && update_first.thread == THREAD_W'(t)
                       && update_first.kind != KIND_STORE)
                   || (update_second_valid && update_second.thread == THREAD_W'(t)
                       && update_second.kind != KIND_STORE);
      for (int e = 0; e < CSB_ENTRIES; e++) begin
        atomic_any[t] = atomic_any[t]
                     || (entry_valid[e] && entry_thread[e] == THREAD_W'(t) && entry_kind[e] != KIND_STORE);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      atomic_pending <= '0;
    end else begin
      atomic_pending <= atomic_any;
    end
  end

  // Up to three errors can be seen in a cycle: they are flagged first, then wait in a count
  // and leave one a cycle.
  logic [2:0] errors_flagged;
  logic [1:0] errors_seen;
  logic [2:0] errors_waiting;
  logic [3:0] errors_left;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      errors_flagged <= '0;
      errors_seen <= '0;
    end else begin
      errors_flagged <= {push && (|read_byte_bad),
                         parity_bad[1] && live_second && take_first,
                         parity_bad[0] && live_first};
      errors_seen <= 2'(errors_flagged[0]) + 2'(errors_flagged[1]) + 2'(errors_flagged[2]);
    end
  end
  assign errors_left = {1'b0, errors_waiting} + 4'(errors_seen) - 4'(errors_waiting != '0 || errors_seen != '0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      errors_waiting <= '0;
      parity_error <= 1'b0;
    end else begin
      errors_waiting <= (errors_left > 4'd7) ? 3'd7 : errors_left[2:0];
      parity_error <= errors_waiting != '0 || errors_seen != '0;
    end
  end

  // CHECKS
  logic [SSN_W-1:0]   written_ssn [THREADS];         // last SSN written per thread
  logic [SLICES-1:0]  answering [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        answering[p][s] = column_found[s][p];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (core_reset) begin
        written_ssn[t] <= '1;
      end else if (second_valid && second.thread == THREAD_W'(t)) begin
        written_ssn[t] <= second.ssn;
      end else if (first_valid && first.thread == THREAD_W'(t)) begin
        written_ssn[t] <= first.ssn;
      end
    end
  end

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
      for (int p = 0; p < 2; p++) begin
        one_slice_answers: assert (!flight_valid[COLUMN_STAGE+1][p] || (answering[p] & (answering[p] - 1'b1)) == '0);
        store_in_one_half: assert (!answered[p] || (answer_mask[p] != '0
                                   && !(|answer_mask[p][HALF_BYTES-1:0] && upper_half(answer_mask[p]))));
      end
      second_request_alone: assert (!(transfer_valid[1] && !transfer_valid[0]));
      forced_read_answered: assert (!(live_first && arrival_force) || answered[0]);
      first_in_order: assert (!first_valid || first.ssn == written_ssn[first.thread] + SSN_W'(1));
      second_in_order: assert (!second_valid
                               || second.ssn == (same_thread ? first.ssn : written_ssn[second.thread]) + SSN_W'(1));
      one_write_per_memory: assert (!(first_valid && second_valid
                                      && upper_half(first.mask) == upper_half(second.mask)) || pair);
      pair_same_thread: assert (!(second_valid && pair) || same_thread);
      credit_in_range: assert (credit <= CREDIT_W'(CSB_ENTRIES));
      skid_behind_port: assert (!skid_valid || drain_valid);
      fired_entry_valid: assert (!fired || entry_valid[fired_index]);
      marks_counted: assert (ENTRY_W'(marked_count) == mark_pointer - read_pointer);
      for (int e = 0; e < CSB_ENTRIES; e++) begin
        fresh_entry_free: assert (!entry_hit[e] || (entry_update[e].fresh != entry_valid[e]));
        join_matches_entry: assert (!entry_hit[e] || entry_update[e].fresh
                                    || (entry_update[e].thread == entry_thread[e]
                                        && entry_update[e].chunk == entry_chunk[e]
                                        && entry_update[e].kind == entry_kind[e]));
      end
      updates_apart: assert (!(update_first_valid && update_second_valid)
                             || update_first.index != update_second.index);
    end
  end
`endif

endmodule
