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
  localparam logic [1:0] WAIT_DONE = 2'd3;                 // three edges seen, so the issue edge is the fourth

  // QUEUE STATE
  logic [LINE_W-1:0]   entry_line [ORDER_QUEUE_ENTRIES];
  logic [THREAD_W-1:0] entry_thread [ORDER_QUEUE_ENTRIES];
  logic                entry_snoop [ORDER_QUEUE_ENTRIES];
  logic [1:0]          entry_wait [ORDER_QUEUE_ENTRIES];   // edges since the last transfer, saturating
  logic [INDEX_W-1:0]  head;
  logic [INDEX_W-1:0]  tail;
  logic [COUNT_W-1:0]  count;
  logic                room;                               // reset to 1 so that a snoop can transfer right after reset

  // ISSUE
  logic issue;

  assign issue = (count != '0) && (entry_wait[head] == WAIT_DONE);

  // LINE WRITES ONE EDGE LATE
  // The port signals arrive late in the cycle, so an entry's control bits are written at the
  // transfer edge and its line one edge later from a port register. An entry issues three
  // edges after its transfer at the earliest, when its line is long in place.
  logic               snoop_line_due;
  logic [INDEX_W-1:0] snoop_line_slot;
  logic [LINE_W-1:0]  snoop_line_port;
  logic               drain_line_due;
  logic [INDEX_W-1:0] drain_line_slot;
  logic [LINE_W-1:0]  drain_line_port;

  // MERGE WITH THE LAST ENTRY
  // The last entry cannot merge while it is the head being issued at this edge. Everything
  // but the two late port signals is settled from registers first. A drain entry taken at
  // the previous edge still has its line in the port register.
  logic [INDEX_W-1:0] last;
  logic [LINE_W-1:0]  last_line;
  logic               mergeable;
  logic               snoop_take;
  logic               drain_take;

  assign last = tail - 1'b1;
  assign last_line = (drain_line_due && drain_line_slot == last) ? drain_line_port : entry_line[last];
  assign mergeable = (count != '0)
                  && !entry_snoop[last]
                  && (entry_thread[last] == drain_thread)
                  && (last_line == drain_line)
                  && !(issue && (count == COUNT_W'(1)));
  assign snoop_take = snoop_valid && snoop_ready;
  assign drain_take = drain_fire && (snoop_take || !mergeable);

  // SUMS FOR 0, 1 OR 2 NEW ENTRIES
  // The number of new entries is known late, so every sum is formed before it selects one.
  logic [1:0]         taken;
  logic [INDEX_W-1:0] tail_plus [3];
  logic [COUNT_W-1:0] count_plus [3];
  logic [7:0]         order_tail_plus [3];
  logic [2:0]         room_if;                             // room after 0, 1 or 2 new entries
  logic [COUNT_W-1:0] count_after_issue;

  assign taken = {1'b0, snoop_take} + {1'b0, drain_take};
  assign count_after_issue = count - COUNT_W'(issue);

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      tail_plus[n] = tail + INDEX_W'(n);
      count_plus[n] = count_after_issue + COUNT_W'(n);
      order_tail_plus[n] = order_tail + 8'(n);
      room_if[n] = count_after_issue <= COUNT_W'(ORDER_QUEUE_ENTRIES - 2 - n);
    end
  end

  // ENTRY WRITES
  // Each entry's terms are decoded from registers, and the two late signals pick among them.
  logic [INDEX_W-1:0]             drain_slot;
  logic [ORDER_QUEUE_ENTRIES-1:0] snoop_here;              // a snoop takes this entry
  logic [ORDER_QUEUE_ENTRIES-1:0] drain_here;              // a drain takes this entry
  logic [ORDER_QUEUE_ENTRIES-1:0] wait_clear;

  assign drain_slot = snoop_take ? tail_plus[1] : tail;

  always_comb begin
    for (int i = 0; i < ORDER_QUEUE_ENTRIES; i++) begin
      snoop_here[i] = snoop_take && (INDEX_W'(i) == tail);
      if (snoop_take) begin
        drain_here[i] = drain_fire && (INDEX_W'(i) == tail_plus[1]);
        wait_clear[i] = (INDEX_W'(i) == tail) || drain_here[i];
      end else begin
        drain_here[i] = drain_fire && !mergeable && (INDEX_W'(i) == tail);
        wait_clear[i] = drain_fire && (INDEX_W'(i) == (mergeable ? last : tail));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ORDER_QUEUE_ENTRIES; i++) begin
      if (core_reset) begin
        entry_wait[i] <= '0;
      end else if (wait_clear[i]) begin
        entry_wait[i] <= '0;
      end else if (entry_wait[i] != WAIT_DONE) begin
        entry_wait[i] <= entry_wait[i] + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ORDER_QUEUE_ENTRIES; i++) begin
      if (snoop_here[i]) begin
        entry_snoop[i] <= 1'b1;
      end else if (drain_here[i]) begin
        entry_thread[i] <= drain_thread;
        entry_snoop[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      snoop_line_due <= 1'b0;
      drain_line_due <= 1'b0;
    end else begin
      snoop_line_due <= snoop_take;
      drain_line_due <= drain_take;
    end
  end

  always_ff @(posedge core_clk) begin
    snoop_line_slot <= tail;
    snoop_line_port <= snoop_line;
    drain_line_slot <= drain_slot;
    drain_line_port <= drain_line;
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ORDER_QUEUE_ENTRIES; i++) begin
      if (snoop_line_due && (INDEX_W'(i) == snoop_line_slot)) begin
        entry_line[i] <= snoop_line_port;
      end else if (drain_line_due && (INDEX_W'(i) == drain_line_slot)) begin
        entry_line[i] <= drain_line_port;
      end
    end
  end

  // POINTERS AND ROOM
  // Room is counted without the issue of the next cycle. A drain offer that is held while
  // room falls still fits: at seven entries no snoop is taken, and a full queue always issues
  // at the next edge, because eight entries take at least four edges to arrive.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      head <= head + INDEX_W'(issue);
      tail <= tail_plus[taken];
      count <= count_plus[taken];
      room <= room_if[taken];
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
  logic [REPORT_DELAY-1:0] report_delay;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      report_delay <= '0;
      order_tail <= '0;
      order_reported <= '0;
    end else begin
      report_delay <= {report_delay[REPORT_DELAY-2:0], order_valid};
      order_tail <= order_tail_plus[taken];
      order_reported <= order_reported + 8'(report_delay[REPORT_DELAY-1]);
    end
  end

  // CHECKS
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      queue_overflow: assert ({1'b0, count_after_issue} + {3'b0, taken} <= (COUNT_W + 1)'(ORDER_QUEUE_ENTRIES));
    end
  end

endmodule
