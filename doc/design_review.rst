Lovage-LSQ design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it. They had only the requirements and the plan, worked concrete cases through
it step by step, recomputed its budgets, and reported only faults that they
could show with a failing case. Each fault below is fixed in the plan and the
interface specification. Each row names the testbench run, assertion, model
run or flow run that covers it, and says how far that coverage goes today.

.. |workload| replace:: ``+test=workload``
.. |forward| replace:: ``+test=forward``
.. |dr1| replace:: ``+test=dr1``
.. |violation| replace:: ``+test=violation``
.. |flush| replace:: ``+test=flush``
.. |drain| replace:: ``+test=drain``
.. |atomic| replace:: ``+test=atomic``
.. |hold| replace:: ``+test=hold``
.. |parity| replace:: ``+test=parity``
.. |ring| replace:: ``+test=ring``
.. |reset| replace:: ``+test=reset``
.. |random| replace:: ``+test=random``

Testbench runs
--------------

The verification note describes the runs and their checks. Every run passes
in Verilator and in the simulator on the RTL of commit 841db7b, |violation|
included (the twelve runs of the sign-off list in the sign-off command's bench
check, and each run alone in the simulator). "Passes" below means that the
case is driven by that run and checked by the reference model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it drives
   * - |workload|
     - Four threads at four ops a cycle, two loads and one chunk-paired
       doubleword store pair in every block of four, store data in random
       order, a snoop offered every cycle, ``forward_ready`` and
       ``drain_ready`` low at random during the warm-up, then a phase without
       commits that fills every entry. Prints the rate and occupancy figures.
   * - |forward|
     - Directed forwarding cases (youngest older store across slices,
       partial cover, data not yet written, atomic, another thread), then
       random traffic on four chunks per thread with late data and stalls.
   * - |dr1|
     - A store and a younger overlapping load of one chunk, from 3 edges
       before to 8 edges after each other, on every pair of ports.
   * - |violation|
     - Store addresses held back so that loads run ahead, snoops to lines
       that loads read, and loads of lines that other threads store to. Then
       snoops of two groups of slice 1 that must name the oldest load, every
       load entry filled with the top entries of slices 2 and 3 found by
       stores, and store addresses one to three edges after a flush.
   * - |flush|
     - A flush that keeps a store whose address search is in flight, with a
       commit offered at once, then a flush every 5 to 20 cycles at full
       rate. Accesses of flushed ops come late with their old epoch, accesses
       of surviving ops meet the flush, and every entry is allocated once.
       A flush of a thread at the edge at which the report port takes another
       thread's report.
   * - |drain|
     - Two doubleword stores to bytes 0-7 of two chunks in one commit, a byte
       store combined into a halfword entry (and not combined with
       write-combining off), a load swept from 10 edges before to 10 edges
       after the drain of a store of its thread, and random drain stalls.
   * - |atomic|
     - Release then test-and-set of one lock with ``drain_ready`` low for 20
       cycles, a swap behind older stores, every misaligned size and offset,
       an ordering flag followed by a store trap while the report port is
       stalled, an atomic alone in slot 3, a lock holder's load while three
       threads spin on the lock, and random atomics.
   * - |hold|
     - Two threads that offer commits in turn with nothing queued, the
       ordering queue kept full while a thread commits a younger load whose
       line was just snooped, a load with late data and a commit offered late,
       store searches at the first offer and in an open hold, and the oldest
       load of a thread snooped alone.
   * - |parity|
     - Store data of every parity weight forwarded and drained, then
       ``inject`` set to 1, 2 and 3 in turn while stores are written, loads of
       group 0 on both pipes, the drains and ``parity_errors`` read on the
       ring, and random traffic with copy 1 bad.
   * - |ring|
     - Register reads, writes and passing frames, limits, a limit above the
       hardware size, and core resets of 5 ns and 200 ns during a ring write.
   * - |reset|
     - A core reset while committed stores wait on a stalled drain port, a
       short core reset, and a ring reset in traffic with the limits,
       ``control`` and ``inject`` away from their defaults.
   * - |random|
     - All of the above mixed, with random flushes and stalls.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - coverage and status
   * - DR-1
     - Thread 0 sends ``stx [0x2008]`` and a younger ``ldx [0x2008]`` at the
       same edge. Both entries are written at E3, after both compares have
       run on the state of E2, so the load keeps old L1D data and is never
       flagged.
     - serious
     - The port stage compares both store addresses with both load
       addresses of the same edge, and a hit (same thread, store older, same
       chunk, bytes overlap) gives the load retry. A load is marked executed
       at E3, the edge that writes its address, so a store one edge later
       flags it.
     - Covered by |dr1| (passes). In the pipeline model, removing the
       compare fails in 13 edges.
   * - DR-2
     - A committed store drains and its buffer entry is freed in cycle 3. A
       load of the same thread that read the L1D in cycle 2 reaches the
       buffer check at E7 and finds nothing. The same hole opened when a
       store-queue entry was freed at its transfer read while its buffer
       write waited.
     - serious
     - A store-queue entry stays valid until its buffer write is made. A
       drained entry answers the buffer check with retry for 8 cycles, and
       an accepted drain at edge ``d`` is visible to L1D reads from
       ``d+3``. Transfers now have a fixed latency and take a load's read
       port when they must, with retry for that load, so no transfer waits.
     - Covered by |drain| (passes). In the pipeline model, a history of 7
       cycles fails in 29 edges. The read-port conflict is allowed by the
       bench but never forced: test pending.
   * - DR-3
     - ``st.d [0x1000]`` and ``st.d [0x2000]`` commit in one cycle. Both
       write bytes 0 to 7 of new entries and need the one write port of the
       same 64x64 macro. Two stores to one chunk also took two entries, and
       stores to scattered chunks filled the buffer at 2 a cycle against a
       drain of 1.
     - serious
     - The two stores of a cycle combine with each other first. A second
       store that neither combines nor writes the other half waits one
       cycle. We state 2 stores a cycle for chunk-paired stores and about 1
       for scattered chunks. Consecutive drain searches of one line and
       thread share one ordering search.
     - Covered by |drain| and |workload| (pass), with the assertion
       ``one_write_per_memory`` in the buffer. The store rate waits for the
       workload's figures, which are not yet recorded.
   * - DR-4
     - Store data arrive in execution order, so both ports target one slice
       a quarter of the time. With one write per slice a cycle the ports
       carry 2 x 3/4 + 1/4 = 1.75 a cycle.
     - serious
     - Each slice queues its writes, and data-valid is set at the memory
       write. The queue has 4 entries, not the 2 of the review's fix,
       because ``store_data_ready`` comes from a register that the top forms
       from a shadow count of each queue.
     - Covered by |workload| (passes), with the assertions
       ``write_queue_bound`` in the port stage and ``write_queue_overflow``
       in the slice. The store-data rate is not yet recorded.
   * - DR-5
     - ``sth [0x1000]`` of 0x1234 and then ``stb [0x1001]`` of 0x56 combine.
       The parity of the 16-bit group must change by the parity of the byte
       that is overwritten, which only the macro holds.
     - serious
     - The buffer keeps one parity bit per byte in flops, formed at the
       transfer after the 16-bit check. A transfer-read error reads the
       other copy, and a second error sets ``drain_poison``.
     - Covered by |drain| for the combine and by |parity| for the re-read
       and ``drain_poison`` through the ``inject`` register (both pass).
       ``parity_errors`` is checked against bounds, not an exact count.
   * - DR-6
     - Slice 1 returns its whole valid vector for a thread-2 flush in the
       cycle in which the top allocates entry 13 and frees entry 9. The
       rebuilt free vector frees 13 twice and loses 9, and lost entries
       pile up until store dispatch stops.
     - serious
     - Slices return only the masks of entries freed or dropped, which the
       top ORs into its free vectors. An entry is offered again only after
       the top has seen it freed. The review asked to refuse a dispatch of
       the flushing thread in the flush cycle. The interface specification
       allows it and applies the flush first, so the new entries take
       numbers from the boundary.
     - Covered by |flush| (passes), with the bench's check that no offered
       entry is held and the assertions ``freed_load_was_held``,
       ``dropped_store_was_held`` and ``load_reserve_is_free`` in the
       allocation. The message model checks ownership.
   * - DR-7
     - A core reset arrives while store entry 5 holds a committed store. The
       entry's clock gate opens only on a write, so the entry stays valid
       through the reset and drains later.
     - serious
     - Every clock gate opens while its domain is in reset.
     - Covered by |reset| (passes). The four-state reset simulation is not
       yet written.
   * - DR-8
     - The ring lowers thread 1's store limit, and a 5 ns core reset then
       clears the core-side copy. Nothing sends the value again.
     - serious
     - The core-side copies are reset by the ring reset synchronized to
       ``core_clk``, not by the core reset.
     - Covered by |ring| and |reset| (pass).
   * - DR-9
     - With the ordering queue full, thread 1's younger load of A reads the
       old A, its older load of B reads the new B, and both commit before
       the search for A reaches the load queue, which TSO forbids.
     - serious
     - The review's fix took the queue count when load data returned. The
       second round replaced it (R2-1, R2-3), and the count is now taken
       when a commit is first offered.
     - Covered by |hold| (passes) and by the commit check of every run. In
       the pipeline model, removing the hold fails TSO in 34 edges.
   * - DR-10
     - Thread 0 releases a lock, then retries ldstub on it while the release
       waits in the buffer. The ldstub combines into the release, and the
       lock ends up held by nobody or never taken.
     - serious
     - An atomic always takes a fresh entry, and nothing combines into it.
       A load whose youngest overlapping older store is an atomic gets
       retry.
     - Covered by |atomic| (passes).
   * - DR-11
     - The band carries about 800 broadcast nets and the returns of two
       slices, about 1,850 tracks at its peak, against about 1,240 in 40 um.
       Its west end also holds about 550 west pins.
     - serious
     - The band is sized from its demand (first estimate 60 um, die near
       121,000 um2), and the two slices of each column are merged in the
       band over that column. The outline is fixed only after the band shows
       no overflow.
     - Closed by the routes. The first top global route overflows (run record "First global
       route of the top"), and after the port registers the band still had
       33,930 tracks of overflow. With one data half per memory copy the
       slice has 1,266 pins instead of 1,718, and with the strip between the
       cluster and the notch kept free of cells the band fell to about 100
       tracks (run record "Top placement: timing repair, fewer slice pins,
       and the middle channel"). The 1,391 tracks over the north row's top
       edge came from the router's gcells, and went once the north row's
       edge stood just above a gcell edge. The band keeps 39 tracks, one or
       two on each of about 30 gcell edges beside the M5 straps' via stacks
       (run record "Top placement: the north row's edge and the router's
       gcells"). The buffers that now stand in the band above the south
       row's pins raised it to 78 tracks on 66 gcell edges (run record "Top
       routing: hops over the north row and repair on extracted wires").
       With the present grid and a new synthesis the band reads 41 tracks on
       41 gcell edges (run record "Top: static drop at the buffer
       memories"). The overflow is the global router's estimate on its
       0.57 um gcells at placement. The route stage routes globally again
       on the repaired layout and then in detail, and the detailed route of
       every top layout since the hops were added has ended with no router
       violation and no open wire; the third whole sign-off's routing check
       passed on such a layout (run record "Top: the third whole sign-off").
       With the slices' M7 grids the band reads about 150 tracks at
       placement and the route again ends clean (run record "Top: closure
       by class, first round"). The outline stays fixed.
   * - DR-12
     - The output register of a south-row slice drives about 109 um of M7
       over the north row, about 17 fF. An SDFHx1 then gives about 204 ps of
       transition against the limit of 120 ps.
     - serious
     - Slice outputs are driven by buffers sized for 20 fF, set in the
       slice's output constraints, and the hop counts in the slice's output
       budget.
     - Open. Slice outputs are buffered for 20 fF by the slice constraints.
       At the routed top, not every hop runs on M7: some climb the vertical
       channel on M3 and cross on M2, up to 38 fF, and the hop buffers at
       their ends see up to 266 ps of transition. The flow's electrical
       report of the routed top lists 511 slew and load violations, the
       slices' clock branch buffers among them (run record "Top routing:
       hops over the north row and repair on extracted wires"). The slice
       now drives 40 fF, the 99th percentile of its routed output nets, and
       the hops down to south-row inputs have BUFx12f; sign-off still counts
       1,334 pins over the limit, worst 0.33 ns at hop buffers whose 136 um
       of minimum-width M7 is resistive (run record "Top: closure by class,
       second round").
   * - DR-13
     - ``forward_ready`` low for a few cycles leaves up to 8 results per
       pipe with nowhere to go, and no stall reaches the registered slice
       stages in time.
     - serious
     - A result FIFO per pipe, and ``load_addr_ready`` from a registered
       credit count. The FIFO has 10 entries, because the credit round trip
       is 9 cycles and the review's 8 would hold the two pipes to about 1.78
       loads a cycle.
     - Covered by |forward| and |workload| (pass), with the assertions
       ``credits_bound`` and ``no_result_lost`` in the forwarding merge. The
       load rate is not yet recorded.
   * - DR-14
     - The fakeregfile macros have a typical view only and take a 10%
       derate, so with the 8% end-of-life derate they need 1.188, not 1.134.
     - minor
     - The grade set-up sets 1.188 on the macro cells.
     - Set in the grade set-up. The derate report on the macros has not
       been run.

Second round
------------

The revised plan was reviewed a second time in the same way. The cases below
were found, and the specification now handles them as shown.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - how the specification handles it
     - coverage and status
   * - R2-1
     - A load could commit before the search that flags it had reported. A
       search's result reaches the top about four edges after it leaves the
       queue, so the queue head passing a count is too early, and
       store-address searches had no hold at all.
     - serious
     - The commit hold waits until every ordering search queued up to the
       first offer of the commit has reported into the violation records. A
       store address lowers its thread's ``commit_ready`` until its search
       has reported. A thread with a recorded violation cannot commit until
       it is flushed.
     - Covered by |hold| and |flush| (pass) and by the commit check of every
       run. The pipeline model fails TSO when the search issues one or two
       edges after its write.
   * - R2-2
     - After a flush, old work reached reused entries. A result FIFO still
       held the result of a flushed load, and an address or store data
       stalled under valid/ready could not be withdrawn, so it arrived after
       its entry had been given to a new operation.
     - serious
     - Every address and data transfer carries the thread's 2-bit flush
       epoch, and the port stage discards a transfer whose epoch does not
       match. Results and hits in flight are removed by compare with the
       flush boundary. Since the flush pins are far from the address ports
       and the result port, an address at the flush's edge or the next is
       judged by the epoch before the flush, and a result of a dropped load
       can still transfer at those two edges; no load dispatched after the
       flush can have a result by then, and the core discards them by
       thread and LSN. Queued store-data writes to dropped entries are
       cancelled. The core may not reuse an epoch while it still holds a
       transfer of it.
     - Covered by |flush| (passes). The message model fails with results
       left in the FIFO (5 steps) and without the epoch-wrap rule
       (28 steps).
   * - R2-3
     - The commit hold of DR-9 started when a load's data returned. On an
       L1D miss the data come from the L1D, and the queue never sees that
       moment.
     - serious
     - The tail count of the ordering queue is recorded when the commit is
       first offered.
     - Covered by |hold| (passes). An older load's result waits 30 cycles in
       the result FIFO, the line of a younger load read long before is
       snooped behind the full ordering queue after that, and the commit of
       both is first offered after the snoop or at its very edge. The younger
       load must be reported and neither may commit first. Also by the commit
       check of every run, which times the hold from the first offer.
   * - R2-4
     - A drain's ordering search could run before the L1D showed the new
       data. A load of another thread that read the old data just after the
       search had passed was then never flagged.
     - serious
     - The search takes its place in the queue when the drain is accepted,
       and issues at the earliest four edges later. External snoops follow
       the same rule.
     - Covered by |violation| (passes). The pipeline model fails TSO when
       drains are visible from ``d+5``.
   * - R2-5
     - Repeated searches could flag a thread's oldest load for ever. A lock
       holder whose load shares a line with test-and-set spinners on other
       threads is flagged at every spin and never commits.
     - serious
     - The oldest uncommitted load of a thread is exempt from ordering
       searches while the thread holds no atomic in the store queue or the
       buffer and its last drained atomic's searches have reported.
     - Covered by |atomic| (passes). Thread 0 holds a lock and loads a word of
       its line while threads 1 to 3 spin on it with test-and-set, a drain of
       the line about every 12 cycles. The load must commit within 300 cycles
       of its data and is never reported; seed 7 shows 12 to 31 cycles from
       its address to its commit. A load right behind the holder's
       test-and-set is flagged until that drains, and commits after 1 to 4
       executions. Also |hold| for the oldest load snooped alone. The wording
       is still open (model finding 1).

Model-checking findings
-----------------------

The ordering models note lists seven counterexamples that the models found
against earlier wordings of the specification. The bench already holds twelve
runs, so each directed case goes into the run named below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - no.
     - case
     - specification
     - bench test
   * - 1
     - Atomic exemption. With the first wording, a load younger than a
       committed, undrained swap read stale data and was exempt (program 2,
       48 edges). The present wording flags a load that is older than the
       atomic in two executions (program 5, 17 edges).
     - Open. The specification keeps the present wording. The models' rule
       (only an older atomic still waiting for its drain search ends the
       exemption) and the rule that the core commits no load younger than an
       atomic before it drains are not in it.
     - ``order_load_before_atomic`` in |atomic|, against spinners instead of
       two snoops: the load ahead of a swap is flagged while the swap waits,
       as the present wording says, and committed after 2 executions at a
       drain every 12 cycles. It is measured, not bounded, and showed no
       livelock. ``order_atomic_exemption``: test pending.
   * - 2
     - A hit for a committed load. A search queued after the first offer
       flags a load of that commit, and the report names an LSN older than
       the commit head (program 3, 24 edges, and a commit at the edge of the
       hit, program 4, 35 edges).
     - Fixed. The report names the thread's load commit head when the
       flagged load has committed by the time the search reports.
     - ``order_hit_after_commit`` in |hold|. The bench accepts a report of
       the head. Test pending.
   * - 3
     - A store address held on its port across a flush that keeps the
       store is taken and dropped while the core believes it done (message
       model, 20 steps).
     - Fixed. A transfer carries the epoch of its first presentation and is
       presented again after the flush.
     - ``flush_keeps_held_store``. Covered by |flush|, whose surviving
       accesses meet flushes (passes).
   * - 4
     - A report offered across a flush names a load that the core no longer
       holds (message model, 11 steps).
     - Fixed. A flush withdraws an offered report of its thread at or after
       its boundary.
     - ``flush_withdraws_report`` in |flush|, in part: a thread flushed at
       the edge at which its report would be taken into the port must not
       report. The bench allows the withdrawal of a report already offered,
       but no run forces it.
   * - 5
     - A commit offer across a flush. If the hold survives the flush, the
       old offer commits dropped ops (message model, 19 steps).
     - Fixed in part. A flush ends the thread's hold, but the specification
       still asks the core to offer the same boundaries until the commit
       transfers.
     - ``flush_withdraws_commit`` in |flush|. The bench's reading that a
       flush does not end a hold predates the change. Test pending.
   * - 6
     - A search hit that compared before the slices applied a flush reports
       a dropped load after the flush (program 3, 16 edges).
     - Fixed. A flush drops the hits of searches that compared before the
       slices applied it, for loads at or after its boundary.
     - ``flush_drops_search_hit`` in |violation|, for store addresses one to
       three edges after the flush. Passes on the RTL of commit 841db7b. On
       the RTL before the load queue's fix (commit 2465f8a) it fails one edge
       after the flush, where the hit is reported with the store's colour.
   * - 7
     - A merged drain search that keeps its first drain's time misses a load
       read before the second drain is visible (program 4, 38 edges).
     - Fixed. A merged search issues at the earliest four edges after the
       last drain merged into it. The starvation of a search that keeps
       merging is open, and the models suggest at most four drains a search.
     - ``order_merged_drain`` in |drain|. |workload| merges drains of one
       line but the merge timing is not checked, and the merge itself is not
       visible at the ports. Test pending.

Proposed ordering-queue change
------------------------------

The verification note (Proposed change) proposes that a drain merges with any
unissued drain search of its line and thread, also at the edge of a snoop, that
the queue grows to 16 entries with the drain's room kept up to 12, and that
``snoop_ready`` falls above 6 entries. The change is not in the RTL. We
reviewed it in the same way as the plan, against the interface specification
and the plan's ordering rules.

We worked the cases below by hand and ran the first two on a scratch model of
the proposed queue, written for this review and not kept in the repository. A
unit bench fed it and the present ``lsq_order_seq`` with the same traffic: one
drain a cycle whenever the drain's room allowed and a snoop offered in every
cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - condition for the change
     - coverage and status
   * - OQ-1
     - Thread 0 has 64 committed buffer entries that alternate between lines
       A and B, left by an L1D stall, and no other thread stores. The drains
       leave one a cycle, and each merges into the search of A or of B. The
       head restarts its wait every second edge and never issues. The
       scratch run gives 2 searches for the 64 drains, no search for 57
       cycles and the snoop refused for 61 cycles. The present queue never
       goes more than 5 cycles without a search, because a snoop or the other
       line ends each merge. Every commit first offered meanwhile waits as
       well, so the hold of about 20 cycles in the plan (Commit) no longer
       holds. One line with its chunks in turn behaves the same, and 200
       drains gave 193 cycles without a search. Only the committed backlog
       ends it.
     - serious
     - A search takes at most four drains, as the ordering models note
       recommends. A later drain of its line and thread takes a new entry.
     - Scratch run only. The cycle model cannot show an unbounded wait.
   * - OQ-2
     - Stores to scattered chunks keep the buffer full, so every drain is a
       new search, one a cycle. With a snoop offered every cycle the queue
       rises above 6 while both transfer, and then one drain enters and one
       search leaves each cycle. ``snoop_ready`` stays low for as long as the
       stores go on. The scratch run refused the snoop for 4,998 cycles of a
       5,000-drain stream, against at most 4 cycles in the present queue.
       The L1D shows another agent's write only after its snoop transfers,
       so a thread that polls a flag while it stores never sees the flag.
     - serious
     - A snoop's wait is bounded and stated in the interface specification.
       For example, after a snoop has been refused for 8 cycles the drain's
       room follows the snoop's limit until a snoop transfers.
     - Scratch run only.
   * - OQ-3
     - Thread 1 runs ``st [B]``, ``swap [B]``, ``ld [A]``. ``st [B]`` drains
       at edge ``d`` and its search would issue at ``d+4``. The snoop of A
       transfers at ``d+1`` and queues behind it. The swap drains at ``d+2``
       and merges into the search of B, which now issues at ``d+6``, ahead
       of the snoop's search. ``ld [A]`` reads the old A at ``d+2`` as the
       thread's oldest uncommitted load. When the snoop's search compares,
       the swap has drained and no search ahead of its own is left, so the
       load is exempt by the interface specification's wording and by rule 5
       of the ordering models note alike. It commits after the swap with an
       A value older than the swap, which TSO forbids. With the present
       rule the swap's search queues behind the snoop's, and the wording
       flags the load. A swap that transfers at the snoop's own edge merges
       ahead of it in the same way.
     - serious
     - The drain of an atomic never merges and takes an entry at the tail.
       The stronger fix also closes the note below: the exemption stays off
       until every search that transferred before the atomic's drain has
       reported (the tail count at the drain against ``order_reported``).
     - Worked by hand, not run. The cycle model has to be run with a snoop
       between the two drains of program 2.

The other cases we worked hold:

* The four-edge wait. A merged entry restarts at the merge, so its search
  still issues at the earliest four edges after its last drain and keeps the
  one edge of margin that the cycle model found.
* Plain drains that pass a snoop. Each search flags every executed load of its
  line at its own compare, and a later compare finds no fewer loads. A commit
  hold counts queue positions, and a drain that merges into an earlier entry
  only adds to the holds that already count that entry. Only the exemption
  depends on the order of searches (OQ-3).
* Queue depth. Once the drain's room falls above 12 entries, at most three
  drains still arrive (the one taken at that edge, the drain port register,
  and the skid register or the next read). No snoop is then on its way,
  because the count climbs at most two an edge and needs four edges to pass
  from the snoop's limit of 6 to 13. That makes 15 of 16 entries even if
  nothing issues.
* Commit hold. A search behind 15 entries reports about 24 cycles after the
  first offer. Four threads that commit 16 stores each per hold sustain two
  stores a cycle up to a hold of 32 cycles, so the budget holds once OQ-1 is
  fixed.
* Deadlock. A search issues on its own count of edges and never waits for a
  commit, so the hold cannot deadlock the queue. OQ-1 is a long stall that
  only the committed backlog ends, not a deadlock.

The change must also meet these conditions:

* The compare registered a cycle ahead takes the queue as it stands after
  that edge. The entry that issues at that edge is out of it and the entries
  written at it are in. The proposal names only the head that issues at the
  merge edge. Otherwise a drain that fires at the edge at which its entry
  issues merges into an issued entry, and its search is lost.
* The interface specification (Line snoops and ordering searches) and the
  plan (Ordering searches) state the new merge rule, the two room conditions
  and the 16 entries. Searches no longer issue in transfer order, which the
  requirements' phrase "in order with external snoops" has to allow.
* The bench's ``ordering_searches_per_cycle`` and its model of the queue
  follow the new rule before the change lands. Counted with the present
  rule, the figure would count drains that merge past a snoop and would no
  longer be a lower bound of the searches made.

The allocation unit implements the wording "whose last drained atomic's
earlier searches have all reported" by the tail count named under OQ-3: when
the buffer's atomic flag of a thread falls, it records ``order_tail`` and holds
the exemption off until ``order_reported`` has reached it. Before that, it held
the exemption off only while an atomic was in the store queue or the buffer,
and a snoop of A at edge ``s`` with a swap draining at ``s`` or ``s+1`` missed
the oldest load. The testbench's directed phase for this case is listed in the
verification note (Directed phases).

Verdict: accept only with the conditions of OQ-1 to OQ-3 and the three
above, not as proposed. The figures of the verification note have to be
measured again with them, and the cycle model has to be run with the new
merge rule, before the RTL changes.
