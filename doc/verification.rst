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
store data of the same edge, as the specification requires. The address ports
see a flush two edges late, so an address that transfers at the flush edge or
the next one is checked against the epoch before the flush.

The core
--------

Each thread runs its own program. An op is dispatched, its accesses are queued
for the ports, and a load whose result comes back with ``forward_retry`` is
presented again after 1 to ``k_retry_delay`` cycles. Ops older than a pending
flush go on issuing, so some of their accesses meet the flush. Store data
presented before the flush carries the old epoch, is discarded, and is
presented again with the new one. An address with the old epoch that
transfers at the flush edge or the next one is taken with its op: it stays
if the op survives and is never presented again, and it is dropped with the op
otherwise. The core's address stage still holds the old epoch at the edge after
a flush, so an address first presented there carries it, except with
probability ``k_stale_pct``, when it carries the new epoch, is discarded and is
presented again. An old-epoch address that waits until the second edge after
the flush is discarded and presented again as well.

We keep one commit offer per thread. Its boundaries are fixed when it is first
presented and cover every completed op from the commit head, stopping at the
first incomplete one and after 16 stores. A load is complete when its result
came back without retry, a store when its address and data have transferred.
In every cycle the commit port carries, in this order:

* the offer a run keeps on the port until it transfers (with probability
  ``k_sticky_pct``);
* an offer whose ``commit_ready`` bit is high;
* a new offer of a thread that has completed work, which starts its hold;
* an offer on hold again (with probability ``k_reoffer_pct``).

An offer is withdrawn only when a flush point lies before its boundaries,
because it could never transfer, and that flush ends the hold. Random flushes
pick a point at or after the thread's offer, so the offer and its hold stay,
and the core goes on offering the same boundaries. A report that names a load
after the offer is answered in the same way.

Directed tests step on rising edges but change no input there. A snoop they ask
for goes on the port at the next falling edge like any other input, and an
access they pin to a port waits at least until the second edge after its
dispatch.

Runs
----

A run is selected with ``+test=NAME`` and ``+seed=N``. The core clock period is
taken from ``+period_ns`` (0.914286 ns by default); the ring clock runs at
10 ns with its own phase. Each run ends with every thread committed and every
store drained, the model's final checks, and ``BENCH PASS`` or ``BENCH FAIL``.
A watchdog ends a run that hangs, and a run also fails when nothing moves for
3000 cycles. A run gives the same result in Verilator and in the simulator.

For triage, ``+trace`` prints every transfer, ``+max_errors=N`` lets a run go
on after 20 errors, ``+issue_min=N`` holds every access until the Nth edge
after its dispatch (2 by default, the earliest that the interface allows), and
the workload takes ``+sticky_pct``, ``+snoop_pct`` and ``+snoop_every_cycle``
(see Figures).

==========  =======  =================================================================
test        offers   what it does
==========  =======  =================================================================
workload    rotate   Four threads at four ops a cycle. Each block of four ops of a
                     thread is two loads and one pair of doubleword stores to one
                     chunk, and the pairs walk the thread's chunks in order, so four
                     drains in a row cover one line. Loads read chunks that are never
                     stored, except 10% that read one of the last four pairs. Store
                     data in random order, a snoop offered in a quarter of the
                     cycles, ``forward_ready`` and ``drain_ready`` low at random
                     during the warm-up. A phase without commits then fills every
                     entry. Prints the FIGURE lines below.
forward     held     Directed forwarding cases (youngest older store across slices,
                     partial cover, data not yet written, atomic, another thread),
                     then random traffic on four chunks per thread with late data
                     and stalls.
dr1         held     A store and a younger overlapping load of one chunk, 3 edges
                     before to 8 edges after each other, on every pair of ports.
violation   held     Store addresses held back so that loads run ahead, snoops to
                     lines that loads read, loads of lines that other threads store
                     to. Then the load-queue phases, the snoop streams, the report
                     turn after a push and a commit that passes a hit (below).
flush       held     A flush that keeps a store whose address search is still in
                     flight, with a commit offered at once; then a flush every 5 to
                     20 cycles at full rate, accesses of flushed ops offered late with
                     their old epoch, accesses of surviving ops that meet the flush,
                     and every entry allocated once. It requires addresses of
                     surviving and of dropped ops taken at a flush edge or the next,
                     new-epoch addresses discarded there, and accesses presented
                     again. A flush behind a stalled report (below).
drain       held     Two doubleword stores to bytes 0-7 of two chunks in one commit,
                     a byte store combined into a halfword entry (and not combined
                     with write-combining off), a store that meets the split pair of
                     another thread (below), a load swept from 10 edges before to 10
                     edges after the drain of a store of its thread, random drain
                     stalls.
atomic      held     Release then test-and-set of one lock with ``drain_ready`` low
                     for 20 cycles, a swap behind older stores, every misaligned size
                     and offset for loads and stores, an ordering flag of a load
                     followed by a trap of the store just before it while the report
                     port is stalled, an atomic in slot 3 and the lock holder (below),
                     random atomics, then an atomic in every slice that a flush drops
                     at a snoop or that a snoop meets, and a snoop at or before the
                     drain of a thread's atomic (below).
hold        rotate   Two threads that offer in turn with nothing queued; snoops and
                     drains that keep the ordering queue full while a thread commits
                     a younger load whose line was just snooped, then late data with a
                     late offer (below); a store search at the first offer (below);
                     the oldest load of a thread snooped alone; one offer after a
                     flush, a line snooped in every third cycle and an open hold
                     through 200 searches (below).
parity      held     Store data of every parity weight forwarded and drained with no
                     error; then ``inject`` set to 1, 2 and 3 in turn while eight
                     stores are written, a group 0 load of each on both pipes, and the
                     drains and ``parity_errors`` read on the ring; random traffic
                     with copy 1 bad.
