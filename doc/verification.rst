Verification
============

The top-level testbench ``lsq_tb`` (``tb/lsq_tb.sv``) drives ``lsq_top`` as its
neighbours would: the core (dispatch, store data, commit, flush, violation
reports), the data TLB (load and store addresses), the L1D (forwarding results,
drain and a memory image) and the fabric (line snoops). A second clock process
drives the configuration ring. Every transfer is passed to the reference model
``lsq_ref_model`` (``tb/lsq_ref_model.sv``), which is written from the interface
specification alone and checks the design's outputs against it. The bench uses
no hierarchical reference into the design, no DPI, no file output and no
parameter override.

Inputs change at the falling edge of ``core_clk``. Because every ready and valid
output of ``lsq_top`` comes from a register, the bench knows at the falling edge
everything that will transfer at the next rising edge. The model applies the
transfers of each edge in this order: output transfers, flush, commit,
dispatch, store addresses, load addresses, store data, then snoops and drain
searches. A flush is applied before a dispatch and before the epoch check of
an access of the same edge, as the specification requires.

Runs
----

A run is selected with ``+test=NAME`` and ``+seed=N``. The core clock period is
taken from ``+period_ns`` (0.914286 ns by default); the ring clock runs at
10 ns with its own phase. Each run ends with every thread committed and every
store drained, the model's final checks, and ``BENCH PASS`` or ``BENCH FAIL``.
A watchdog ends a run that hangs, and a run also fails when nothing moves for
3000 cycles.

=============  ==============================================================================
test           what it does
=============  ==============================================================================
workload       Sustained traffic from all four threads: four ops a cycle, loads and
               chunk-paired doubleword stores in equal numbers, store data in random
               order, a snoop offered every cycle, commits as soon as allowed,
               ``forward_ready`` low at random for 1 to 12 cycles. A phase without
               commits then fills every entry. Prints the FIGURE lines below.
forward        Directed forwarding cases (youngest older store across slices, partial
               cover, data not yet written, atomic, another thread), then random
               traffic on four chunks per thread with late data and stalls.
dr1            A store and a younger overlapping load of one chunk, 3 edges before to
               8 edges after each other, on every pair of ports.
violation      Store addresses held back so that loads run ahead, snoops to lines that
               loads read, loads of lines that other threads store to.
flush          A flush that keeps a store whose address search is still in flight,
               with a commit offered at once; then a flush every 5 to 20 cycles at
               full rate, accesses of flushed ops offered late with their old epoch,
               and every entry allocated once.
drain          Two doubleword stores to bytes 0-7 of two chunks in one commit, a byte
               store combined into a halfword entry (and not combined with
               write-combining off), a load swept from 10 edges before to 10 edges
               after the drain of a store of its thread, random drain stalls.
atomic         Release then test-and-set of one lock with ``drain_ready`` low for
               20 cycles, a swap behind older stores, every misaligned size and
               offset for loads and stores, an ordering flag of a load followed by a
               trap of the store just before it while the report port is stalled,
               random atomics.
hold           Snoops and drains keep the ordering queue full while a thread commits
               a younger load whose line was just snooped, and the oldest load of a
               thread is snooped alone.
parity         Store data patterns with every 16-bit group at even and odd weight,
               forwarded and drained, then the parity error count read on the ring.
ring           Register reads, writes and passing frames, limits, a limit above the
               hardware size, core resets of 5 ns and 200 ns during a ring write.
reset          A core reset in traffic while committed stores wait on a stalled drain
               port, a short core reset, a ring reset in traffic.
random         All of the above mixed, with random flushes and stalls.
=============  ==============================================================================

Checks
------

The model keeps, per thread, the next LSN and SSN, the epoch and the commit
heads, and a record of every op with the edges at which its address, data,
commit and drain transferred. The checks are:

* Dispatch. An entry offered as free is not held by an uncommitted op, slot
  ``k`` maps to slice ``(p + k) mod 4`` and ``p`` advances by one per accepted
  dispatch. ``dispatch_ready[t]`` is never high with fewer than four load or
  store entries left below the thread's limit, and it is high within 24 cycles
  once the thread is that far below its limit.
* Forwarding results. Every accepted load that is neither discarded, trapped
  nor flushed gets exactly one result on its pipe, in acceptance order, no
  earlier than edge 8. A result is due at edge 8 once the results ahead of it
  have gone, one cycle later for each flushed result still ahead of it in the
  FIFO. A pipe never has more than 10 results outstanding, and
  ``load_addr_ready`` returns when none is.
* Result contents. With retry clear, the mask is exactly the load bytes of the
  youngest older overlapping store of the thread that is still in the store
  queue, and its data are that store's bytes. The forwarded bytes merged over
  the L1D read must equal the load's value in program order. Retry must be set
  for a store address of the same edge, a chosen atomic, chosen data written
  after the load address, an older store writing a byte the chosen one does
  not, and a store that is in the buffer or drained within the window. Retry
  without any overlapping store or buffer entry is an error, and so is retry
  when no store was committed near the load and no reason applies.
