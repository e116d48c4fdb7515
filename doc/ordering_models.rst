Ordering models
===============

The ordering rules of the queue (forwarding, store-address violations,
ordering searches, the commit hold, drain order and atomics) are checked with
two small Murphi models in ``model/``. Both are explicit-state models, built
with rumur and run with ``make model`` outside CI. On four threads the message
model runs in about a minute and the cycle model in a little over three, and
``make model`` fails on any assertion, unreached cover point or liveness
failure.

* ``lsq_messages.m`` is the message model. The core and the queue exchange
  dispatches, addresses, store data, results, commits, flushes, reports,
  drains and snoops with any delay that the interface allows. It checks ownership of
  entries, flush epochs, the ports that hold an offer (commit and report),
  data and deadlock.
* ``lsq_pipeline.m`` is the cycle model. One rule firing is one edge of
  ``core_clk``, and the search, drain and commit path runs at the edges given
  in the interface specification. It checks TSO order per thread, data,
  ownership and deadlock at the smallest size at which requests collide.

The models implement the rules as they should read after the findings below.
Where the interface specification differs, the difference is listed under
`Counterexamples against the specification`_.

Running
-------

``make model`` generates the C checker of each model into ``build/model/``,
compiles it with ``cc -O2 -mcx16`` and runs it with four threads. The log of
each run stays next to the binary (``build/model/lsq_pipeline.log``). The
checker's own deadlock test is off, because both models test progress with a
liveness property instead (from every reachable state a commit, or the end of
the programs, can be reached). Commit heads only move forward, so this is
equivalent to "every op eventually commits" for the finite programs used, and
it needs far fewer proof rounds than the end state alone.

================  =========  ===========  ========  =======  ====================
model             states     rules fired  run time  memory   cover points reached
================  =========  ===========  ========  =======  ====================
``lsq_messages``  6,171,776  29,418,992   69 s      0.50 GB  14 of 14
``lsq_pipeline``  1,504,634  2,491,612    192 s     0.17 GB  19 of 19
================  =========  ===========  ========  =======  ====================

Times are wall-clock times of one ``make model`` run on the build machine with
four checker threads; a second run of each checker took 70 s and 187 s, and a
run beside other jobs on the machine 73 s and 219 s. The whole target, with
generation and compilation, took 4 min 28 s. Memory is the peak resident size
of the checker. Most of the pipeline time is the liveness proof, which rumur
runs on one thread after the search.

Message model
-------------

Thread 0 runs ``st [A]; ld [A]``, thread 1 runs ``ld [A]`` and another agent
changes A once. There are two load and two store entries, shared by both
threads, so entries are reused across threads and after flushes. The core may
hold up to two address or data transfers on the ports for any time, flush one
thread once of its own accord and answer every report with a flush, at any time
after it takes the report. A transfer carries the epoch that was current when
it was first presented; when it is taken after a flush that kept its op, it is
discarded and the core presents it again. The result FIFO has two places, the
ordering queue two entries, the committed-store buffer one.

What the model keeps asynchronous:

* transfers held on the address and data ports, taken in any order and across
  flushes;
* results waiting in the result FIFO;
* freed masks on their way from the slices to the top free vector;
* the commit offer and the violation report, which stay offered until taken;
* drains, the snoop and their ordering searches.

Inside the queue a taken transfer is handled at once, and a write is visible to
loads at once. The cycle model checks the timing that makes this abstraction
safe.

Checks. An entry is never allocated while the slice holds it, a freed mask
names only an entry the top dropped, a transfer that passes the epoch check
reaches the entry of its own op, a result reaches only a load that waits for
one, a report names only a load the core holds (or the commit head, see
finding 2), and a commit covers only completed ops. The data check is the
one of the cycle model. The commit hold is the one of the interface
specification (section Commit), described under `The commit hold`_.

Cycle model
-----------