ring        held     Register reads, writes and passing frames, load and store limits,
                     limits of each kind above the hardware size and above the
                     width of the counts, two writes back to back, core resets of
                     5 ns and 200 ns during a ring write.
reset       held     A core reset in traffic while committed stores wait on a stalled
                     drain port, a short core reset, a ring reset in traffic with
                     limits, control and ``inject`` away from their defaults.
random      mixed    All of the above mixed, with random flushes and stalls; half the
                     offers are held on the port.
==========  =======  =================================================================

"held" runs keep one offer on the port until it transfers, "rotate" runs never
do, and "mixed" does so half the time. Every run may come back to an offer on
hold.

Directed phases
---------------

These phases aim at single cases of the specification, each named in the design
review, in the mutant record or in the coverage report, or a fault that a test
at the ports has shown. Besides the model's checks, each checks its own
outcome and requires that its case happened.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - run
     - phase
     - what it checks
   * - forward
     - store entries 12 and 26
     - Thread 2 holds 120 stores with no address, 30 in every slice. A
       word store in entry 26 of slice 1 must forward to a doubleword load
       of bytes 0-7 on each pipe, with no retry. Two stores with successive
       SSNs then write one chunk, the younger in entry 12 with an odd SSN and
       the older in a slice that the merge keeps on equal SSNs. A load on
       each pipe must forward the younger store's data.
   * - forward
     - store entry taken again
     - A store in entry 0 of a slice transfers its address on port 0 and is
       flushed, and no later address uses port 0. Another store of the
       thread takes the same entry and brings its address on port 1. A
       younger load of that address must forward from it.
   * - violation
     - load-queue groups
     - Thread 0 holds about fifty loads in every slice. Entries 34 to 39 of
       slice 1 (group 4) read one line and entries 44 to 47 (group 5)
       another. The snoop of each line must be reported with the oldest LSN of
       its group. Entry 44's LSN has bit 8 set; the thread's numbers are moved
       on first when they would not give that. A second fill flags entries 32
       and 34 alone, and the report must name entry 32.
   * - violation
     - top load entries
     - Four threads fill every load entry, each behind a store whose address
       is held. Entries 51 and 60 of slice 3 and 62 of slice 2 (on pipe 0)
       execute while the dispatch port shows another thread, and the store of
       their thread must report each of them.
   * - violation
     - store address after a flush
     - A store address 1, 2 or 3 edges after a flush of its thread that keeps
       the store and drops a younger executed load that it overlaps. At one
       edge it carries the epoch before the flush and is taken, later the new
       one. No store-address report may follow (the ordering models note,
       finding 6).
   * - violation
     - load-queue groups of thread 1
     - Thread 1 holds a load in every entry. A lone load in entry 54 of
       slice 2 (group 6) runs and its line is snooped, and the report must
       name it. Entries 32 and 34 of slice 2 (group 4) then read one line,
       and its snoop must name entry 32.
   * - violation
     - flushed load in entry 42
     - The phase above with the dropped load in entry 42 of slice 1, held
       loads of thread 1 in the entries below it, and the store address on
       port 1 at 1, 2 and 3 edges after the flush. No store-address report
       may follow.
   * - violation
     - snoop streams
     - Thread 1 holds eight executed loads of eight lines behind a load that
       has not executed. For 80 cycles a snoop flags them in every cycle or
       every second cycle, the same load, ever older or ever younger ones,
       and the thread's first report must be taken within 24 edges of the
       first snoop. One round does the same on thread 2. In the last round
       threads 0, 2 and 3 make two store-address reports each during the
       stream, which may not go ahead of thread 1's report (the round-robin
       check below).
   * - violation
     - report turn after a push
     - A report of thread 1 is taken and answered while no other thread has
       an event, so the turn is at thread 2. Thread 3 then holds executed
       loads of LSN n (a line of its own), n + 1 (line z) and n + 2 (line y),
       and threads 0 to 2 each an executed load of line x behind an older one
       of their own. Line y is snooped at edge s, line x at s + 1 and line z
       at s + 3, with ``violation_ready`` high and every report answered with
       a flush at the next edge. Threads 0 to 2 are recorded while the record
       of thread 3 stands for its push, and that push moves the turn to
       thread 0. The reports must come for thread 3 (LSN n + 2), thread 0 and
       thread 1 in that order, and none of threads 0 to 2 may follow more
       than three reports of other threads. The phase requires the snoops at
       those edges and the first report of thread 3 offered from the third
       edge after the records of line x.
   * - violation
     - commit that passes a hit
     - Thread 1 holds executed loads J, K, L and M, each of its own line,
       with J the oldest. A commit of J and K is offered once and left
       open. A snoop of L's line is reported, and the bench holds the
       answer back. A snoop of K's line transfers at edge s, so its search
       issues at s + 4 and reaches the record at s + 11. The held commit is
       offered alone at s + 8, s + 9 (E6 of the search) or s + 10 (E7),
       and transfers there, and a flush from M follows within four edges.
       From s + 9 on, K has committed when its search reports, so the hit
       names the head, L, which is the event already reported. No second
       report may be taken in the 40 edges before the answer at L. The
       round at s + 8 is the control. The phase requires the search issue
       at s + 4 and the commit at the planned edge.
   * - flush
     - flush behind a stalled report
     - Two threads have a store-address violation each while
       ``violation_ready`` is low. At the edge at which the port takes one
       report, the other thread is flushed at its flagged load, and its report
       must not be offered after that.
   * - drain
     - store beside a split pair
     - Thread 1's first store waits at the stalled drain port and its second
       keeps an entry open. Thread 0 then commits 16 stores to bytes 0-7,
       the last to another chunk, so the last request of its run is a pair
       that cannot be written in one cycle. A store of thread 1 to bytes
       8-15 of the open entry's chunk follows that request and must combine
       with the open entry, and the 15 stores to one chunk must drain as one
       entry. That the store reaches the buffer right behind the pair is not
       visible at the ports, and only the coverage report shows it.
   * - drain
     - commit behind a full write queue
     - A commit of a thread's two oldest stores is offered once while the
       second has no data, and the hold stays open. The data of up to five
       younger stores of the second store's slice goes first, then its own,
       and the commit transfers at the next edge. Both stores must drain
       with their own data. The buffer's first read of the second store
       then finds its data not yet written, which is not visible at the
       ports. The phase requires the commit one edge after the data, and in
       at least one of its eight rounds that data behind the data of three
       or more others of its slice.
   * - drain
     - paired stores at two a cycle
     - Each thread holds 16 completed doubleword stores, the two halves of
       eight chunks in SSN order, and the four commits transfer within
       eight edges of each other (required) with the drain port ready. Each
       pair must drain as one entry of 16 bytes (32 drains), and the 32
       entries must drain within 40 edges of the first, which needs two
       stores a cycle (the specification, Store rates). The RTL drains
       them over 35 edges in both rounds. Two rounds.
   * - ring
     - writes back to back
     - Two write frames of thread 1's load limit (20, then 10) follow each
       other, so the second arrives while the first is still crossing to the
       core clock. The thread must then stop at 10 loads. A store limit of
       200 must be taken as 128.
   * - ring
     - limits beyond the width of the counts
     - Load limits of 512, 1024 and 600 and store limits of 256, 32768 and
       300 are written. Each register must read back the hardware size (256
       or 128), and the thread must then dispatch up to that size.
   * - atomic
     - atomic in slot 3
     - A thread's oldest load has executed. An atomic of the thread is
       dispatched alone in slot 3, and the load's line is snooped from one edge
       before to two edges after that dispatch, on every thread. A snoop at or
       after the dispatch must be reported with the load.
   * - atomic
     - lock holder
     - Thread 0 takes a lock with test-and-set and then loads a word of the
       lock's line, while threads 1 to 3 spin on the lock with test-and-set and
       drain to its line about every 12 cycles. The exempt load must commit
       within 300 cycles of its data with no ordering report (R2-5). The same
       load right behind the holder's test-and-set must commit within 2000
       cycles, executed again after each flush. A load ahead of a swap of its
       thread is run the same way and only measured, because the specification
       does not exempt it while the swap waits.
   * - atomic
     - atomic flushed at a snoop, every slice
     - Each thread in turn holds an executed oldest load and one atomic, in a
       store entry of each slice in turn, dispatched some 20 edges before. A
       flush drops the atomic at the edge a snoop of the load's line
       transfers, so only the slices' atomic flags decide the exemption, and
       no report may follow. A second atomic then takes the same entry, and a
       snoop 20 edges after its dispatch must be reported with the load.
   * - atomic
     - store entry 83 of thread 0
     - The phase above for thread 0 with both atomics in store entry 83
       (index 20 of slice 3). Plain stores of thread 1, each dispatched alone
       into slice 3, take the entries that the dispatch port offers ahead of
       it. This catches mutant 27 of the sign-off draw, the flush term of
       that entry's atomic flag for thread 0 stuck at 1. The flag then keeps
       the dropped atomic one edge too long, and the snoop flags the load.
   * - atomic
     - store entry 63 of thread 0
     - The same in store entry 63 (index 15 of slice 3), which catches
       mutant 28, the same fault in that entry.
   * - atomic
     - store entry 7 of thread 3
     - The same for thread 3 in store entry 7 (index 1 of slice 3), with
       plain stores of thread 0 ahead of it. This catches mutant 30, the
       compare of that entry's thread with 3 stuck at 0. Slice 3 then never
       counts the thread's atomic, and the snoop behind the second atomic
       goes unreported.
   * - atomic
     - snoop at the drain of an atomic
     - A thread's test-and-set is committed alone and offered to the stalled
       drain port, and the load behind it, now the thread's oldest, has
       executed. The load's line is snooped, and the drain port opens so that
       the atomic drains at the snoop's edge or one or two edges later. The
       snoop's search is queued up to the drain, so the load must be flagged
       and the report must name it.
   * - hold
     - late data, late offer
     - Thread 1's older load waits 30 cycles in the result FIFO. After its
       result the line of its younger load, read long before, is snooped behind
       the full ordering queue, and the commit of both is first offered after
       the snoop (two rounds) or at the snoop's edge (two rounds). The younger
       load must be reported, and neither load may commit before that (R2-3).
   * - hold
     - store search at the first offer
     - A commit is first offered one edge after the address of one of its
       stores, whose search flags a younger load of the commit. The report must
       come, and the load must not commit.
   * - hold
     - store search in an open hold
     - Each thread offers a commit of one load once and stops, so its hold is
       open and ``commit_ready`` high with nothing offered, and a store
       address of the thread follows. A commit of the next store is then
       offered once, one edge after that store's address on the other port.
       The store belongs to the held commit, so ``commit_ready`` must stay low
       until its search has reported (the ready check below), and then rise
       with nothing offered.
   * - hold
     - one offer after a flush
     - A thread's completed loads are flushed at a point after them, and their
       commit is offered once, at the first or the second edge after the
       flush, and then not again. ``commit_ready`` must rise within 16 edges of
       the flush. In one round an offer before the flush already holds the same
       boundaries, and the flush keeps that hold. In another the flush drops
       the last load of an earlier offer and ends its hold, a snoop of the
       second load transfers with the offer after the flush, and
       ``commit_ready`` must stay low until that load is reported.
   * - hold
     - line snooped in every third cycle
     - Thread 2 runs loads (80%) and stores (20%) of one line, each access at
       the second edge after its dispatch, and the line is snooped in every
       third cycle for 1500 cycles. The bench answers each report with a flush
       at the named load and keeps its offer of the longest completed prefix
       on the port. The oldest load is exempt, so it and the operations before
       the first flagged load commit while the younger loads are flagged and
       flushed, and the thread must make at least 20 commits.
   * - hold
     - open hold through 200 searches
     - Thread 0 offers a commit of one executed load once, and then a snoop
       of a fresh line is offered in every cycle until 200 have
       transferred, so the ordering queue runs about one search a cycle and
       flags nothing. The hold counts no search, so ``commit_ready[0]``
       must rise within 24 edges of the offer and stay high through the
       stream and after it. The same commit is then offered in every cycle
       and must transfer within 24 edges. At most nine searches can be
       queued at a first offer (six unissued behind the room bit of
       ``snoop_ready``, one that transfers with it and two drains). They
       issue one a cycle from four edges after they transfer and reach
       E8 seven edges after they issue, so every counted search has
       reported 20 edges after the offer, and ``commit_ready`` follows from
       a register.

