Lovage-LSQ design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it. They had only the requirements and the plan, worked concrete cases through
it step by step, recomputed its budgets, and reported only faults that they
could show with a failing case. Each fault below is fixed in the plan and the
interface specification, and each names the run that covers it.

.. |workload| replace:: ``+test=workload``
.. |forwarding| replace:: ``+test=forwarding``
.. |dr1_sweep| replace:: ``+test=dr1_sweep``
.. |violations| replace:: ``+test=violations``
.. |flush| replace:: ``+test=flush``
.. |commit_drain| replace:: ``+test=commit_drain``
.. |dr2_sweep| replace:: ``+test=dr2_sweep``
.. |atomics| replace:: ``+test=atomics``
.. |commit_hold| replace:: ``+test=commit_hold``
.. |parity| replace:: ``+test=parity``
.. |ring| replace:: ``+test=ring``
.. |resets| replace:: ``+test=resets``

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it drives
   * - |workload|
     - Sustained traffic on every port, chunk-paired stores, store data in
       random order, ``forward_ready`` high. Prints the rate and occupancy
       figures.
   * - |forwarding|
     - Loads against older stores of every size and overlap, partial covers,
       data not yet written, the buffer check, and ``forward_ready`` low at
       random for 1 to 12 cycles.
   * - |dr1_sweep|
     - A store and a younger load of one thread to one chunk, from 3 cycles
       before to 8 cycles after each other, on every port pairing.
   * - |violations|
     - Store-address violations, snoops and drains of other threads against
       loads of their line, and alignment traps.
   * - |flush|
     - Flushes every 5 to 20 cycles at full rate, with addresses and data of
       the old epoch held under valid/ready.
   * - |commit_drain|
     - Commits of up to 8 stores, chunk-paired and scattered stores,
       write-combining, and ``drain_ready`` held low.
   * - |dr2_sweep|
     - A load of the same thread from 10 cycles before to 10 cycles after a
       drain handshake, with an L1D model that shows the drain from ``d+3``,
       and transfers that take a load's read port.
   * - |atomics|
     - Swap and test-and-set behind older stores, a lock release followed by
       test-and-set, and threads spinning on a lock while its holder works.
   * - |commit_hold|
     - Commits offered while ordering and store-address searches are in
       flight, the ordering queue held full, and violated threads.
   * - |parity|
     - Byte writes combined into halfwords and the parity carried through
       the buffer.
   * - |ring|
     - Reads and writes of every ring register, limits below occupancy, and
       write-combining turned off.
   * - |resets|
     - Each reset alone in mid traffic, with an access in the first cycle
       after it ends.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 31 15 9

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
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
     - |dr1_sweep|, the pipeline model of the ordering models note
     - fixed in the specification; test pending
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
     - |dr2_sweep|
     - fixed in the specification; test pending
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
     - |commit_drain|, |workload|, assertion of one write per macro a cycle
       in the buffer
     - fixed in the specification; test pending
   * - DR-4
     - Store data arrive in execution order, so both ports target one slice
       a quarter of the time. With one write per slice a cycle the ports
       carry 2 x 3/4 + 1/4 = 1.75 a cycle.
     - serious
     - Each slice queues its writes, and data-valid is set at the memory
       write. The queue has 4 entries, not the 2 of the review's fix,
       because ``store_data_ready`` comes from a register that the top forms
       from a shadow count of each queue.
     - |workload| with store data in random order
     - fixed in the specification; test pending
   * - DR-5
     - ``sth [0x1000]`` of 0x1234 and then ``stb [0x1001]`` of 0x56 combine.
       The parity of the 16-bit group must change by the parity of the byte
       that is overwritten, which only the macro holds.
     - serious
     - The buffer keeps one parity bit per byte in flops, formed at the
       transfer after the 16-bit check. A transfer-read error reads the
       other copy, and a second error sets ``drain_poison``.
     - |parity| for the combine. A flipped stored bit needs a memory that
       can be corrupted, which the top testbench cannot reach, so the error
       path has no run yet.
     - fixed in the specification; test pending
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
     - |flush|, assertion that no allocated entry is already valid
     - fixed in the specification; test pending
   * - DR-7
     - A core reset arrives while store entry 5 holds a committed store. The
       entry's clock gate opens only on a write, so the entry stays valid
       through the reset and drains later.
     - serious
     - Every clock gate opens while its domain is in reset.
     - four-state reset simulation, |resets| (core reset while committed
       stores wait on ``drain_ready`` low)
     - fixed in the specification; test pending
   * - DR-8
     - The ring lowers thread 1's store limit, and a 5 ns core reset then
       clears the core-side copy. Nothing sends the value again.
     - serious
     - The core-side copies are reset by the ring reset synchronized to
       ``core_clk``, not by the core reset.
     - |resets| (core resets of 5 ns and 200 ns during a ring write, with a
       dispatch in the first cycle after), |ring|
     - fixed in the specification; test pending
   * - DR-9
     - With the ordering queue full, thread 1's younger load of A reads the
       old A, its older load of B reads the new B, and both commit before
       the search for A reaches the load queue, which TSO forbids.
     - serious
     - The review's fix took the queue count when load data returned. The
       second round replaced it (R2-1, R2-3), and the count is now taken
       when a commit is first offered.
     - |commit_hold| with the queue held full, the pipeline model of the
       ordering models note
     - fixed in the specification; test pending
   * - DR-10
     - Thread 0 releases a lock, then retries ldstub on it while the release
       waits in the buffer. The ldstub combines into the release, and the
       lock ends up held by nobody or never taken.
     - serious
     - An atomic always takes a fresh entry, and nothing combines into it.
       A load whose youngest overlapping older store is an atomic gets
       retry.
     - |atomics| (release then ldstub with ``drain_ready`` low for 20
       cycles)
     - fixed in the specification; test pending
   * - DR-11
     - The band carries about 800 broadcast nets and the returns of two
       slices, about 1,850 tracks at its peak, against about 1,240 in 40 um.
       Its west end also holds about 550 west pins.
     - serious
     - The band is sized from its demand (first estimate 60 um, die near
       121,000 um2), and the two slices of each column are merged in the
       band over that column. The outline is fixed only after the band shows
       no overflow.
     - top global route with trial abstracts, CI floorplan check of the band
       height
     - fixed in the specification; test pending
   * - DR-12
     - The output register of a south-row slice drives about 109 um of M7
       over the north row, about 17 fF. An SDFHx1 then gives about 204 ps of
       transition against the limit of 120 ps.
     - serious
     - Slice outputs are driven by buffers sized for 20 fF, set in the
       slice's output constraints, and the hop counts in the slice's output
       budget.
     - slice placement run, top timing and electrical checks on the south
       slices' nets
     - fixed in the specification; test pending
   * - DR-13
     - ``forward_ready`` low for a few cycles leaves up to 8 results per
       pipe with nowhere to go, and no stall reaches the registered slice
       stages in time.
     - serious
     - A result FIFO per pipe, and ``load_addr_ready`` from a registered
       credit count. The FIFO has 10 entries, because the credit round trip
       is 9 cycles and the review's 8 would hold the two pipes to about 1.78
       loads a cycle.
     - |forwarding| (every result arrives once and in order), |workload|
       for the load rate
     - fixed in the specification; test pending
   * - DR-14
     - The fakeregfile macros have a typical view only and take a 10%
       derate, so with the 8% end-of-life derate they need 1.188, not 1.134.
     - minor
     - The grade set-up sets 1.188 on the macro cells.
     - early sign-off, derate report on the macro instances
     - fixed in the specification; test pending