The model follows the edge numbers of the interface specification (section
Load and store addresses) and of the architecture plan (section Forwarding
pipeline). Its
tables are the load queue (valid, executed, violated), the store queue
(address-valid, data-valid), the committed-store buffer with an eight-cycle
drain history, the ordering queue with the four-edge issue rule and the drain
merge, the searches between issue and report, the commit hold, the
store-address search pipeline, the port-stage compare and the slice copies of
the commit heads. Allocation, drops, commit heads and releases reach a slice
two edges after the top register, and freed masks reach the top free vector
two edges after that. The commit hold counts its searches with one bit per
thread on each queued or travelling search, set when the thread's commit is
first offered, which is the same as comparing ``order_tail`` at the offer with
``order_reported``. Its boundaries are those of the first offer.

=========================  ==============================
timing                     edge (load accepted at ``a``)
=========================  ==============================
L1D read                   ``a``
store-queue compare        reads the state after ``a+1``
entry written, executed    ``a+2``
buffer and history check   reads the state after ``a+5``
result                     ``a+7``
=========================  ==============================

A drain or snoop accepted at ``d`` is visible to L1D reads from ``d+3``. Its
search issues at ``d+4`` at the earliest, compares at issue plus two and
reports at issue plus seven. Store data becomes valid three edges after its
transfer, and a committed store reaches the buffer five edges after its
transfer request and leaves the store queue two edges later.

The start states are six small programs. Lines are A and B, each access
covers the whole line.

=======  ==================================  ======================  ======  ==============
program  thread 0                            thread 1                snoops  ordering queue
=======  ==================================  ======================  ======  ==============
0        ``st [A]; st [B]``                  ``ld [B]; ld [A]``      1 (A)   2
1        ``st [A]; ld [A]``, one own flush   ``ld [B]; ld [A]``      0       2
2        ``st [A]; st [B]``                  ``swap [B]; ld [A]``    0       2
3        none                                ``ld [A]; ld [B]``      2       1
4        ``st [A]; st [A]`` (two chunks)     ``ld [B]; ld [A]``      1 (B)   3
5        none                                ``ld [A]; swap [B]``    2 (A)   2
=======  ==================================  ======================  ======  ==============

The core issues its loads and stores at any edge, the same-edge pair of a load
and an older store of its thread included. It dispatches and offers commits as
early as it can, which keeps the state count down. It answers a report at the
edge after the report appears or at any later edge. A core that always answered
at once would flush at the very edge at which a commit could first meet a
violation record, so no record would ever hold a commit back. The L1D may
refuse a drain at any edge.

Checks:

* TSO per thread. Every L1D write has an index in the order the L1D accepts
  them. At commit, a load's value must still have been current after the
  newest value that an older committed load of its thread saw. A load younger
  than an atomic must hold a value that is still current when the atomic
  drains.
* Data. A load that overlaps an older store of its thread either forwards from
  the youngest such store or reads a value at least as new as that store.
* Ownership. No entry is allocated while the slice holds it, and no address,
  data, release or drop reaches an entry that its op does not own.
* Reports. A hit names a load the core holds, and no flush boundary is older
  than the commit head.
* Commits. A commit covers only loads with a result.
* Exemption. The oldest load of a thread is flagged in at most one execution,
  unless an older atomic is still open.
* The ordering queue never overflows, and progress is checked by the liveness
  property.

The commit hold
---------------

Both models hold a thread's commit as the interface specification states it
(section Commit). The first offer fixes the boundaries and the searches that
the hold counts. While the hold lasts, only these keep ``commit_ready`` low:

* a counted search that has not reported;
* a store-address search of a store before the held boundary (cycle model
  only, because the message model's searches are instant);
* a violation record of a load before the held boundary, or of the commit head
  in front of one;
* in the cycle model, a flush of the thread until ``flush_ready`` rises again.

A commit that transfers ends the hold. So does a flush whose boundary lies
before the held one, and the core withdraws its offer. The next offer starts a
fresh hold with its own count, which in the cycle model is at the edge after
the flush at the earliest, the first edge that the top takes as after it. A
flush at or after the held boundary leaves the hold, its boundaries and its
count as they are, and the core goes on offering the same boundaries.

Neither model finds a counterexample with this rule, so the commits that it
lets through keep TSO order, data and ownership at this size. The operations
before a flagged load commit while the report is still unanswered, and a hold
that survives a flush still covers only loads whose data had returned by its
first offer. The cover points below count how often each case is reached.

======================================================  ========  =======
cover point (hits)                                      messages  cycle
======================================================  ========  =======
a commit transfers while a younger load is flagged      109,008   4,768
a commit transfers while a younger store searches       n/a       10,959
a hold survives a flush                                 32,208    6,200
a fresh hold follows a flush that ended the last one    7,808     2,022
======================================================  ========  =======

The first is not reached when every violation record of the thread holds the
commit, and the second is not reached when every store-address search of the
thread does. A flush into the held commit that keeps the hold, or a covered
record or store-address search that does not hold it, fails the checks (see
`Checking the checkers`_).

Two parts of the rule are not needed for order at this size. The cycle model
also passes when ``commit_ready`` rises before ``flush_ready`` after a flush,
and when an offer at the flush's own edge starts the fresh hold. Both only
delay commits, and the RTL keeps both.

Rules decided while modelling
-----------------------------

The interface specification does not state these (rule 7 only in part), and
both models depend on them. Those marked with a finding number fix a
counterexample.

#. The L1D reads a load in the cycle of its load-address transfer (edge E1),
   and never earlier. A read one edge earlier would still be caught by the
   ordering search, but it acts like a drain visible from ``d+4``, which the
   eight-cycle history misses (see `Checking the checkers`_).
#. A snoop of a line that transfers at edge ``s`` means that the L1D shows the
   change to loads read from cycle ``s+3``, and not before. The commit hold
   counts only searches in the queue, so a change shown earlier could let a
   load of a later change commit before the snoop's search exists.
#. ``snoop_ready`` and the drain are both decided from registers one edge
   ahead. The rule of the RTL is given in the interface specification (Line
   snoops and ordering searches). The cycle model keeps a simpler one on its
   smaller queue. With one free entry left (counting the head, which issues at
   the next edge if it is due), ``snoop_ready`` stays high and the buffer does
   not drain. A drain needs two free entries, so a snoop and a drain of the
   same edge never overflow the model's queue.
#. A drain that merges into the last queue entry moves its issue to four edges
   after this drain (finding 7).
#. The oldest uncommitted load of a thread is exempt from a search unless an
   atomic of its thread that is older than the load was still waiting for its
   drain search when this search issued (finding 1). A younger atomic does not
   affect the exemption.
#. The core commits no load younger than an atomic before the atomic has
   drained, since the atomic's value returns only then (finding 1).
#. A search hit for a load that has already committed is reported as a
   violation of the thread's oldest uncommitted load, and a commit that
   transfers at the edge at which such a record is written moves it up to the
   new head (finding 2).
#. A flush drops every hit in flight for a load at or after its boundary, as it
   drops results. This includes compares made up to the edge at which the
   slices apply the flush (finding 6).
#. A flush of a thread withdraws an offered report of that thread at or after
   the boundary (finding 4). A flush that drops an operation of the held
   commit ends the thread's commit hold, and the core need not offer the same
   boundaries again (finding 5). A flush that keeps every operation of the
   held commit leaves the hold, its boundaries and its count in place, as the
   interface specification states (section Commit).
#. The core answers a report no earlier than the edge after it appears.
#. The top reuses a released store entry from the edge after it sends the
   release. The slice then applies the release before the new allocation,
   which arrives at least one edge later.

Counterexamples against the specification
-----------------------------------------

Each finding below is a trace that the checker produced with a rule of the
interface specification in place. The specification changed while the models
were written, so each finding says which wording it applies to. The traces are
between 7 and 45 steps long.

**1. The atomic exemption.** The first wording exempted the oldest uncommitted
load of a thread "that has no uncommitted atomic". Program 2 fails the TSO
check in 45 edges. Thread 1's ``swap [B]`` commits at edge 26 and thread 0's
``st [A]`` drains at edge 29. Thread 1's ``ld [A]`` reads the old A at edge
31, one edge before the A drain is visible. The swap drains at edge 33, after
the A drain, so the younger ``ld [A]`` must return the new A. The A search
compares at edge 35, when ``ld [A]`` is the oldest uncommitted load and the
swap has committed, so the load is exempt and not flagged, and it commits with
the old A.

The present wording ("holds no atomic in the store queue or in the
committed-store buffer, and whose last drained atomic's earlier searches have
all reported") passes program 2, but it also withdraws the exemption from a
load that is older than the atomic. Program 5 then flags the oldest load in two
executions (17 edges): ``ld [A]`` is flagged because the younger ``swap [B]``
sits in the store queue, the flush drops both, both are dispatched again, and
the second snoop of A flags ``ld [A]`` again. A line written by other cores all
the time, such as a lock read before a swap, can keep the thread from
committing. Rule 5 fixes both cases.

Rule 6 is needed with either wording. Without it, program 2 commits ``ld [A]``
before the swap drains and no search can flag a committed load (33 edges).

* Test ``order_atomic_exemption``. Thread 1 dispatches ``swap [B]``,
  ``ld [A]`` and thread 0 dispatches ``st [A]``. Commit the swap, drain
  ``st [A]``, send ``ld [A]``'s address within two cycles after that drain
  handshake, and drain the swap after ``st [A]``. Expected: an ordering
  violation for ``ld [A]`` (kind 0, its LSN) is reported before
  ``commit_ready[1]`` rises for a commit that covers it.
* Test ``order_load_before_atomic``. Thread 1 dispatches ``ld [A]``,
  ``swap [B]`` and executes the load while the swap waits for its address.
  Snoop A twice, with the dispatch and execution of both again in between.
  Expected: after the load has executed as the oldest load, no further
  ordering violation names it, and the thread commits while the snoops go on.

**2. A hit for a committed load.** The commit hold waits only for searches
that were in the queue when the commit was first offered. A search that enters
later can flag a load of that commit, and its report then arrives with an LSN
older than the commit head. Under the first wording the core could answer only
with a flush at or before that LSN, which the flush rules forbid, while
``commit_ready`` stayed low for the unflushed violation. Program 3 shows it in
24 edges: thread 1's two loads complete, the commit is offered at edge 11 while
the search of an A snoop is held, the B snoop transfers at edge 12, the B
search compares at edge 18, the commit transfers at edge 20 and the B hit
reports at edge 23. The flagged load's value is still a TSO value, because the
B change came after the commit was offered. The present wording names the
commit head in this case, which is rule 7. Because ``commit_ready`` is a
register, a commit can also transfer at the very edge at which the hit is
recorded, so the comparison with the head must use the head after that commit.
Without that, program 4 reaches the same dead end in 29 edges.
The hit cannot simply be dropped, since the slice reports only the oldest
flagged load of a thread and a younger flagged load would be lost with it.

* Test ``order_hit_after_commit``. Thread 1 runs ``ld [B]``, ``ld [A]``. Keep
  one snoop in the ordering queue while the commit of both is first offered,
  and snoop B in the next cycle. Expected: no report with an LSN older than the
  commit head; any report names the head, and a later commit of thread 1 is
  accepted after the flush that answers it.

**3. A transfer held across a flush.** The first wording discarded every
access whose epoch differed from the thread's current epoch, with the epoch of
the dispatch in the access. A flush that keeps an older store still changes
the epoch, so that store's address, if held on its port across the flush, is
taken and dropped while the core believes it done. In the message model
(13 steps) the ``ld [A]`` dispatched again after the flush then misses the
store and commits with the old A. The present wording (the transfer carries the
epoch of its first presentation, and the core presents it again after such a
flush) passes the message model.

* Test ``flush_keeps_held_store``. Thread 0 dispatches ``st [A]``, ``ld [A]``.
  Present the store address at the edge at which a flush of thread 0 with the
  load boundary of ``ld [A]`` and a store boundary after ``st [A]`` transfers,
  then present it again with the new epoch. Expected: the first transfer is
  discarded, the second sets the address (a re-executed ``ld [A]`` forwards or
  retries), and after the commit the drain carries ``st [A]``.

**4. A report held across a flush.** Valid/ready keeps ``violation_valid`` and
its payload until taken, while a flush clears the records at or after its
boundary. In the message model a store-address violation of ``ld [A]`` is
offered, the core flushes thread 0 at ``st [A]`` first, and then takes a report
for a load it no longer holds (9 steps). The present wording does not cover
this. Rule 9 fixes it.

* Test ``flush_withdraws_report``. Thread 0: send ``ld [A]``'s address, then
  ``st [A]``'s, so that a store-address violation is offered. Hold
  ``violation_ready`` low and flush thread 0 at ``st [A]``. Expected:
  ``violation_valid`` falls at the flush edge and the old report never
  transfers.

**5. A commit offer across a flush.** The present wording lets the core leave
a commit offer and come back, but it must offer the same boundaries until the
commit transfers. A flush of that thread can drop ops that the offer covers. If
the hold survives the flush, the old offer later commits dropped ops (7 steps
in the message model); if the flush ends the hold, the same offer never
transfers. Rule 9 fixes it.

* Test ``flush_withdraws_commit``. Thread 0 completes ``st [A]`` and offers its
  commit; while ``commit_ready[0]`` is still low, flush thread 0 at
  ``st [A]``. Expected: no commit transfers for the dropped store, and the
  store dispatched again commits after a new first offer.

**6. Hits in flight across a flush.** The specification drops results in
flight at a flush but says nothing about search hits. A search that compares
before the slices apply the flush reports a dropped load after the flush. In
program 3 (16 edges, with rule 8 removed) two snoops of B, four edges apart,
both flag thread 1's ``ld [B]``. The first report leads to a flush at edge 13,
and the second hit, compared at edge 11, reports at edge 16 a load that the core
has dropped and not yet dispatched again. Rule 8 fixes it.

* Test ``flush_drops_search_hit``. Thread 1 runs ``ld [A]``, ``ld [B]`` and both
  execute. Snoop B twice, four cycles apart, and answer the first report at
  once with a flush at ``ld [B]``. Expected: exactly one report for ``ld [B]``,
  and no report for it after the flush until the dispatched-again load has
  executed.

**7. Merged drains.** "Each at the earliest four edges after its snoop or drain
transferred" does not say which drain counts for a merged entry. If the entry
keeps the time of its first drain, program 4 fails the TSO check in 32 edges:
the second A drain (edge 19) merges, the search issues at edge 21, and a load
of A read at edge 21, before the second drain is visible, executes after the
compare. Rule 4 fixes it.

* Test ``order_merged_drain``. Thread 0 stores to two chunks of line A in
  consecutive commits so that both drains share one search; thread 1 runs
  ``ld [B]``, ``ld [A]`` with ``ld [A]``'s address two cycles after the second
  drain, and another agent snoops B afterwards. Expected: ``ld [A]`` is
  reported or retried if ``ld [B]`` returns the new B.

Checking the checkers
---------------------

Each model was also run with one rule broken or replaced by a wording of the
specification, in a scratch copy, to show that its checks can fail. The table
gives the first failure and the length of the shortest trace, from a run on one
checker thread. A row that passes shows a margin, or that a wording is safe
where the failing case cannot occur. Where a cover point of the hold is not
reached (`The commit hold`_), the broken rule is stricter than the RTL's and
holds back commits that the RTL lets through. The row with a core that answers
every report at once shows why the cycle model's core may wait. The shipped
models pass.

=========================================================  ========  ======================================================  =====
broken rule                                                model     first failure                                           trace
=========================================================  ========  ======================================================  =====
search issues one edge after its write                     cycle     TSO order (program 3)                                   13
search issues two edges after its write                    cycle     TSO order (program 3)                                   14
search issues three edges after its write                  cycle     none, the four-edge rule has one edge of margin
no commit hold                                             cycle     TSO order (program 0)                                   32
drain history of 7 cycles instead of 8                     cycle     load misses its own store (program 1)                   29
no port-stage compare                                      cycle     load misses its own store (program 1)                   13
no exemption                                               cycle     oldest load flagged in two executions (program 5)       17
merged search keeps the first drain's time                 cycle     TSO order (program 4)                                   32
drains visible from ``d+4``                                cycle     load misses its own store (program 1)                   29
drains visible from ``d+5``                                cycle     TSO order (program 3)                                   18
flush leaves search hits in flight                         cycle     report for a load the core does not hold (program 3)    16
commit leaves a same-edge hit below the head               cycle     flush boundary older than the commit head (program 4)   29
core commits past an undrained atomic                      cycle     load younger than an atomic is stale (program 2)        33
dropped load entries never reach the free vector           cycle     liveness (program 0)                                    26
first wording of the exemption                             cycle     TSO order (program 2 alone)                             45
first wording of the exemption                             cycle     oldest load flagged in two executions (program 5)       17
present wording of the exemption                           cycle     oldest load flagged in two executions (program 5)       17
present wording of the exemption, programs 0 to 4          cycle     none
first wording of a committed-load hit                      cycle     flush boundary older than the commit head (program 3)   24
flush into the held commit keeps the hold                  cycle     commit of a load without a result (program 1)           12
covered violation records leave ``commit_ready`` high      cycle     load misses its own store (program 1)                   14
the same, with a core that answers every report at once    cycle     none
covered store searches leave ``commit_ready`` high         cycle     load misses its own store (program 1)                   11
every violation record of the thread holds the commit      cycle     none, its cover point of the hold is not reached
every store-address search of the thread holds the commit  cycle     none, its cover point of the hold is not reached
``commit_ready`` rises before ``flush_ready``              cycle     none
an offer at the flush's own edge starts the fresh hold     cycle     none
first wording of the epoch rule                            messages  load misses its own store                               13
report held across a flush                                 messages  report for a load the core does not hold                9
commit offer and hold kept across a flush                  messages  commit of an op that has not completed                  7
covered violation records leave the commit free            messages  load misses its own store                               11
every violation record of the thread holds the commit      messages  none, its cover point of the hold is not reached
no epoch-wrap rule for the core (two epochs)               messages  transfer taken for an op the core does not hold         12
flush leaves results in the FIFO                           messages  result for a load that is not waiting                   5
=========================================================  ========  ======================================================  =====

Two margins follow from these runs. The search could issue three edges after
its write and still catch every stale load, so the four-edge rule has one edge
to spare. The eight-cycle drain history has none. With drains visible from
``d+3``, a load read at ``d+2`` makes its buffer check at edge ``d+8``, which
reads the state left by edge ``d+7``, the last edge that holds the drained
entry. A drain that becomes visible any later needs a longer history.

The starvation of a merged search is not covered. A thread whose drains to one
line arrive every cycle keeps merging into the last entry and keeps postponing
its issue, and with it the commit of every thread that offered a commit in the
meantime. The models are finite and cannot show this. We recommend a limit of
four drains per merged search.

What the models leave out
-------------------------

* Byte masks and partial overlaps. Every access covers its whole line, so the
  rule that retries a load when an older store writes a byte the chosen store
  does not is not exercised.
* Write-combining in the committed-store buffer, parity, poisoned drains and
  read-port conflicts between transfers and load pipes.
* The second load port and the second store port. A load and a store address
  of one thread may transfer at the same edge; other same-edge pairs behave as
  two edges.
* Backpressure on the result FIFO (``forward_ready`` stays high in the cycle
  model), the store-data write queue (data-valid comes exactly three edges
  after the transfer), and the limits from the configuration ring.
* More than one snoop in the message model. The timing of snoops and searches
  is checked in the cycle model only.
* Epochs of four values. The message model uses two, so a stale transfer can
  meet a reused epoch after two flushes instead of four.
* Commit offers of two threads in turn. The core in both models keeps one offer
  until it transfers or a flush into the held commit ends the hold, so a hold
  is never open without an offer.
* The RTL's 8-bit counts of queued and reported searches. The models mark the
  counted searches one by one, so a count that wraps while a hold stays open is
  not checked. The RTL keeps a flag per hold, set once its counted searches
  have reported, and the hold run of the bench holds a ready commit unoffered
  through 200 searches.
* The delay from a first offer to ``commit_ready``. The cycle model's
  ``commit_ready`` can rise at the edge of the first offer, two edges before the
  RTL's, which only lets more commits through.
* Trap reports, the store-address hold of ``commit_ready`` in the message
  model, and resets.