Mutants 27, 28 and 30 had survived every run. We ran ``+test=atomic +seed=7`` on
the design that the sign-off mutant check builds for that draw, in Verilator,
with each mutant chosen by its number. The run fails with each of the three, and
it and the other eleven runs pass with none chosen.

The condition of the buffer's single-request count in ``lsq_csb`` inverted
(``else if (!(clash))``) passed all twelve runs before the phase "paired stores
at two a cycle" of ``+test=drain``. It loads the count in every cycle without a
clash, so every transfer request is single and the buffer takes one store a
cycle. Functionally the stores still drain in order with their data, and a pair
still fills one entry, because the second store of a chunk combines with the
open entry; only the rate shows it. ``+test=drain +seed=6``, built in Verilator
on the RTL with that line changed, fails in both rounds of the phase (32 entries
over 66 edges, where 40 are allowed), and passes on the RTL (35 edges).

A snoop that transfers at the edge of a flush of thread ``t`` must flag a load
that was dispatched with the flush and executed by the third edge after it
(``+test=atomic`` seeds 7 and 21, ``+test=violation +seed=28``). In seed 7
thread 2 is flushed at LSN 90 at edge 5734, a snoop of the line transfers at
the same edge, the new load of LSN 91 transfers its address at edge 5736, and
the report must come before the thread commits past it. The three runs pass.

