// Ordering queue: line snoops and drain searches into the one ordering-search port.
module lsq_order_seq
  import lsq_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,

  // SNOOP PORT
  input  logic                          snoop_valid,
  output logic                          snoop_ready,       // registered
  input  logic [LINE_W-1:0]             snoop_line,

  // DRAINS FROM THE BUFFER
  input  logic                          drain_fire,        // a drain transfers at this edge
  input  logic [LINE_W-1:0]             drain_line,
  input  logic [THREAD_W-1:0]           drain_thread,
  output logic                          drain_room,        // registered: room for a drain search next cycle

  // SEARCH TO THE SLICES
  output logic                          order_valid,       // registered, edge 1 of the search
  output logic [LINE_W-1:0]             order_line,
  output logic [THREADS-1:0]            order_threads,

  // COMMIT HOLD COUNTS
  output logic [7:0]                    order_tail,        // searches queued, including this edge's
  output logic [7:0]                    order_reported     // searches whose hits are in the violation records
);

  localparam int INDEX_W = $clog2(ORDER_QUEUE_ENTRIES);
  localparam int COUNT_W = INDEX_W + 1;
  localparam int REPORT_DELAY = 6;                         // E1 register to E7; the counter itself is E8
  localparam logic [1:0] WAIT_FIRST = 2'd1;                // an entry is written one edge after its transfer
  localparam logic [1:0] WAIT_DONE = 2'd3;                 // so the issue edge is the fourth after the transfer
  localparam logic [COUNT_W-1:0] ROOM_LIMIT = COUNT_W'(ORDER_QUEUE_ENTRIES - 2);

  // QUEUE STATE
  logic [LINE_W-1:0]   entry_line [ORDER_QUEUE_ENTRIES];
  logic [THREAD_W-1:0] entry_thread [ORDER_QUEUE_ENTRIES];
  logic                entry_snoop [ORDER_QUEUE_ENTRIES];
  logic [1:0]          entry_wait [ORDER_QUEUE_ENTRIES];   // edges since the entry was written, saturating
  logic [INDEX_W-1:0]  head;
  logic [INDEX_W-1:0]  tail;
  logic [COUNT_W-1:0]  count;
  logic                room;                               // reset to 1 so that a snoop can transfer right after reset

  // PORT REGISTERS
  // The snoop and drain handshakes arrive late in the cycle, so they are only registered
  // here, with their lines, and the queue takes them one edge later.
  logic                snoop_taken;
  logic                drain_taken;
  logic [LINE_W-1:0]   snoop_line_port;
  logic [LINE_W-1:0]   drain_line_port;
  logic [THREAD_W-1:0] drain_thread_port;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      snoop_taken <= 1'b0;
      drain_taken <= 1'b0;
    end else begin
      snoop_taken <= snoop_valid && snoop_ready;
      drain_taken <= drain_fire;
    end
  end

  always_ff @(posedge core_clk) begin
    snoop_line_port <= snoop_line;
    drain_line_port <= drain_line;
    drain_thread_port <= drain_thread;
  end

  // MERGE WITH THE LAST ENTRY
  // A drain merges into the last entry when that is an unissued drain search of its line
  // and thread. The compare is made a cycle ahead, against the drain port's offer and the
  // last entry as it will be after the edge, and registered.
  logic                last_match;
  logic                merge;
  logic [1:0]          taken;
  logic [INDEX_W-1:0]  last;
  logic                issue;

  assign last = tail - 1'b1;
  assign merge = drain_taken && !snoop_taken && last_match;
  assign taken = {1'b0, snoop_taken} + {1'b0, drain_taken && !merge};

  // An entry that takes a merge at this edge restarts its wait, so it does not issue.
  assign issue = (count != '0) && (entry_wait[head] == WAIT_DONE) && !(merge && count == COUNT_W'(1));

  // SUMS FOR 0, 1 OR 2 NEW ENTRIES
  logic [INDEX_W-1:0] tail_plus [3];
  logic [COUNT_W-1:0] count_plus [3];
  logic [COUNT_W-1:0] count_after_issue;
  logic [INDEX_W-1:0] tail_next;
  logic [COUNT_W-1:0] count_next;

  assign count_after_issue = count - COUNT_W'(issue);

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      tail_plus[n] = tail + INDEX_W'(n);
      count_plus[n] = count_after_issue + COUNT_W'(n);
    end
  end

  assign tail_next = tail_plus[taken];
  assign count_next = count_plus[taken];

  // Last entry after this edge, compared with the drain offered in this cycle
  logic                last_next_drain;
  logic [LINE_W-1:0]   last_next_line;
  logic [THREAD_W-1:0] last_next_thread;

  always_comb begin
    if (drain_taken && !merge) begin
      last_next_drain = 1'b1;
      last_next_line = drain_line_port;
      last_next_thread = drain_thread_port;
    end else begin
      last_next_drain = !snoop_taken && !entry_snoop[last];
      last_next_line = entry_line[last];
      last_next_thread = entry_thread[last];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      last_match <= 1'b0;
    end else begin
      last_match <= (count_next != '0)
                 && last_next_drain
                 && last_next_thread == drain_thread
                 && last_next_line == drain_line;
    end
  end

  // ENTRY WRITES
  // A snoop goes before a drain of the same edge.
  logic [INDEX_W-1:0]             drain_slot;
  logic [ORDER_QUEUE_ENTRIES-1:0] snoop_here;
  logic [ORDER_QUEUE_ENTRIES-1:0] drain_here;
  logic [ORDER_QUEUE_ENTRIES-1:0] wait_restart;

  assign drain_slot = snoop_taken ? tail_plus[1] : tail;

  always_comb begin
    for (int i = 0; i < ORDER_QUEUE_ENTRIES; i++) begin
      snoop_here[i] = snoop_taken && (INDEX_W'(i) == tail);
      drain_here[i] = drain_taken && !merge && (INDEX_W'(i) == drain_slot);
      wait_restart[i] = snoop_here[i] || drain_here[i] || (merge && INDEX_W'(i) == last);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ORDER_QUEUE_ENTRIES; i++) begin
      if (core_reset) begin
        entry_wait[i] <= '0;
      end else if (wait_restart[i]) begin
        entry_wait[i] <= WAIT_FIRST;
      end else if (entry_wait[i] != WAIT_DONE) begin
        entry_wait[i] <= entry_wait[i] + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ORDER_QUEUE_ENTRIES; i++) begin
      if (snoop_here[i]) begin
        entry_snoop[i] <= 1'b1;
        entry_line[i] <= snoop_line_port;
      end else if (drain_here[i]) begin
        entry_snoop[i] <= 1'b0;
        entry_thread[i] <= drain_thread_port;
        entry_line[i] <= drain_line_port;
      end
    end
  end

  // POINTERS AND ROOM
  // Room is counted from the entries in place after this edge, without the handshakes of
  // this edge and without the issue of the next cycle. Up to four entries can still arrive
  // then, two of them drains from the buffer's port stage that leave whatever the room
  // says. They fit because a queue of seven or eight entries issues at every edge.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      head <= head + INDEX_W'(issue);
      tail <= tail_next;
      count <= count_next;
      room <= count_next <= ROOM_LIMIT;
    end
  end

  // The room register holds its reset value of 1, so the snoop port is masked while in reset.
  assign snoop_ready = room && !core_reset;
  assign drain_room = room;

  // SEARCH REGISTER (E1)
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      order_line <= entry_line[head];
      order_threads <= entry_snoop[head] ? {THREADS{1'b1}} : ~(THREADS'(1) << entry_thread[head]);
    end
  end

  // COMMIT HOLD COUNTS
  // The count of queued searches includes the handshakes registered at the last edge.
  logic [REPORT_DELAY-1:0] report_delay;
  logic [7:0]              order_queued;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      report_delay <= '0;
      order_queued <= '0;
      order_reported <= '0;
    end else begin
      report_delay <= {report_delay[REPORT_DELAY-2:0], order_valid};
      order_queued <= order_tail;
      order_reported <= order_reported + 8'(report_delay[REPORT_DELAY-1]);
    end
  end

  assign order_tail = order_queued + 8'(taken);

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
      queue_overflow: assert ({1'b0, count_after_issue} + {3'b0, taken} <= (COUNT_W + 1)'(ORDER_QUEUE_ENTRIES));
    end
  end
`endif

endmodule
