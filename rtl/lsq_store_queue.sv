// Store queue of one slice, searched by the load pipes and by committed-store transfers.
module lsq_store_queue
  import lsq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic                                 scan_en,

  // ALLOCATION
  input  logic                                 alloc_valid,
  input  logic [STORE_INDEX_W-1:0]             alloc_index,
  input  logic [THREAD_W-1:0]                  alloc_thread,
  input  logic [SSN_W-1:0]                     alloc_ssn,
  input  logic [KIND_W-1:0]                    alloc_kind,

  // STORE ADDRESS WRITES
  input  logic [1:0]                           address_write,        // store entry owned by this slice
  input  logic [1:0][STORE_INDEX_W-1:0]        address_index,
  input  logic [1:0][CHUNK_W-1:0]              address_chunk,
  input  logic [1:0][MASK_W-1:0]               address_mask,

  // LOAD SEARCHES
  input  logic [1:0]                           load_valid,
  input  logic [1:0][THREAD_W-1:0]             load_thread,
  input  logic [1:0][SSN_W-1:0]                load_ssn,             // store tag
  input  logic [1:0][CHUNK_W-1:0]              load_chunk,
  input  logic [1:0][MASK_W-1:0]               load_mask,

  // TRANSFER SEARCHES AND RELEASES
  input  logic [1:0]                           transfer_valid,
  input  logic [1:0][THREAD_W-1:0]             transfer_thread,
  input  logic [1:0][SSN_W-1:0]                transfer_ssn,
  input  logic [1:0]                           transfer_force,
  input  logic [1:0]                           transfer_copy,
  input  logic [1:0]                           release_valid,        // store entry owned by this slice
  input  logic [1:0][STORE_INDEX_W-1:0]        release_index,

  // FLUSH
  input  logic                                 flush_valid,
  input  logic [THREAD_W-1:0]                  flush_thread,
  input  logic [SSN_W-1:0]                     flush_ssn,

  // STORE DATA MEMORY
  input  logic                                 written_valid,        // memory write at this edge
  input  logic [STORE_INDEX_W-1:0]             written_index,
  output logic [1:0]                           read_enable,          // per copy
  output logic [1:0][STORE_INDEX_W-1:0]        read_address,
  input  logic [1:0][PARITY_W+DATA_W-1:0]      read_data,            // {parity, data}, one edge after the address

  // FORWARDING CANDIDATES
  output logic [1:0]                           forward_found,
  output logic [1:0][SSN_W-1:0]                forward_ssn,
  output logic [1:0][MASK_W/2-1:0]             forward_mask,         // folded onto one half
  output logic [1:0][MASK_W/2-1:0]             forward_cover,        // folded onto one half
  output logic [1:0]                           forward_half,         // the masks are of bytes 15 to 8
  output logic [1:0]                           forward_data_valid,
  output logic [1:0]                           forward_atomic,
  output logic [1:0]                           forward_conflict,

  // ENTRY STATUS
  output logic [STORE_ENTRIES-1:0]             store_dropped,
  output logic [THREADS-1:0]                   store_atomic,

  // TRANSFER RESULTS
  output logic [1:0]                           transfer_found,
  output logic [1:0][STORE_INDEX_W-1:0]        transfer_index,
  output logic [1:0][CHUNK_W-1:0]              transfer_chunk,
  output logic [1:0][MASK_W/2-1:0]             transfer_mask,        // folded onto one half
  output logic [1:0]                           transfer_half,
  output logic [1:0][KIND_W-1:0]               transfer_kind,
  output logic [1:0]                           transfer_ready,
  output logic [1:0]                           transfer_read_copy,

  // HALF WORD READ FROM EACH COPY
  output logic [1:0][DATA_W/2-1:0]             copy_data,
  output logic [1:0][PARITY_W/2-1:0]           copy_parity
);

  localparam int HALF_BYTES = MASK_W / 2;
  localparam int HALF_W = DATA_W / 2;
  localparam int HALF_PARITY_W = PARITY_W / 2;

  // Accesses are naturally aligned and at most eight bytes, so every mask lies in one
  // half of the chunk, and so does every store that overlaps a load.
  function automatic logic upper_half(input logic [MASK_W-1:0] mask);
    return |(mask >> HALF_BYTES);
  endfunction

  function automatic logic [HALF_BYTES-1:0] folded(input logic [MASK_W-1:0] mask);
    return mask[MASK_W-1:HALF_BYTES] | mask[HALF_BYTES-1:0];
  endfunction

  // ENTRY STATE
  logic [STORE_ENTRIES-1:0]                      valid;
  logic [STORE_ENTRIES-1:0]                      data_valid;
  logic [STORE_ENTRIES-1:0][THREAD_W-1:0]        thread;
  logic [STORE_ENTRIES-1:0][SSN_W-1:0]           ssn;
  logic [STORE_ENTRIES-1:0][KIND_W-1:0]          kind;
  logic [STORE_ENTRIES-1:0][CHUNK_W-1:0]         chunk;
  logic [STORE_ENTRIES-1:0][MASK_W-1:0]          mask;
  logic [STORE_ENTRIES-1:0][STORE_ENTRIES-1:0]   older;       // [i][j]: entry j is older than entry i
  logic [STORE_ENTRIES-1:0][STORE_ENTRIES-1:0]   younger;     // [i][j]: entry j is younger than entry i

  // SEARCH AND FLUSH VECTORS
  logic [1:0][STORE_ENTRIES-1:0]                 load_match;
  logic [1:0][STORE_ENTRIES-1:0]                 transfer_match;
  logic [STORE_ENTRIES-1:0]                      flush_drop;

  // AGE ROW OF A NEW ENTRY
  logic [STORE_ENTRIES-1:0]                      alloc_older;
  logic [STORE_ENTRIES-1:0]                      alloc_column;

  always_comb begin
    for (int j = 0; j < STORE_ENTRIES; j++) begin
      alloc_older[j] = valid[j] && thread[j] == alloc_thread;
      alloc_column[j] = alloc_valid && alloc_index == STORE_INDEX_W'(j);
    end
  end

  for (genvar i = 0; i < STORE_ENTRIES; i++) begin : entry
    logic                         allocate;
    logic [1:0]                   address;
    logic                         released;
    logic                         written;
    logic                         entry_clock;
    logic                         age_clock;
    logic                         entry_valid;
    logic                         entry_address_valid;
    logic                         entry_data_valid;
    logic [THREAD_W-1:0]          entry_thread;
    logic [SSN_W-1:0]             entry_ssn;
    logic [KIND_W-1:0]            entry_kind;
    logic [CHUNK_W-1:0]           entry_chunk;
    logic [MASK_W-1:0]            entry_mask;
    logic [STORE_ENTRIES-1:0]     entry_older;

    assign allocate = alloc_column[i];
    assign address[0] = address_write[0] && address_index[0] == STORE_INDEX_W'(i);
    assign address[1] = address_write[1] && address_index[1] == STORE_INDEX_W'(i);
    assign released = (release_valid[0] && release_index[0] == STORE_INDEX_W'(i))
                      || (release_valid[1] && release_index[1] == STORE_INDEX_W'(i));
    assign written = written_valid && written_index == STORE_INDEX_W'(i);
    assign flush_drop[i] = flush_valid && entry_valid && entry_thread == flush_thread
                           && !ssn_before(entry_ssn, flush_ssn);

    lsq_clock_gate gate (
      .clk         (clk),
      .enable      (allocate || address[0] || address[1] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    // Chunk and mask are loaded on every opening of the gate. At allocation they
    // take whatever the store port carries, which is harmless because address-valid is clear.
    always_ff @(posedge entry_clock) begin
      if (allocate) begin
        entry_thread <= alloc_thread;
        entry_ssn <= alloc_ssn;
        entry_kind <= alloc_kind;
      end
      entry_chunk <= address[1] ? address_chunk[1] : address_chunk[0];
      entry_mask <= address[1] ? address_mask[1] : address_mask[0];
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_valid <= 1'b0;
        entry_address_valid <= 1'b0;
        entry_data_valid <= 1'b0;
      end else if (allocate) begin
        entry_valid <= 1'b1;
        entry_address_valid <= 1'b0;
        entry_data_valid <= 1'b0;
      end else begin
        if (released || flush_drop[i]) begin
          entry_valid <= 1'b0;
        end
        if (address[0] || address[1]) begin
          entry_address_valid <= 1'b1;
        end
        if (written) begin
          entry_data_valid <= 1'b1;
        end
      end
    end

    // age row: a new entry is younger than every valid entry of its thread,
    // and every other row forgets the slot it reuses
    lsq_clock_gate age_gate (
      .clk         (clk),
      .enable      (alloc_valid || core_reset),
      .test_enable (scan_en),
      .gated_clk   (age_clock)
    );

    always_ff @(posedge age_clock) begin
      if (allocate) begin
        entry_older <= alloc_older;
      end else begin
        entry_older <= entry_older & ~alloc_column;
      end
    end

    // searches
    for (genvar p = 0; p < 2; p++) begin : load_port
      assign load_match[p][i] = load_valid[p] && entry_valid && entry_address_valid
                                && entry_thread == load_thread[p]
                                && ssn_before(entry_ssn, load_ssn[p])
                                && entry_chunk == load_chunk[p]
                                && |(entry_mask & load_mask[p]);
      assign transfer_match[p][i] = transfer_valid[p] && entry_valid && entry_address_valid
                                    && entry_thread == transfer_thread[p]
                                    && entry_ssn == transfer_ssn[p];
    end

    assign valid[i] = entry_valid;
    assign data_valid[i] = entry_data_valid;
    assign thread[i] = entry_thread;
    assign ssn[i] = entry_ssn;
    assign kind[i] = entry_kind;
    assign chunk[i] = entry_chunk;
    assign mask[i] = entry_mask;
    assign older[i] = entry_older;
  end

  always_comb begin
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      for (int j = 0; j < STORE_ENTRIES; j++) begin
        younger[i][j] = older[j][i];
      end
    end
  end

  // ENTRY STATUS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      store_dropped <= '0;
      store_atomic <= '0;
    end else begin
      store_dropped <= flush_drop;
      // An entry that the flush drops at this edge no longer counts, so the flag follows
      // the flush at the same edge as the entry itself.
      for (int t = 0; t < THREADS; t++) begin
        store_atomic[t] <= 1'b0;
        for (int i = 0; i < STORE_ENTRIES; i++) begin
          if (valid[i] && !flush_drop[i] && thread[i] == THREAD_W'(t) && kind[i] != KIND_STORE) begin
            store_atomic[t] <= 1'b1;
          end
        end
      end
    end
  end

  // EDGE 3: MATCH VECTORS
  logic [1:0][STORE_ENTRIES-1:0]                 load_match_q;
  logic [1:0][MASK_W-1:0]                        load_mask_q;
  logic [1:0][STORE_ENTRIES-1:0]                 transfer_match_q;
  logic [1:0]                                    transfer_force_q;
  logic [1:0]                                    transfer_copy_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_match_q <= '0;
      transfer_match_q <= '0;
    end else begin
      load_match_q <= load_match;
      transfer_match_q <= transfer_match;
    end
  end

  always_ff @(posedge clk) begin
    load_mask_q <= load_mask;
    transfer_force_q <= transfer_force;
    transfer_copy_q <= transfer_copy;
  end

  // EDGE 4: YOUNGEST MATCH
  // The selected fields and data-valid are taken before edge 4, the same state
  // that the memory read at edge 4 returns.
  logic [1:0][STORE_ENTRIES-1:0]                 youngest;
  logic [1:0]                                    load_found;
  logic [1:0][STORE_INDEX_W-1:0]                 load_index;
  logic [1:0][SSN_W-1:0]                         load_pick_ssn;
  logic [1:0][MASK_W-1:0]                        load_pick_mask;
  logic [1:0][MASK_W-1:0]                        load_cover;
  logic [1:0]                                    load_pick_data_valid;
  logic [1:0]                                    load_pick_atomic;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      load_found[p] = |load_match_q[p];
      load_index[p] = '0;
      load_pick_ssn[p] = '0;
      load_pick_mask[p] = '0;
      load_cover[p] = '0;
      load_pick_data_valid[p] = 1'b0;
      load_pick_atomic[p] = 1'b0;
      for (int i = 0; i < STORE_ENTRIES; i++) begin
        youngest[p][i] = load_match_q[p][i] && !(|(load_match_q[p] & younger[i]));
        if (youngest[p][i]) begin
          load_index[p] = load_index[p] | STORE_INDEX_W'(i);
          load_pick_ssn[p] = load_pick_ssn[p] | ssn[i];
          load_pick_mask[p] = load_pick_mask[p] | mask[i];
          load_pick_data_valid[p] = load_pick_data_valid[p] | data_valid[i];
          load_pick_atomic[p] = load_pick_atomic[p] | (kind[i] != KIND_STORE);
        end
        if (load_match_q[p][i]) begin
          load_cover[p] = load_cover[p] | mask[i];
        end
      end
      load_cover[p] = load_cover[p] & load_mask_q[p];
    end
  end

  // EDGE 4: TRANSFER MATCH
  // A match needs address-valid, so ready is the data-valid of the entry.
  logic [1:0]                                    transfer_present;
  logic [1:0][STORE_INDEX_W-1:0]                 transfer_pick_index;
  logic [1:0][CHUNK_W-1:0]                       transfer_pick_chunk;
  logic [1:0][MASK_W-1:0]                        transfer_pick_mask;
  logic [1:0][KIND_W-1:0]                        transfer_pick_kind;
  logic [1:0]                                    transfer_pick_ready;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      transfer_present[r] = |transfer_match_q[r];
      transfer_pick_index[r] = '0;
      transfer_pick_chunk[r] = '0;
      transfer_pick_mask[r] = '0;
      transfer_pick_kind[r] = '0;
      transfer_pick_ready[r] = 1'b0;
      for (int i = 0; i < STORE_ENTRIES; i++) begin
        if (transfer_match_q[r][i]) begin
          transfer_pick_index[r] = transfer_pick_index[r] | STORE_INDEX_W'(i);
          transfer_pick_chunk[r] = transfer_pick_chunk[r] | chunk[i];
          transfer_pick_mask[r] = transfer_pick_mask[r] | mask[i];
          transfer_pick_kind[r] = transfer_pick_kind[r] | kind[i];
          transfer_pick_ready[r] = transfer_pick_ready[r] | data_valid[i];
        end
      end
    end
  end

  // EDGE 4: READ PORT ARBITRATION
  // Transfer r reads copy r, moves to the other copy when load pipe r reads copy r
  // and the other copy is idle, and otherwise takes copy r from the load. A forced
  // transfer reads the copy it names; when two transfers want one copy the forced
  // one keeps it (transfer 0 if both are forced) and the other reads the other copy.
  logic [1:0]                                    wanted_copy;
  logic                                          copy_collision;
  logic [1:0]                                    read_copy;
  logic [1:0]                                    transfer_on_copy;
  logic [1:0][STORE_INDEX_W-1:0]                 transfer_address;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (transfer_force_q[r]) begin
        wanted_copy[r] = transfer_copy_q[r];
      end else if (load_found[r] && !load_found[1-r] && !transfer_present[1-r]) begin
        wanted_copy[r] = 1'(1 - r);
      end else begin
        wanted_copy[r] = 1'(r);
      end
    end

    copy_collision = transfer_present[0] && transfer_present[1] && wanted_copy[0] == wanted_copy[1];
    read_copy[0] = wanted_copy[0] ^ (copy_collision && transfer_force_q[1] && !transfer_force_q[0]);
    read_copy[1] = wanted_copy[1] ^ (copy_collision && !(transfer_force_q[1] && !transfer_force_q[0]));

    for (int c = 0; c < 2; c++) begin
      transfer_on_copy[c] = 1'b0;
      transfer_address[c] = '0;
      for (int r = 0; r < 2; r++) begin
        if (transfer_present[r] && read_copy[r] == 1'(c)) begin
          transfer_on_copy[c] = 1'b1;
          transfer_address[c] = transfer_address[c] | transfer_pick_index[r];
        end
      end
      read_enable[c] = load_found[c] || transfer_on_copy[c];
      read_address[c] = transfer_on_copy[c] ? transfer_address[c] : load_index[c];
    end
  end

  // EDGE 4 REGISTERS
  // Wide fields are clocked only when a store was found. The cover mask is clocked
  // every cycle because it must read zero when nothing matched.
  logic [1:0]                                    load_found_e4;
  logic [1:0]                                    load_conflict_e4;
  logic [1:0]                                    load_data_valid_e4;
  logic [1:0]                                    load_atomic_e4;
  logic [1:0][MASK_W-1:0]                        load_cover_e4;
  logic [1:0][SSN_W-1:0]                         load_ssn_e4;
  logic [1:0][MASK_W-1:0]                        load_mask_e4;
  logic [1:0]                                    transfer_found_e4;
  logic [1:0]                                    transfer_ready_e4;
  logic [1:0]                                    transfer_copy_e4;
  logic [1:0][STORE_INDEX_W-1:0]                 transfer_index_e4;
  logic [1:0][CHUNK_W-1:0]                       transfer_chunk_e4;
  logic [1:0][MASK_W-1:0]                        transfer_mask_e4;
  logic [1:0][KIND_W-1:0]                        transfer_kind_e4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_found_e4 <= '0;
      load_conflict_e4 <= '0;
      load_data_valid_e4 <= '0;
      load_atomic_e4 <= '0;
      load_cover_e4 <= '0;
      transfer_found_e4 <= '0;
      transfer_ready_e4 <= '0;
    end else begin
      load_found_e4 <= load_found;
      load_conflict_e4 <= load_found & transfer_on_copy;
      load_data_valid_e4 <= load_pick_data_valid;
      load_atomic_e4 <= load_pick_atomic;
      load_cover_e4 <= load_cover;
      transfer_found_e4 <= transfer_present;
      transfer_ready_e4 <= transfer_pick_ready;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : pipe_e4
    logic                          load_clock;
    logic                          transfer_clock;
    logic [SSN_W-1:0]              ssn_r;
    logic [MASK_W-1:0]             mask_r;
    logic                          copy_r;
    logic [STORE_INDEX_W-1:0]      index_r;
    logic [CHUNK_W-1:0]            chunk_r;
    logic [MASK_W-1:0]             transfer_mask_r;
    logic [KIND_W-1:0]             kind_r;

    lsq_clock_gate load_gate (
      .clk         (clk),
      .enable      (load_found[p] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
      ssn_r <= load_pick_ssn[p];
      mask_r <= load_pick_mask[p];
    end

    lsq_clock_gate transfer_gate (
      .clk         (clk),
      .enable      (transfer_present[p] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (transfer_clock)
    );

    always_ff @(posedge transfer_clock) begin
      copy_r <= read_copy[p];
      index_r <= transfer_pick_index[p];
      chunk_r <= transfer_pick_chunk[p];
      transfer_mask_r <= transfer_pick_mask[p];
      kind_r <= transfer_pick_kind[p];
    end

    assign load_ssn_e4[p] = ssn_r;
    assign load_mask_e4[p] = mask_r;
    assign transfer_copy_e4[p] = copy_r;
    assign transfer_index_e4[p] = index_r;
    assign transfer_chunk_e4[p] = chunk_r;
    assign transfer_mask_e4[p] = transfer_mask_r;
    assign transfer_kind_e4[p] = kind_r;
  end

  // EDGE 5: OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      forward_found <= '0;
      forward_conflict <= '0;
      forward_data_valid <= '0;
      forward_atomic <= '0;
      forward_cover <= '0;
      transfer_found <= '0;
      transfer_ready <= '0;
    end else begin
      forward_found <= load_found_e4;
      forward_conflict <= load_conflict_e4;
      forward_data_valid <= load_data_valid_e4;
      forward_atomic <= load_atomic_e4;
      for (int p = 0; p < 2; p++) begin
        forward_cover[p] <= folded(load_cover_e4[p]);
      end
      transfer_found <= transfer_found_e4;
      transfer_ready <= transfer_ready_e4;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : pipe_e5
    logic                          load_clock;
    logic                          transfer_clock;
    logic [SSN_W-1:0]              ssn_r;
    logic [HALF_BYTES-1:0]         mask_r;
    logic                          half_r;
    logic                          copy_r;
    logic [STORE_INDEX_W-1:0]      index_r;
    logic [CHUNK_W-1:0]            chunk_r;
    logic [HALF_BYTES-1:0]         transfer_mask_r;
    logic                          transfer_half_r;
    logic [KIND_W-1:0]             kind_r;

    lsq_clock_gate load_gate (
      .clk         (clk),
      .enable      (load_found_e4[p] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
      ssn_r <= load_ssn_e4[p];
      mask_r <= folded(load_mask_e4[p]);
      half_r <= upper_half(load_mask_e4[p]);
    end

    lsq_clock_gate transfer_gate (
      .clk         (clk),
      .enable      (transfer_found_e4[p] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (transfer_clock)
    );

    always_ff @(posedge transfer_clock) begin
      copy_r <= transfer_copy_e4[p];
      index_r <= transfer_index_e4[p];
      chunk_r <= transfer_chunk_e4[p];
      transfer_mask_r <= folded(transfer_mask_e4[p]);
      transfer_half_r <= upper_half(transfer_mask_e4[p]);
      kind_r <= transfer_kind_e4[p];
    end

    assign forward_ssn[p] = ssn_r;
    assign forward_mask[p] = mask_r;
    assign forward_half[p] = half_r;
    assign transfer_read_copy[p] = copy_r;
    assign transfer_index[p] = index_r;
    assign transfer_chunk[p] = chunk_r;
    assign transfer_mask[p] = transfer_mask_r;
    assign transfer_half[p] = transfer_half_r;
    assign transfer_kind[p] = kind_r;
  end

  // EDGE 5: HALF WORDS
  // Copy c is read by the transfer that took it, or else by load pipe c. Only the half
  // of the word that its reader needs leaves the slice. The reader is found from the
  // edge 4 registers, which keeps it off the read address path.
  logic [1:0]                                    copy_read;
  logic [1:0]                                    copy_upper;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      copy_read[c] = load_found_e4[c];
      copy_upper[c] = upper_half(load_mask_e4[c]);
      for (int r = 0; r < 2; r++) begin
        if (transfer_found_e4[r] && transfer_copy_e4[r] == 1'(c)) begin
          copy_read[c] = 1'b1;
          copy_upper[c] = upper_half(transfer_mask_e4[r]);
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : copy_e5
    logic                          copy_clock;
    logic [HALF_W-1:0]             data_r;
    logic [HALF_PARITY_W-1:0]      parity_r;

    lsq_clock_gate copy_gate (
      .clk         (clk),
      .enable      (copy_read[c] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      if (copy_upper[c]) begin
        data_r <= read_data[c][DATA_W-1:HALF_W];
        parity_r <= read_data[c][DATA_W+PARITY_W-1:DATA_W+HALF_PARITY_W];
      end else begin
        data_r <= read_data[c][HALF_W-1:0];
        parity_r <= read_data[c][DATA_W+HALF_PARITY_W-1:DATA_W];
      end
    end

    assign copy_data[c] = data_r;
    assign copy_parity[c] = parity_r;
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

  address_port_collision: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    !(&address_write && address_index[0] == address_index[1]));

  transfer_unique: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    $onehot0(transfer_match_q[0]) && $onehot0(transfer_match_q[1]));

  // the folded masks and half words need every access in one half of its chunk
  for (genvar p = 0; p < 2; p++) begin : check_port
    store_in_half: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      !(address_write[p] && upper_half(address_mask[p]) && |address_mask[p][HALF_BYTES-1:0]));

    load_in_half: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      !(load_valid[p] && upper_half(load_mask[p]) && |load_mask[p][HALF_BYTES-1:0]));
  end
`endif

endmodule