``+test=random +seed=28`` is a directed run for the oldest-load exemption after
a flush. A flush at edge 77 drops thread 1's only atomic, dispatched at edge 70,
and a snoop of the line of the thread's oldest load transfers at the same edge.
The thread then holds no atomic, so the search must not flag that load. The
store queue's atomic flag leaves out the entries that a flush drops at the same
edge, so the exemption is back at the slices when the search compares, six
edges after the snoop. A snoop one edge before the flush still sees the atomic
and must flag the load. The phase "atomic flushed at a snoop, every slice" of
``+test=atomic`` makes the same case with the atomic in every slice and for
every thread.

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
* Results and flush. After a flush of thread ``t`` at edge ``f``, a result of a
  dropped load may still transfer at ``f`` and ``f + 1`` and is then ignored.
  No result of ``t`` is offered at edges ``f + 2`` and ``f + 3``, and none of a
  dropped load after ``f + 1``. A result of ``t`` offered at ``f + 1`` may be
  withdrawn at ``f + 2``, and at no other edge. Results are due three cycles
  later for 12 cycles after a flush of a thread with results in the pipe.
* Result contents. With retry clear, the mask is exactly the load bytes of the
  youngest older overlapping store of the thread that is still in the store
  queue, and its data are that store's bytes. Bytes of ``forward_data``
  outside ``forward_mask`` have no defined value, so neither the data check nor
  the check that an offered result holds still compares them. The forwarded
  bytes merged over the L1D read must equal the load's value in program order.
  Retry must be set for a store address of the same edge, a chosen atomic,
  chosen data written after the load address, an older store writing a byte
  the chosen one does not, a store that is in the buffer or drained within the
  window, and a chosen store whose copy for this pipe had its group 0 parity
  inverted when the load reads a byte of group 0. Retry without any overlapping store or
  buffer entry is an error, and so is retry when no store was committed near
  the load and no reason applies.
* Drain. Per thread, every drain is a run of consecutive committed stores to
  one chunk, in SSN order, with the union of their masks and the bytes of the
  youngest writer. An atomic drains alone with its kind. With write-combining
  off, no drain holds two stores. At the end the drained memory equals the
  program-order image of every committed store.
* Parity. ``drain_poison`` must be set when the last writer of a group 0 byte
  in the entry was written with both ``inject`` bits set, and must be clear when
  no store in the entry can have been. The rise of ``parity_errors`` over a
  phase must lie between the bounds in the table below.
* Violations. A store address that finds a younger executed overlapping load
  of its thread, a snoop or another thread's drain that finds an executed
  load of its line (except the exempt oldest load), and a misaligned access
  each create an event. An event that the specification requires must be
  reported or flushed away within 600 cycles, and no commit may pass its load
  first. Every report must match an event of its thread and kind (LSN, SSN and
  trap type included), and the bench answers it with a flush at the named
  point. Each event is reported once. The record of a reported load stands
  until a flush drops that load, so an ordering report that names the load
  of the thread's last ordering report again, while that load is in flight,
  is an error. An offered report may change or be withdrawn only at the edge
  after a flush of its thread. After a report is taken or withdrawn, no report
  is offered at the next two edges.
* Report turns. Reports are offered in round-robin order. A required event is
  taken as recorded at E8 of the search that finds it (the plan, Pipelines). A
  trap, for which the plan gives no edge, is taken at E8 of its access, as a
  store-address search is. While a thread has such an event unreported, no
  report waiting for its flush and no flush in the last 12 edges, at most
  three reports of other threads first offered from the third edge after the
  record may be taken before one of its own. The third edge is the earliest at
  which the thread's own report can be offered, since its record must stand
  for one edge and the port register takes one more. A report offered earlier
  may have been chosen before the record was made, so it is not counted. The
  model takes each ordering search at the latest edge at which the queue of
  the specification can issue it: every snoop and drain keeps an entry of its
  own, and a drain that may merge holds back the entries that it would join.
