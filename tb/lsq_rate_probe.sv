// Counts inside the ordering queue, the buffer drain and the commit hold over the workload window.
`timescale 1ns/1ps

// This probe reads the design's hierarchy, so it is compiled only for triage and never with the
// bench runs of the sign-off list.
module lsq_rate_probe;
  int cycles;
  int occupancy;
  int room_low;
  int merges;
  int issues;
  int head_waiting;
  int empty;
  int snoop_with_drain;
  int drains_taken;
  int histogram[lsq_pkg::ORDER_QUEUE_ENTRIES + 1];
  int buffer_entries;
  int no_drain_with_entries;
  int read_held_by_room;
  int newest_held_open;
  int nothing_marked;
  int hold_any;
  int hold_searching;
  int hold_pending;

  always @(posedge lsq_tb.core_clk) begin
    if (lsq_tb.measuring) begin
      cycles++;

      // ORDERING QUEUE
      occupancy += lsq_tb.dut.u_order_seq.count;
      histogram[lsq_tb.dut.u_order_seq.count]++;
      room_low += !lsq_tb.dut.u_order_seq.room;
      merges += lsq_tb.dut.u_order_seq.merge;
      issues += lsq_tb.dut.u_order_seq.issue;
      head_waiting += (lsq_tb.dut.u_order_seq.count != 0) && !lsq_tb.dut.u_order_seq.issue;
      empty += (lsq_tb.dut.u_order_seq.count == 0);
      snoop_with_drain += lsq_tb.dut.u_order_seq.snoop_taken && lsq_tb.dut.u_order_seq.drain_taken;
      drains_taken += lsq_tb.dut.u_order_seq.drain_taken;

      // BUFFER DRAIN
      buffer_entries += $countones(lsq_tb.dut.u_csb.entry_valid);
      no_drain_with_entries += !lsq_tb.dut.u_csb.drain_valid && (|lsq_tb.dut.u_csb.entry_valid);
      read_held_by_room += lsq_tb.dut.u_csb.sram_valid && !lsq_tb.dut.u_csb.skid_valid && !lsq_tb.dut.u_csb.drain_room;
      newest_held_open += lsq_tb.dut.u_csb.entry_valid[lsq_tb.dut.u_csb.mark_pointer] && lsq_tb.dut.u_csb.newest
                       && !lsq_tb.dut.u_csb.path_empty;
      nothing_marked += !lsq_tb.dut.u_csb.drain_valid && (|lsq_tb.dut.u_csb.entry_valid)
                     && lsq_tb.dut.u_csb.marked_count == 0 && !lsq_tb.dut.u_csb.sram_valid;

      // COMMIT HOLD
      for (int t = 0; t < 4; t++) begin
        logic searching;
        searching = 8'(lsq_tb.dut.u_violation.order_reported - lsq_tb.dut.u_violation.hold_tail[t]) >= 8'd128;
        hold_any += lsq_tb.dut.u_violation.hold_active[t];
        hold_searching += lsq_tb.dut.u_violation.hold_active[t] && searching;
        hold_pending += lsq_tb.dut.u_violation.hold_active[t] && !searching && lsq_tb.dut.u_violation.pending[t];
      end
    end
  end

  final begin
    if (cycles > 0) begin
      $display("PROBE queue: %0.2f entries on average, room low %0.1f%%, issues %0.3f a cycle, head waiting %0.1f%%, empty %0.1f%%, merges %0d of %0d drains, snoop and drain at one edge %0d",
               real'(occupancy) / cycles, 100.0 * room_low / cycles, real'(issues) / cycles,
               100.0 * head_waiting / cycles, 100.0 * empty / cycles, merges, drains_taken, snoop_with_drain);
      $write("PROBE queue entries histogram:");
      for (int i = 0; i <= lsq_pkg::ORDER_QUEUE_ENTRIES; i++) begin
        $write(" %0d:%0.1f%%", i, 100.0 * histogram[i] / cycles);
      end
      $display("");
      $display("PROBE buffer: %0.1f entries on average, no drain offered with entries %0.1f%%, read held by no room %0.1f%%, newest entry held open %0.1f%%, nothing marked %0.1f%%",
               real'(buffer_entries) / cycles, 100.0 * no_drain_with_entries / cycles, 100.0 * read_held_by_room / cycles,
               100.0 * newest_held_open / cycles, 100.0 * nothing_marked / cycles);
      $display("PROBE hold: %0.2f threads on hold, %0.2f waiting on searches, %0.2f on pending reports or store searches",
               real'(hold_any) / cycles, real'(hold_searching) / cycles, real'(hold_pending) / cycles);
    end
  end
endmodule

bind lsq_tb lsq_rate_probe probe ();