* Drain. Per thread, every drain is a run of consecutive committed stores to
  one chunk, in SSN order, with the union of their masks and the bytes of the
  youngest writer. An atomic drains alone with its kind. With write-combining
  off, no drain holds two stores. ``drain_poison`` is never set. At the end the
  drained memory equals the program-order image of every committed store.
* Violations. A store address that finds a younger executed overlapping load
  of its thread, a snoop or another thread's drain that finds an executed
  load of its line (except the exempt oldest load), and a misaligned access
  each create an event. An event that the specification requires must be
  reported or flushed away within 600 cycles, and no commit may pass its load
  first. Every report must match an event of its thread and kind (LSN, SSN and
  trap type included), and the bench answers it with a flush at the named
  point.
* Commit and flush. ``commit_ready`` is low in the first cycle of every offer,
  after a report until its flush, and until the searches that could flag the
  committed loads have reached their edge 8. ``flush_ready`` stays low for 8
  cycles after a flush. Accesses with an old epoch are discarded.
* Resets. While a domain is in reset its ready and valid outputs are low.
  After a core reset nothing accepted before it is drained or answered, and
  the ring registers keep their values; after a ring reset they read their
  defaults and the limits return to them while traffic continues.
* Ring. Every word leaves one ring cycle after it enters, frames for other
  nodes pass with one hop less, reads return the register and writes take
  effect within 8 ring and 8 core cycles.

Each directed test also checks that its case happened (for example the number
of combined drains or of alignment traps), so a test cannot pass by doing
nothing.

Figures
-------

The workload prints, per core cycle over a 2000-cycle window after 400 cycles
of warm-up:

=================================  =========================================================
figure                             measured as
=================================  =========================================================
loads_per_cycle                    load addresses accepted, re-executions included
store_addresses_per_cycle          store addresses accepted
store_data_per_cycle               store data accepted
ordering_searches_per_cycle        snoops accepted plus drains that cannot merge with the
                                   previous ordering-queue entry (a lower bound of the
                                   searches made)
loads_in_flight_pct                peak of dispatched, uncommitted loads over 4N
stores_in_flight_pct               peak of dispatched, uncommitted stores over 128
=================================  =========================================================

The commit rule bounds the sustained store rate: a commit advances at most 8
stores, ``commit_ready`` is low in the cycle of the offer and until every search
that entered the ordering queue up to then has reported. With a snoop every
cycle the queue stays full, so each commit waits about 16 cycles and stores
commit at about 0.5 a cycle, whatever the design does. The measured figures
show this.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below and
checks nothing beyond it.

* The L1D reads a load at the edge its load address transfers. With drains
  visible from edge ``d + 3``, a load that transfers at edge ``d + 2`` or
  earlier must be answered with retry; the window of 8 cycles is inclusive.
* Ops older than a flush point keep their entries, so their later accesses
  carry the epoch in force after the flush; a flush is made only when no access
  of a surviving op is on a port. Accesses of flushed ops keep their old epoch.
* A commit offered before a violation report of its thread, and passing the
  flush point, is withdrawn. It could never transfer otherwise.
* A result, report or drain being offered may be withdrawn only by a flush of
  its thread.
* A search made by a snoop may flag a load whose address transferred up to
  three edges after the snoop; it must flag every such load that was executed
  by then, uncommitted, not covered by a commit offered before the snoop, and
  not exempt. Loads that execute later may or may not be flagged.
* The oldest uncommitted load of a thread is exempt from ordering searches
  only while the thread has no uncommitted atomic. A report of that load while
  an atomic of the thread is committed but not yet drained is accepted (with a
  note), because such an atomic still orders the loads behind it; the bench
  does not require the flag in that case.
* An ordering report may name the thread's commit head instead of a flagged
  load when a search met a commit of that thread and found loads that the
  commit retired. The flush at the head drops every flagged load that is still
  uncommitted, so the report is accepted (with a note).
* A flush clears a store trap only when it drops the trapping store (its SSN
  at or after the flush boundary). A flush at a load whose LSN equals the
  store's load colour keeps the store, so its trap must still be reported.
* A commit that passes a store whose address search has not reached its
  edge 8 is an error only while a live, executed load younger than the store
  could still be flagged; otherwise the bench prints a note.
* The reset window is taken one edge wider at both ends than its literal
  definition: outputs must be low from the third rising edge after the pin
  falls, and the first transfer after the pin rises is accepted at the third or
  fourth rising edge (the bench prints a note for the fourth). The bench
  presents random inputs only where the ready outputs must be low under both
  readings.
* The write-combining rule is checked exactly only where it is deterministic: a
  store that reaches the buffer behind an older entry of another chunk must
  combine into the youngest entry of its thread.

Limits of the bench
-------------------

* Parity errors cannot be forced from the ports, since parity is formed at the
  store-data port register and the bench does not reach inside the design. The
  parity run checks that data of every parity weight is forwarded and drained
  without retry, poison or a count in ``parity_errors``; the retry on a
  forwarding parity error, the read of the other copy and ``drain_poison`` are
  not exercised.
* The read-port conflict between a load and a committed-store transfer is only
  allowed, not forced: the bench cannot see when a transfer reads.
* The exact cycle of write-combining and of the ordering-queue merge of drain
  searches is not checked; the drained image and the search count are.