* Commit. ``commit_ready[t]`` is low in every cycle in which thread ``t`` has
  not offered since its last transfer or a flush that ended its hold, and it
  rises at the earliest at the third edge after the hold's first offer. It is
  low from a flush of the thread until ``flush_ready[t]`` is high again. It is
  low from the second to the sixth edge after a store address of a store that
  the held commit covers, since the search reports at its edge 8; stores that
  meet a commit or flush of the thread in that time are left out. It is low
  while the thread has a report that is not yet flushed of a load that the
  held commit covers, or of a store trap of a store that it covers. A flush
  whose boundaries are at or after both boundaries of the offer keeps the hold
  and its first offer, and any other flush ends it. A commit may not transfer
  before every search that entered the ordering queue up to the edge of the
  hold's first offer has reached its edge 8, nor past a load with a required
  event that is not yet flushed. An offer that is not taken within 600 cycles
  of commit traffic is an error.
* Flush. ``flush_ready`` stays low for 8 cycles after a flush. Store data with
  an old epoch is discarded, also that of ops that survive the flush. An
  address at the flush edge or the next one is taken with the epoch before the
  flush, and kept or dropped with its op, and discarded with the new epoch.
  From the second edge after the flush an address needs the new epoch.
* Parity count. A run that never sets an ``inject`` bit reads
  ``parity_errors`` at its end, and it must be 0. A stuck parity bit on a
  slice's read path would otherwise show only as a re-read of the other copy.
* Resets. From the third edge after the pin falls up to and including the
  second edge after it rises, every ready and valid output is low, so the first
  dispatch after a reset must transfer at the fourth edge after the pin rises.
  After a core reset nothing accepted before it is drained or answered, and
  the ring registers keep their values. After a ring reset the limits,
  ``control`` and ``inject`` read their defaults and take effect while traffic
  continues.
* Ring. Every word leaves one ring cycle after it enters, frames for other
  nodes pass with one hop less, reads return the register and writes take
  effect within 8 ring and 8 core cycles. A limit written above the hardware
  size is stored, and read back, as the hardware size.

Each directed test also checks that its case happened (for example the number
of combined drains, of alignment traps, of poisoned drains or of accesses
presented again after a flush), so a test cannot pass by doing nothing.

The ``inject`` bits that a store was written with are known exactly when the
register had settled before its data transferred and did not change within 16
edges after. Otherwise the model keeps the bits that are certain and those that
are possible, and allows either outcome. Per store that reaches the buffer:

======================================  =============================================
bits written with                       rise of ``parity_errors``
======================================  =============================================
none                                    0
one copy bad                            0 or 1 (the transfer may read the good copy)
both copies bad                         1 or 2 (one per read, or one per store);
                                        at least 1 only when the store writes group 0
======================================  =============================================

Figures
-------

The workload prints, per core cycle over a 2000-cycle window that follows 400
cycles of warm-up with port stalls and 100 cycles without:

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

We keep ``forward_ready`` and ``drain_ready`` high in the window. A result FIFO
that ``forward_ready`` holds full lowers ``load_addr_ready`` by design, so
stalls there would measure the L1D, not the queue. The run also prints, for the
window, the lines below. They show where a rate below two is lost.

===============================  ==============================================================
line                             what it counts in the window
===============================  ==============================================================
commits                          commits, cycles from a thread's first offer to the transfer,
                                 stores and loads each
ops dispatched                   ops a cycle, and the share of slots without a load or a
                                 store entry
ready low, nothing to send       per address and data port
drains                           drains a cycle, stores each, cycles from commit to drain, and
                                 cycles without a drain while committed stores wait
on average                       uncommitted loads and stores, committed stores not drained
a drained store took             cycles from dispatch to its address and data, then to its
                                 commit, then to its drain
dispatched a cycle               loads and stores dispatched, cycles short of four ops, and
                                 slots lost a cycle by cause (no store entry, no load entry,
                                 no thread ready)
presented again                  load addresses presented again after retry or after a
                                 discard, flushes, and reports by kind
commit port                      cycles with an offer on hold, without an offer, and threads
                                 on hold on average
snoop                            cycles with a snoop offered and taken, and cycles without a
                                 drain while committed stores wait and ``snoop_ready`` is low
ordering queue as specified      the queue of the specification fed with the window's snoop
                                 and drain transfers: searches, drain searches a drain,
                                 merges, mean occupancy, cycles with 7 or more entries
===============================  ==============================================================

The ordering-queue line is a model, because the queue itself is not visible at
the ports. On the present RTL it gives the design's own count of searches
(0.785 against 0.785 a cycle in the default run) and of merges (827 against
829). For triage, ``tb/lsq_rate_probe.sv`` counts inside the design: the
ordering queue's occupancy, issues, merges and room, why the buffer offers no
drain, and why a commit hold is still open. It reads the design's hierarchy,
so it is compiled only by hand and is never part of the sign-off runs:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lsq_tb \
       -f tb/files.f tb/lsq_rate_probe.sv --Mdir build/vl_probe -o lsq_tb
   build/vl_probe/lsq_tb +test=workload +seed=1 +snoop_every_cycle

Workload runs
~~~~~~~~~~~~~

``+snoop_every_cycle`` offers every stream at its goal rate at once. Dispatch,
addresses and data run as in the default workload, and ``snoop_valid`` stays
high through the run: a new snoop is on the port in the cycle after each one
that is taken. The run fails unless a snoop was offered in every cycle of the
window. Drain searches share the ordering queue with the snoops as the
specification says (the plan, Ordering searches). The default workload
(``+test=workload +seed=1``, a snoop in 25% of the cycles) stays the sign-off
run, and it cannot show the search goal, since it offers about 0.8 searches a
cycle. We ran, in Verilator and in the simulator with the same figures:

.. code-block:: sh

   lsq_tb +test=workload +seed=1 +snoop_every_cycle
   lsq_tb +test=workload +seed=1
   lsq_tb +test=workload +seed=1 +snoop_pct=50
   lsq_tb +test=workload +seed=1 +sticky_pct=100

=================================  ======  ===========  =========  ===========  ==============
figure                             goal    every cycle  default    50% snoops   one offer held
=================================  ======  ===========  =========  ===========  ==============
loads_per_cycle                    1.98    1.089        1.969      1.671        1.114
store_addresses_per_cycle          1.98    1.081        1.952      1.652        1.105
store_data_per_cycle               1.98    1.081        1.952      1.652        1.105
ordering_searches_per_cycle        0.98    1.000        0.806      0.976        0.580
loads_in_flight_pct                100     100.0        100.0      100.0        100.0
stores_in_flight_pct               100     100.0        100.0      100.0        100.0
=================================  ======  ===========  =========  ===========  ==============

Every run passes every check. Seeds 2 and 3 give 1.086 and 1.087 loads a cycle
with a snoop in every cycle, and 1.968 and 1.978 in the default run. These are
the figures of the RTL with the commit hold that only covered events keep
closed (interface specification, Commit). The scan below and the sections that
follow were measured on the RTL before it, whose default run gave 1.948 loads
and 0.784 searches a cycle. Scanning ``+snoop_pct`` over 25, 37, 50, 62 and 75
gave 1.95, 1.84, 1.64, 1.45 and 1.29 loads against 0.78, 0.92, 0.98, 1.00 and
1.00 searches a cycle.

With one offer held, only one thread's commit hold runs at a time, and each
commit moves 16 stores, so the store queue waits on commits (62% of slots
without a store entry) and the rate falls to about 1.1.

With a snoop in every cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search port is full, and the stores are what it leaves out. The lines of
the run (seed 1) and of the probe:

======================================================  ============  =========
reading                                                 every cycle   default
======================================================  ============  =========
searches issued a cycle (probe)                         1.000         0.785
cycles with the head waiting or no entry (probe)        0.0%          21.5%
snoops taken a cycle                                    0.540         0.248
drains a cycle                                          0.539         0.951
drain searches a drain (queue as specified)             0.85          0.56
drains that merged (probe)                              159 of 1079   829 of 1901
drains that transfer at the edge of a snoop (probe)     809           470
cycles without a drain while committed stores wait      46.0%         5.0%
of which the queue had no room (probe)                  46.0%         1.6%
entries in the buffer on average (probe)                52.1          6.9
cycles from commit to drain                             161.7         25.2
slots without a store entry                             66.4%         5.9%
slots lost a cycle, no store entry                      2.245         0.123
slots lost a cycle, no load entry or no thread ready    0             0
cycles from first commit offer to transfer              27.2          16.6
flushes, all of them store-address reports              0             11
======================================================  ============  =========

The chain is as follows. The queue issues a search in every cycle and its
head never waits, so it runs at the port's rate. Snoops take 0.54 of it and
drains the rest. A drain costs 0.85 of a search, because a drain merges only
with the last entry of the queue, and only at an edge without a snoop. With a
snoop in every cycle, 809 of the 1079 drains transfer at the edge of a snoop,
and the others mostly find a snoop as the last entry. So the buffer drains 0.54
entries a cycle, which is 1.08 stores. Committed stores wait 162 cycles for the
drain and hold the store entries, dispatch finds no store entry in two thirds
of its slots, and loads fall with the stores, because every block of the
workload holds both. The same chain gives the 1.64 loads of the 50% run, where
720 of 1614 drains meet a snoop, a drain costs 0.68 of a search, and the port
runs at 0.980.

We ruled out the other candidates by their lines:

* Commit hold. The hold waits longer (27.2 cycles from the first offer,
  against 16.6), but the stores are held at the drain, not at the commit. The
  buffer holds 52 of its 64 entries on average and committed stores wait 162
  cycles to drain. A shorter hold would only move more stores into that wait.
* Ordering-queue depth. The queue is never empty and its head never waits, so
  more entries cannot raise the port above one search a cycle. A trial with 16
  entries and the present merge rule (below) gave 1.090 loads.
* Flushes from snoop hits. The workload snoops lines that no load reads, and
  the window holds no flush at all.
* The workload. It offers one snoop a cycle on top of about 0.25 searches a
  cycle that drains need even when every drain of a line merges (four drains
  to a line), so it asks 1.25 searches of a port that makes one. Some snoops
  must wait, and the figure that matters is how the queue shares the port. It
  gives the snoops 0.54 and spends 0.46 on drains that need no more than 0.25.

The cause is the merge rule of the ordering queue, in ``lsq_order_seq``, which
lets a snoop split the searches of one line, together with a room rule that
makes drains wait behind snoops.

The default run's last 0.03 loads and 0.05 stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window starts after 500 cycles of traffic and ends before the fill phase, so no cycles are lost at the start or the end of the run. The ports lose
almost nothing either. ``load_addr_ready`` is low 0.2% of the time,
``store_addr_ready`` never, ``store_data_ready`` 0.1%. The 11 flushes, all
from store-address reports, do not lower the figures, because re-executed
loads count as accepted addresses. Retries add 0.015 loads a cycle. The loss
is at dispatch: 0.123 slots a cycle find no store entry, and no slot lacks a
load entry or a ready thread. Dispatch therefore gives 1.938 loads and 1.939
stores a cycle.

A store entry is held for about 55 cycles: 3.1 cycles to its address and data,
33.9 more to its commit and about 18 more until the buffer takes it (25.2 to
the drain, less about 7 in the buffer). At 1.93 stores a cycle that is about
105 of the 128 entries on average, which matches the 70.7 uncommitted and
about 34 committed stores in the store queue that the run prints. Entries
are per slice, so a slice runs out before the queue does, in 5.9% of the
slots. The largest part is the wait for the commit, about twice the 16.6
cycles of the commit hold, because a store that completes while its thread's
hold runs waits for the next offer. The drain itself is not the limit
(0.951 drains a cycle, and no drain while stores wait in 5.0% of the cycles,
of which 1.6% for a full ordering queue). We have not tried a change for this
loss. A change would shorten the time from completion to commit, for instance
by letting a thread start the hold of its next commit while the present one
runs, which changes the commit interface.

