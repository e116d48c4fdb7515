// Committed-store buffer: transfers from the slices, write-combining and drain.
module lsq_csb
  import lsq_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,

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

  // FORWARDING CHECK (hit registered one edge after the request)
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
  localparam int RESULT_DELAY = 5;                   // request register (E1) to result register (E6)
  localparam int HISTORY_ENTRIES = 8;
  localparam int HISTORY_W = $clog2(HISTORY_ENTRIES);
  localparam logic [HISTORY_W-1:0] HISTORY_LAST_AGE = HISTORY_W'(HISTORY_ENTRIES - 1);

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
  logic                   fire;
  logic                   mark;
  logic [ENTRY_W-1:0]     mark_pointer;
  logic [ENTRY_W-1:0]     drain_index;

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

  // Round robin over threads with committed stores still in the slices
  logic                pick_valid;
  logic                pick_two;
  logic [THREAD_W-1:0] pick;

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
    end else begin
      transfer_valid <= {pick_two, pick_valid};
      if (pick_valid) begin
        transfer_thread <= {pick, pick};
        transfer_ssn <= {after_ssn[pick], next_ssn[pick]};
        transfer_force <= {1'b0, force_pending[pick]};
        transfer_copy <= {1'b0, force_copy[pick]};
        last_pick <= pick;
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

  // REQUESTS IN FLIGHT (E2 TO E6)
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

  // RESULT REGISTER (E6)
  logic [1:0]               answer_found;
  logic [1:0]               answer_ready;
  logic [1:0]               answer_copy;
  logic [SLICE_W-1:0]       answer_slice [2];
  logic [STORE_INDEX_W-1:0] answer_index [2];
  logic [CHUNK_W-1:0]       answer_chunk [2];
  logic [MASK_W-1:0]        answer_mask [2];
  logic [KIND_W-1:0]        answer_kind [2];
  logic [DATA_W-1:0]        answer_data [2];
  logic [PARITY_W-1:0]      answer_parity [2];

  logic [1:0]               merged_found;
  logic [1:0]               merged_ready;
  logic [1:0]               merged_copy;
  logic [SLICE_W-1:0]       merged_slice [2];
  logic [STORE_INDEX_W-1:0] merged_index [2];
  logic [CHUNK_W-1:0]       merged_chunk [2];
  logic [MASK_W-1:0]        merged_mask [2];
  logic [KIND_W-1:0]        merged_kind [2];
  logic [DATA_W-1:0]        merged_data [2];
  logic [PARITY_W-1:0]      merged_parity [2];

  // Exactly one slice answers a request, so the fields of the answering slice are ORed.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      merged_found[p] = 1'b0;
      merged_ready[p] = 1'b0;
      merged_copy[p] = 1'b0;
      merged_slice[p] = '0;
      merged_index[p] = '0;
      merged_chunk[p] = '0;
      merged_mask[p] = '0;
      merged_kind[p] = '0;
      merged_data[p] = '0;
      merged_parity[p] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (slice_found[2*s + p]) begin
          merged_found[p] = 1'b1;
          merged_ready[p] = merged_ready[p] | slice_ready[2*s + p];
          merged_copy[p] = merged_copy[p] | slice_read_copy[2*s + p];
          merged_slice[p] = merged_slice[p] | SLICE_W'(s);
          merged_index[p] = merged_index[p] | slice_index[(2*s + p)*STORE_INDEX_W +: STORE_INDEX_W];
          merged_chunk[p] = merged_chunk[p] | slice_chunk[(2*s + p)*CHUNK_W +: CHUNK_W];
          merged_mask[p] = merged_mask[p] | slice_mask[(2*s + p)*MASK_W +: MASK_W];
          merged_kind[p] = merged_kind[p] | slice_kind[(2*s + p)*KIND_W +: KIND_W];
          merged_data[p] = merged_data[p] | slice_data[(2*s + p)*DATA_W +: DATA_W];
          merged_parity[p] = merged_parity[p] | slice_parity[(2*s + p)*PARITY_W +: PARITY_W];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      answer_found <= '0;
    end else begin
      answer_found <= merged_found;
    end
  end

  always_ff @(posedge core_clk) begin
    answer_ready <= merged_ready;
    answer_copy <= merged_copy;
    answer_slice <= merged_slice;
    answer_index <= merged_index;
    answer_chunk <= merged_chunk;
    answer_mask <= merged_mask;
    answer_kind <= merged_kind;
    answer_data <= merged_data;
    answer_parity <= merged_parity;
  end

  // CHECK AND ORDER (E6 CYCLE)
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
  logic [1:0] parity_bad;
  logic [1:0] good;
  store_t     arrival [2];

  assign live_first = arrival_valid_first
                   && arrival_ssn == expected_ssn[arrival_thread]
                   && !(restart_valid && restart_thread == arrival_thread);
  assign live_second = arrival_valid_second && live_first;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      answered[p] = answer_found[p] && answer_ready[p];
      parity_bad[p] = answered[p]
                   && |((odd_parity(answer_data[p]) ^ answer_parity[p]) & touched_groups(answer_mask[p]));
      arrival[p].thread = arrival_thread;
      arrival[p].ssn = arrival_ssn + SSN_W'(p);
      arrival[p].chunk = answer_chunk[p];
      arrival[p].mask = answer_mask[p];
      arrival[p].kind = answer_kind[p];
      arrival[p].data = answer_data[p];
      arrival[p].parity = byte_parity(answer_data[p]);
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
  logic   pair_arrivals;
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
  assign pair_arrivals = answer_chunk[0] == answer_chunk[1]
                      && combine_enable
                      && answer_kind[0] == KIND_STORE
                      && answer_kind[1] == KIND_STORE;
  assign fits_arrivals = pair_arrivals || (upper_half(answer_mask[0]) != upper_half(answer_mask[1]));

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
      pair_go = pair_arrivals;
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
  // therefore go out singly while consecutive stores keep clashing for a port, which still
  // matches the drain rate of one entry a cycle for such stores.
  logic clash;

  assign clash = hold_go || (!hold_valid && (first_valid || second_valid) && take_first && !fits_previous);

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

  // WRITE STAGE REGISTERS (E7)
  logic   pair;
  logic   first_young;                             // the first store's chunk is its thread's youngest
  logic   second_young;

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
    first <= hold_valid ? hold : arrival[0];
    second <= hold_valid ? arrival[0] : arrival[1];
    pair <= pair_go && second_go;
    first_young <= first_young_next;
    second_young <= second_young_next;
    if (hold_go) begin
      hold <= hold_takes_first ? arrival[0] : arrival[1];
    end
  end

  // ENTRY CHOICE (E7 CYCLE)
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

  always_ff @(posedge core_clk) begin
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

  // WRITE REGISTERS (E8)
  logic [1:0]               memory_write;
  logic [ENTRY_W-1:0]       memory_address [2];
  logic [HALF_W-1:0]        memory_data [2];
  logic [HALF_BYTES-1:0]    memory_bytes [2];
  logic                     update_first_valid;
  logic                     update_second_valid;
  update_t                  update_first;
  update_t                  update_second;
  logic [1:0]               written;
  logic [STORE_ENTRY_W-1:0] written_entry [2];
  logic [1:0]               returned_join;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      memory_write <= '0;
      update_first_valid <= 1'b0;
      update_second_valid <= 1'b0;
      written <= '0;
      returned_join <= '0;
    end else begin
      memory_write <= memory_write_next;
      update_first_valid <= first_valid;
      update_second_valid <= second_valid && !pair;
      written <= {second_valid, first_valid};
      returned_join <= 2'(join_first) + 2'(second_valid && !fresh_second);
    end
  end

  always_ff @(posedge core_clk) begin
    memory_address <= memory_address_next;
    memory_data <= memory_data_next;
    memory_bytes <= memory_bytes_next;
    update_first <= update_first_next;
    update_second <= update_second_next;
    written_entry[0] <= first.entry;
    written_entry[1] <= second.entry;
  end

  // BUFFER WRITE (E9)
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

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < CSB_ENTRIES; e++) begin
      if (core_reset) begin
        entry_valid[e] <= 1'b0;
      end else if (update_first_valid && update_first.fresh && update_first.index == ENTRY_W'(e)) begin
        entry_valid[e] <= 1'b1;
      end else if (update_second_valid && update_second.fresh && update_second.index == ENTRY_W'(e)) begin
        entry_valid[e] <= 1'b1;
      end else if (fire && drain_index == ENTRY_W'(e)) begin
        entry_valid[e] <= 1'b0;
      end
    end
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

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < CSB_ENTRIES; e++) begin
      if (entry_hit[e] && entry_update[e].fresh) begin
        entry_thread[e] <= entry_update[e].thread;
        entry_chunk[e] <= entry_update[e].chunk;
        entry_kind[e] <= entry_update[e].kind;
        entry_mask[e] <= entry_update[e].mask;
        entry_parity[e] <= entry_update[e].parity;
        entry_poison[e] <= entry_update[e].poison;
      end else if (entry_hit[e]) begin
        entry_mask[e] <= entry_mask[e] | entry_update[e].mask;
        entry_poison[e] <= entry_poison[e] || entry_update[e].poison;
        for (int b = 0; b < MASK_W; b++) begin
          if (entry_update[e].mask[b]) begin
            entry_parity[e][b] <= entry_update[e].parity[b];
          end
        end
      end
    end
  end

  // Store-queue entries are released once their data is in the buffer
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      release_valid <= '0;
    end else begin
      release_valid <= written;
    end
  end

  always_ff @(posedge core_clk) begin
    release_entry <= {written_entry[1], written_entry[0]};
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
      credit <= fire ? credit_freed : credit_kept;
    end
  end

  // DRAIN
  // Entries are marked in order before they are read, and a mark closes the entry to
  // combining. A join decided in the cycle before the mark is written two edges later, so an
  // entry is read at the earliest two edges after its mark. The memory output holds the last
  // read until the offer register takes it, which lets the read of the next entry go at the
  // edge that loads the offer.
  logic               marked_recent;                   // the last marked entry was marked at the previous edge
  logic               sram_valid;                      // the memory output holds an entry not yet offered
  logic [ENTRY_W-1:0] sram_index;
  logic [1:0]         marked_count;                    // entries marked and not yet read
  logic               readable;
  logic               offer_load;

  // drain_ready comes late, so the pointer steps are formed before it selects them
  logic [ENTRY_W-1:0] mark_after;
  logic [ENTRY_W-1:0] read_after;

  assign mark_after = mark_pointer + ENTRY_W'(1);
  assign read_after = read_pointer + ENTRY_W'(1);
  // Each decision is formed for both values of drain_ready, and the port picks one last.
  logic [1:0] fire_if;
  logic [1:0] offer_load_if;
  logic [1:0] read_if;
  logic [1:0] mark_if;

  assign readable = (marked_count == 2'd2) || (marked_count == 2'd1 && !marked_recent);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      fire_if[r] = drain_valid && (r == 1);
      offer_load_if[r] = sram_valid && (!drain_valid || fire_if[r]) && drain_room;
      read_if[r] = readable && (!sram_valid || offer_load_if[r]);
      mark_if[r] = entry_valid[mark_pointer] && (marked_count != 2'd2 || read_if[r]);
    end
  end

  assign fire = fire_if[drain_ready];
  assign offer_load = offer_load_if[drain_ready];
  assign read = read_if[drain_ready];
  assign mark = mark_if[drain_ready];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      mark_pointer <= '0;
      read_pointer <= '0;
      marked_count <= '0;
      marked_recent <= 1'b0;
      sram_valid <= 1'b0;
      sram_index <= '0;
    end else begin
      mark_pointer <= mark ? mark_after : mark_pointer;
      read_pointer <= read ? read_after : read_pointer;
      marked_count <= marked_count + 2'(mark) - 2'(read);
      marked_recent <= mark;
      if (read) begin
        sram_valid <= 1'b1;
        sram_index <= read_pointer;
      end else if (offer_load) begin
        sram_valid <= 1'b0;
      end
    end
  end

  // Offer register, with the entry's byte parity checked on the way out
  logic [DATA_W-1:0] offer_data;
  logic [MASK_W-1:0] offer_mask;
  logic [MASK_W-1:0] offer_parity;
  logic [MASK_W-1:0] offer_byte_bad;

  assign offer_data = {memory_read_data[1], memory_read_data[0]};
  assign offer_mask = entry_mask[sram_index];
  assign offer_parity = entry_parity[sram_index];

  always_comb begin
    for (int b = 0; b < MASK_W; b++) begin
      offer_byte_bad[b] = offer_mask[b] && !(^{offer_data[8*b +: 8], offer_parity[b]});
    end
  end

  // The narrow fields of the port are reset too, so that no port is unknown after reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drain_valid <= 1'b0;
      drain_kind <= KIND_STORE;
      drain_thread <= '0;
      drain_poison <= 1'b0;
    end else if (offer_load) begin
      drain_valid <= 1'b1;
      drain_kind <= entry_kind[sram_index];
      drain_thread <= entry_thread[sram_index];
      drain_poison <= entry_poison[sram_index] || (|offer_byte_bad);
    end else if (fire) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (offer_load) begin
      drain_index <= sram_index;
      drain_addr <= entry_chunk[sram_index];
      drain_mask <= offer_mask;
      drain_data <= offer_data & bit_mask(offer_mask);
    end
  end

  // DRAIN HISTORY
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
      history_pointer <= history_pointer + HISTORY_W'(fire);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int h = 0; h < HISTORY_ENTRIES; h++) begin
      if (core_reset) begin
        history_valid[h] <= 1'b0;
        history_age[h] <= '0;
      end else if (fire && history_pointer == HISTORY_W'(h)) begin
        history_valid[h] <= 1'b1;
        history_age[h] <= '0;
      end else if (history_age[h] == HISTORY_LAST_AGE) begin
        history_valid[h] <= 1'b0;
      end else begin
        history_age[h] <= history_age[h] + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int h = 0; h < HISTORY_ENTRIES; h++) begin
      if (fire && history_pointer == HISTORY_W'(h)) begin
        history_thread[h] <= drain_thread;
        history_chunk[h] <= drain_addr;
        history_mask[h] <= drain_mask;
      end
    end
  end

  // FORWARDING CHECK (E7)
  logic [1:0] check_any;

  always_comb begin
    logic [THREAD_W-1:0] thread;
    logic [CHUNK_W-1:0]  chunk;
    logic [MASK_W-1:0]   mask;
    for (int p = 0; p < 2; p++) begin
      thread = check_thread[p*THREAD_W +: THREAD_W];
      chunk = check_chunk[p*CHUNK_W +: CHUNK_W];
      mask = check_mask[p*MASK_W +: MASK_W];
      check_any[p] = 1'b0;
      for (int e = 0; e < CSB_ENTRIES; e++) begin
        check_any[p] = check_any[p]
                    || (entry_valid[e] && entry_thread[e] == thread && entry_chunk[e] == chunk
                        && (entry_mask[e] & mask) != '0);
      end
      for (int h = 0; h < HISTORY_ENTRIES; h++) begin
        check_any[p] = check_any[p]
                    || (history_valid[h] && history_thread[h] == thread && history_chunk[h] == chunk
                        && (history_mask[h] & mask) != '0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      check_hit <= '0;
    end else begin
      check_hit <= check_valid & check_any;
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

  // Up to three errors can be seen in a cycle, so they wait in a count and leave one a cycle.
  logic [1:0] errors_seen;
  logic [2:0] errors_waiting;
  logic [3:0] errors_left;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      errors_seen <= '0;
    end else begin
      errors_seen <= 2'(parity_bad[0] && live_first)
                   + 2'(parity_bad[1] && live_second && take_first)
                   + 2'(offer_load && (|offer_byte_bad));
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
        answering[p][s] = slice_found[2*s + p];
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

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      for (int p = 0; p < 2; p++) begin
        one_slice_answers: assert ((answering[p] & (answering[p] - 1'b1)) == '0);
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
      offer_with_room: assert (!offer_load || drain_room);
      marks_counted: assert (ENTRY_W'(marked_count) == mark_pointer - read_pointer);
      for (int e = 0; e < CSB_ENTRIES; e++) begin
        fresh_entry_free: assert (!entry_hit[e] || (entry_update[e].fresh != entry_valid[e]));
      end
      updates_apart: assert (!(update_first_valid && update_second_valid)
                             || update_first.index != update_second.index);
    end
  end

endmodule