Second round
------------

The revised plan was reviewed a second time in the same way. The cases below
were found, and the specification now handles them as shown.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 31 15 9

   * - id
     - failing case
     - severity
     - how the specification handles it
     - covered by
     - status
   * - R2-1
     - A load could commit before the search that flags it had reported. A
       search's result reaches the top about four edges after it leaves the
       queue, so the queue head passing a count is too early, and
       store-address searches had no hold at all.
     - serious
     - The commit hold waits until every ordering search queued up to the
       first offer of the commit has reported into the violation records.
       The next 8 stores of a thread cannot commit while their store-address
       searches are unreported. A thread with a recorded violation cannot
       commit until it is flushed.
     - |commit_hold|, the pipeline model of the ordering models note
     - fixed in the specification; test pending
   * - R2-2
     - After a flush, old work reached reused entries. A result FIFO still
       held the result of a flushed load, and an address or store data
       stalled under valid/ready could not be withdrawn, so it arrived after
       its entry had been given to a new operation.
     - serious
     - Every address and data transfer carries the thread's 2-bit flush
       epoch, and the port stage discards a transfer whose epoch does not
       match. Results and hits in flight are removed by compare with the
       flush boundary. Queued store-data writes to dropped entries are
       cancelled. The core may not reuse an epoch while it still holds a
       transfer of it.
     - |flush|
     - fixed in the specification; test pending
   * - R2-3
     - The commit hold of DR-9 started when a load's data returned. On an
       L1D miss the data come from the L1D, and the queue never sees that
       moment.
     - serious
     - The tail count of the ordering queue is recorded when the commit is
       first offered.
     - |commit_hold| (commits offered long after the loads' results)
     - fixed in the specification; test pending
   * - R2-4
     - A drain's ordering search could run before the L1D showed the new
       data. A load of another thread that read the old data just after the
       search had passed was then never flagged.
     - serious
     - The search takes its place in the queue when the drain is accepted,
       and issues at the earliest four edges later. External snoops follow
       the same rule.
     - |violations| (loads of other threads swept around drains and snoops
       of their line)
     - fixed in the specification; test pending
   * - R2-5
     - Repeated searches could flag a thread's oldest load for ever. A lock
       holder whose load shares a line with test-and-set spinners on other
       threads is flagged at every spin and never commits.
     - serious
     - The oldest uncommitted load of a thread that has no uncommitted
       atomic is exempt from ordering searches.
     - |atomics| (spinners against a lock holder), the pipeline model of the
       ordering models note
     - fixed in the specification; test pending