Proposed change
~~~~~~~~~~~~~~~

In ``lsq_order_seq``:

* A drain merges with any unissued drain search of its line and thread in the
  queue, also at an edge at which a snoop transfers. The entry that takes it
  restarts its wait, so the search still issues at the earliest four edges
  after the last drain merged into it. The compare covers every entry (line
  and thread) and can be registered a cycle ahead, as the compare with the last
  entry is now. A head entry that would issue at that edge takes no merge.
* Because a merged entry can now hold the head for up to four cycles, the
  queue grows from 8 to 16 entries (``ORDER_QUEUE_ENTRIES``), and the drain's
  room is kept for 4 more searches instead of 2 (room while at most 12 entries
  are queued).
* ``snoop_ready`` is high only while at most 6 entries are queued, so that
  drains, which now cost about a quarter of a search each, are never held back
  by snoops.

The load queue keeps its one ordering-search port. The change alters the
architecture in three places, which need the design review again: drain
searches of one line merge past a snoop (a drain's search can go ahead of a
snoop that transferred before it), the queue's depth doubles, and
``snoop_ready`` falls earlier than the drain's room, which the interface
specification (Line snoops and ordering searches) states as one condition
today. The cycle model of the ordering models note (Cycle model) has to be run
again with the new merge rule. The bench's search figure and its queue model
follow the present merge rule, and must follow the new one with it.

We measured the change on a copy of the RTL from before the port mends,
outside the repository, with the same bench, and did not commit it. Searches are the design's own count from
the probe, because the bench's figure assumes the present merge rule:

============================================  =======  =====================  =============
RTL (seed 1)                                  default  50% snoops             every cycle
============================================  =======  =====================  =============
present                                       1.948    1.639 (0.980)          1.087 (1.000)
16 entries, present rules                     1.937    1.718 (1.000)          1.090 (1.000)
merge with any entry, 16 entries              1.949    1.942 (0.896)          1.472 (1.000)
the same, ``snoop_ready`` to 6 entries        1.949    1.929 (0.875)          1.931 (0.994)
============================================  =======  =====================  =============

The table gives loads a cycle, with searches a cycle in parentheses. With the
whole change, the run with a snoop in every cycle gives 1.931 loads, 1.917
store addresses and 1.917 store data a cycle at 0.994 searches, with 1105 of
1885 drains merged. Seeds 2 and 3 give 1.936 and 1.929 loads at 0.987 and
0.990 searches. The twelve runs of the sign-off list pass on it. The last
0.05 loads are then lost as in the default run (0.152 slots a cycle without a
store entry, 35.7 cycles from completion to commit), so the goal of 1.98 also
needs the commit change above.

Not checked: the change's timing and area (16 compares of 40 bits a cycle,
and 8 more entries of about 43 bits), its coverage and mutants, the ordering models,
and a queue of 12 entries, which the pointer arithmetic of the trial does not
allow.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below and
checks nothing beyond it.

* The L1D reads a load at the edge its load address transfers. With drains
  visible from edge ``d + 3``, a load that transfers at edge ``d + 2`` or
  earlier must be answered with retry; the window of 8 cycles is inclusive.
* The core may change a thread's boundaries once a flush of the thread has
  transferred. The bench withdraws an offer whose boundaries pass the flush
  point and offers again only after the flush, at the next edge at the
  earliest, and that offer starts a new hold.
* ``commit_ready`` may fall before a transfer while a store address of the
  held commit is searching or a violation of the thread is pending. That it is
  low during such a search, or while a report of the held commit waits for its
  flush, is checked, and that it rises through the 600-cycle limit.
* A drain being offered is never withdrawn. A result or report is withdrawn
  only by a flush of its thread, at the edges given above.
* A search made by a snoop may flag a load whose address transferred up to
  three edges after the snoop; it must flag every such load that was executed
  by then, uncommitted, not covered by a commit offered before the snoop, and
  not exempt. Loads that execute later may or may not be flagged.
* The oldest uncommitted load of a thread is exempt from ordering searches
  only while the thread holds no atomic. An atomic counts from the edge of its
  dispatch until it drains, committed or not, so a snoop or drain that
  transfers from that dispatch up to and including the edge of the drain must
  flag the load. A report of that load is accepted (with a note) from a search
  whose snoop or drain transferred up to 30 edges after the thread's last
  atomic drained, because the exemption returns only once the searches queued
  up to the drain have reported. It is also accepted (with a note) when an
  atomic of the thread was dispatched from three edges before the search's
  snoop or drain on, even if a flush dropped the atomic before the search
  compared, because the exemption takes some edges to return.
* A report that transfers at the edge of a flush of its thread stands. The
  bench answers it with a flush like any other, at the named point or, where
  that lies beyond the thread's ops, at the thread's next LSN and SSN, which
  drops nothing.
* A report that leaves the port at edge ``r``, taken or withdrawn, is followed
  by no report at edges ``r + 1`` and ``r + 2``, so the next one can transfer
  at ``r + 4`` at the earliest (the interface specification, Violations and
  traps). ``commit_ready`` rises at the third edge after the first offer
  at the earliest, so a commit can transfer from the fourth.
* An ordering report may name the thread's commit head when a search met a
  commit of that thread and found loads that the commit retired. The flush at
  the head drops every flagged load that is still uncommitted, so the report
  is accepted (with a note), also when the commit left no load in flight.
* A flush clears a store trap only when it drops the trapping store (its SSN
  at or after the flush boundary). Several store traps of one load colour are
  ordered by SSN, so a report of the younger one does not stand for the older.
* A commit that passes a store whose address search has not reached its
  edge 8 is an error only while a live, executed load younger than the store
  could still be flagged; otherwise the bench prints a note.
* The write-combining rule is checked exactly only where it is deterministic: a
  store that reaches the buffer behind an older entry of another chunk must
  combine into the youngest entry of its thread.
* A forwarding read must report a parity error when the load reads a byte of
  group 0 of the chosen store and the pipe's copy was written with its
  ``inject`` bit set. A read checks only the groups of the bytes it uses (the
  interface specification, Configuration ring). Whether ``drain_poison`` is set
  for an entry in which a later store overwrote the bad bytes is left open.

Limits of the bench
-------------------

* The read-port conflict between a load and a committed-store transfer is only
  allowed, not forced: the bench cannot see when a transfer reads.
* The model checks less of the parity rule than the specification gives. It
  allows a parity retry of a forwarding read that uses no byte of group 0 when
  the pipe's copy of the chosen store may have been written with its
  ``inject`` bit set, and ``drain_poison`` of an entry whose stores write no
  byte of group 0 when one of them may have been written with both bits set.
* Which transfer port, and so which copy, reads a store first is not visible,
  so ``parity_errors`` is checked against bounds and not an exact count. The
  parity run requires that the two single-copy phases count at least one error
  between them.
* The exact cycle of write-combining and of the ordering-queue merge of drain
  searches is not checked; the drained image and the search count are. The
  merge is not visible at the ports at all: the specification gives
  ``snoop_ready`` and ``commit_ready`` only conditions for being high, so a
  queue that merged less would pass as well.
* The random traffic of the bench does not bring a thread behind four reports
  of other threads when the next report is chosen from the turn before a push,
  so only the phase "report turn after a push" makes that case.
* The random traffic of the bench does not make a commit pass a flagged load
  at E6 or E7 of its search while a report of the thread waits for its
  answer (seeds 1 to 300 of the random run, and 1 to 60 of the workload,
  forward, violation, flush, drain, atomic and hold runs), so
  only the phase "commit that passes a hit" makes that case.
* Three seeds of the random run outside the bench's list fail on faults of the
  bench, not of the RTL, and are not mended:

  - ``+test=random +seed=11``. A store trap of thread 2 is taken at the edge at
    which a random flush of the thread with the same load boundary and a later
    store boundary transfers. The driver merges a report's answer into a
    pending flush by its load boundary alone and clears it by that boundary at
    the transfer, so the answer is never sent, the trap record stays, and the
    thread reports nothing more (21 errors). The driver should keep the lesser
    of each boundary and clear the pending flush only when both are met.
  - ``+test=random +seed=109``. A snoop of thread 3's oldest load transfers one
    edge before a flush that drops the thread's younger test-and-set. Its
    search compares after the flush, when the thread holds no atomic, so the
    RTL exempts the load as the specification states (Line snoops and ordering
    searches), while the model judges the exemption at the snoop's edge and
    requires the flag (an error at the commit 20 edges later). The model
    should drop that requirement when a flush leaves the thread with no
    atomic before the search.
  - ``+test=random +seed=45`` fails for the same reason. A snoop at edge 943
    meets thread 2's oldest load (LSN 124) three edges before a flush at edge
    946 that drops the thread's swap, and the error comes at the commit of
    edge 984.

Assertions in the RTL
---------------------

The RTL holds 34 assertions in nine modules, checked in every run. The gate-level
runs of the sign-off command start from random register states, in which a
synchronized reset register can hold 0 at the first edge, so each module's
checks wait until its reset has been seen at 1. The flag that holds them is for
simulation only, and synthesis does not read it.

Coverage
--------

The sign-off coverage check builds the bench with line coverage and adds up
the twelve runs, counting each module once however often it is placed. It
asks for 90% of the RTL's lines and of its branches (both arms of every
``if`` and ``?:``, and every case item). The figures below are from
``signoff run signoff/lsq_top.toml --only coverage``.

==================================  ==================  ==================
state                               lines               branches
==================================  ==================  ==================
before the three phases below       99.75% (2030/2035)  99.14% (579/584)
with them, before the exclusions    99.95% (2034/2035)  99.66% (582/584)
dead item removed, exclusion made     100% (2030/2030)    100% (577/577)
==================================  ==================  ==================

Three places in the RTL were reached by no run, and each now has a directed
phase (see Directed phases): the store limit above the hardware size and the
second of two back-to-back ring writes (``ring``), and a store of one thread
that joins its open entry in the cycle after a split pair of another thread
(``drain``).

The case item for one accepted store-data transfer in the port stage's
write-queue room could not be reached either: both store-data ports share one
ready register, so an edge accepts none or two. It was dead code and was
removed from the RTL. The last row is from the run that also drew the
mutants, 28 of 30 and 18 of 20 caught, as before.

On the RTL and bench of the drain phase "paired stores at two a cycle", the
check gives 99.905% of lines (2108/2110) and 99.836% of branches (610/611),
after the exclusion. The arm not reached is ``rtl/lsq_violation.sv`` line 412
and the line after it: a standing record whose load a commit has passed.

One point cannot be reached by any input, and is excluded in the COVERAGE
section of the sign-off configuration with its reason:

* ``lsq_csb``, the saturation of ``errors_waiting`` at 7. It needs eight
  parity errors waiting at once, while one leaves each cycle. A transfer-read
  error restarts its thread, whose next answer comes at least nine cycles
  later, and the buffer's own read finds an error only if a bit of its memory
  flips. With a probe on the count (outside the bench), the twelve runs and
  four runs of random store traffic with one or both copies bad (about 1,100
  errors each) never had more than one error waiting.

Extra seeds
-----------

Seeds outside the twelve runs of the sign-off list were run as well (21 to 28 of
every test, 96 runs) in the simulator, not in Verilator, and all pass.
``+test=random +seed=28`` is kept as a directed run (see Directed phases).
