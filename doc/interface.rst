Lovage-LSQ interface
====================

This is the port-level specification of ``lsq_top`` and of the boundary of
``lsq_slice``. A verification engineer should be able to build a complete
checker from it. Unless a rule below says otherwise, every interface is
valid/ready: a transfer happens at the rising edge of ``core_clk`` at which
both ``valid`` and ``ready`` are high, and a valid request is held stable,
with its payload, until it transfers. A vector named ``x[1:0]`` with a field
of width ``w`` packs port or slot ``k`` into bits ``[w*k+w-1:w*k]``.

Sizes and numbering
-------------------

We use these names throughout. They are parameters of the package
``lsq_pkg``.

==================  =======  ======================================================
name                value    meaning
==================  =======  ======================================================
``THREADS``         4        hardware threads, all sharing every queue
``SLICES``          4        copies of ``lsq_slice``
``LOAD_ENTRIES``    64       load entries per slice (N)
``STORE_ENTRIES``   32       store entries per slice
load entry number   8 bits   ``{local index[5:0], slice[1:0]}``, 4N entries in all
store entry number  7 bits   ``{local index[4:0], slice[1:0]}``, 128 entries in all
LSN                 10 bits  load sequence number, per thread
SSN                 9 bits   store sequence number, per thread
epoch               2 bits   flush epoch, per thread
chunk address       40 bits  ``addr[43:4]``
line address        38 bits  ``addr[43:6]``
==================  =======  ======================================================

Each thread numbers its loads and its stores in program order. After reset the
next LSN and the next SSN of every thread are 0 and its epoch is 0. Every
dispatched load takes the thread's next LSN, and every dispatched store
(atomics included) takes the next SSN. A load's *store tag* is the thread's
next SSN at the moment the load is dispatched, so a store ``s`` is older than a
load ``l`` exactly when ``s.ssn`` is before ``l.store_tag``. A store's *load
colour* is the thread's next LSN when the store is dispatched, so a load ``l``
is younger than store ``s`` exactly when ``l.lsn`` is at or after
``s.colour``. Sequence numbers are compared modulo their width, relative to the
thread's commit head. A flush sets the thread's next LSN and SSN to the flush
boundary and increments the thread's epoch modulo 4.

The core computes these numbers itself with the same rules, and sends the
numbers and the epoch with every address and data transfer.

Access sizes follow the SPARC reference package (Sparc environment package,
"Size of data bus transfer"): byte (0), halfword (1), word (2) and doubleword
(3). An access of size ``z`` covers bytes ``addr[3:0]`` to
``addr[3:0] + 2**z - 1`` of its 16-byte chunk, and its byte mask has those
bits set. An address that is not a multiple of ``2**z`` raises the
memory-address-not-aligned trap (trap type 0x07). A trapped access enters no
queue and gets no forwarding result.

Data travels in byte lanes. Byte ``b`` of a 16-byte chunk is carried on bits
``[8b+7:8b]`` of a 128-bit data bus, whatever the access size.

Clocks, resets and test
-----------------------

=============  ===  =========================================================================
port           dir  description
=============  ===  =========================================================================
core_clk       in   core clock, 1093.75 MHz
core_rst_n     in   core reset, active low, asynchronous assertion
ring_clk       in   configuration ring clock, 100 MHz, asynchronous to ``core_clk``
ring_rst_n     in   ring reset, active low, asynchronous assertion
scan_en        in   scan shift enable
scan_mode      in   scan test mode; holds both synchronized resets inactive
scan_in[8:0]   in   scan chain inputs; chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
scan_out[8:0]  out  scan chain outputs
=============  ===  =========================================================================

Each reset is synchronized in its own clock domain by two flip-flops and is
then used as a synchronous reset. The logic of a domain is in reset from the
second rising edge after its reset pin falls until the second rising edge
after it rises. In the functional description below, "in reset" means the
synchronized reset. Every clock gate is open while its domain is in reset, so
every entry is cleared. The pin must stay low for at least three cycles of its
clock.

While the core domain is in reset, every ``ready`` output is low, every
``valid`` output is low and ``commit_ready``, ``flush_ready`` and
``dispatch_ready`` are low. A core reset empties every queue, the result FIFOs,
the ordering queue and the committed-store buffer; nothing that was accepted
before the reset is drained afterwards. The configuration registers keep their
values through a core reset. The ready outputs come from registers, so they
fall at the third rising edge after the pin falls, and the first transfer can
be accepted at the fourth rising edge after the pin rises.

While the ring domain is in reset, ``ring_out_valid`` is low and the ring
registers hold their defaults. The core-side copies of the configuration are
reset by the ring reset (synchronized to ``core_clk``), not by the core reset,
so a ring reset alone returns them to their defaults while traffic continues.

The scan ports exist in the RTL for the layout's chains. In the RTL,
``scan_out`` is tied low and ``scan_in`` is not read.

Dispatch
--------

Up to four operations of one thread are dispatched in a cycle. Slot ``k`` of a
cycle can take one load, whose entry is in slice ``(p + k) mod 4``, and one
store, whose entry is in the same slice, where ``p`` is a rotating slice
pointer that advances by one in every cycle with an accepted dispatch. The
entries offered for each slot are shown before the dispatch, so the core never
waits for an allocation result.

==========================  ===  ==========================================================
port                        dir  description
==========================  ===  ==========================================================
dispatch_valid              in   a group of operations is offered
dispatch_thread[1:0]        in   thread of every operation in the group
dispatch_op_valid[3:0]      in   slot ``k`` holds an operation
dispatch_op_store[3:0]      in   the operation in slot ``k`` is a store (else a load)
dispatch_op_kind[7:0]       in   store kind per slot: 0 plain store, 1 swap, 2 test-and-set
dispatch_ready[3:0]         out  thread ``t`` may dispatch in this cycle
dispatch_load_free[3:0]     out  slot ``k`` can take a load in this cycle
dispatch_store_free[3:0]    out  slot ``k`` can take a store in this cycle
dispatch_load_entry[31:0]   out  load entry number offered to slot ``k`` (8 bits a slot)
dispatch_store_entry[27:0]  out  store entry number offered to slot ``k`` (7 bits a slot)
==========================  ===  ==========================================================

A dispatch transfers when ``dispatch_valid`` and
``dispatch_ready[dispatch_thread]`` are both high. The core must place a load
only in a slot whose ``dispatch_load_free`` is high, and a store only in a slot
whose ``dispatch_store_free`` is high; it may not place both in one slot. The
operations of a group are in program order by slot. ``dispatch_ready[t]`` is
high when thread ``t`` has at least four load entries and four store entries
left below its configured limits, counting a dispatch that may transfer at
the current edge, so near a limit it can be low for a cycle. All outputs of
this port come from registers.

The time after which an entry freed by a commit, a release or a flush is
offered again is free. Only the sustained rates given in the README
(Lovage-LSQ, section Targets and results) are promised. A slice can show
no free entry for many cycles while it holds free ones. For example, once a
slice shows no free load entry after an edge at which a dispatch transferred,
it shows none for as long as a dispatch transfers at every edge, however many
of its load entries are free.

A flush and a dispatch of the same thread can transfer at the same edge. The
flush is applied first, so the dispatched operations are the first ones after
the flush boundary and take sequence numbers from it.

Load and store addresses
------------------------

Two load address ports and two store address ports come from the data TLB.
Each port carries one access. A port may present an access from the second
cycle after its entry's dispatch transferred; the same holds for store data.

======================  ===  ================================================================
port                    dir  description
======================  ===  ================================================================
load_addr_valid[1:0]    in   load address port ``p`` holds an access
load_addr_ready[1:0]    out  port ``p`` can accept (from a register)
load_addr_entry[15:0]   in   load entry number
load_addr_thread[3:0]   in   thread
load_addr_lsn[19:0]     in   the load's LSN
load_addr_ssn[17:0]     in   the load's store tag
load_addr_epoch[3:0]    in   the thread's epoch when the core first presented this transfer
load_addr_addr[87:0]    in   44-bit physical address
load_addr_size[3:0]     in   access size
store_addr_valid[1:0]   in   store address port ``p`` holds an access
store_addr_ready[1:0]   out  port ``p`` can accept (from a register)
store_addr_entry[13:0]  in   store entry number
store_addr_thread[3:0]  in   thread
store_addr_ssn[17:0]    in   the store's SSN
store_addr_lsn[19:0]    in   the store's load colour
store_addr_epoch[3:0]   in   epoch
store_addr_addr[87:0]   in   44-bit physical address
store_addr_size[3:0]    in   access size (swap: word; test-and-set: byte)
======================  ===  ================================================================

A transfer carries the thread's epoch as the core held it when it first
presented the transfer. A transfer whose epoch differs from its thread's epoch
is accepted and discarded. On the address ports a flush takes effect two edges
after it transfers. Let a flush of thread ``t`` transfer at edge ``f``:

* an address of thread ``t`` that transfers at edge ``f`` or ``f + 1`` is
  compared with the epoch before the flush. If it carries that epoch, it is
  taken as if it had transferred before the flush. Its operation keeps it if
  the flush does not drop the operation, and the core must not present it
  again. If the flush drops the operation, the address is dropped with it and
  its load gets no result that the core must take (see "Flush").
  An address that carries the new epoch at these two edges is discarded.
* an address that transfers at edge ``f + 2`` or later is compared with the
  epoch after the flush.

Store data is compared with the epoch after any flush that transfers at the
same edge, so store data presented before a flush is discarded even if its
store survives the flush, and the core presents it again with the new epoch.
An address presented before a flush whose operation survives is discarded in
the same way when it transfers at edge ``f + 2`` or later. A core must not
flush thread ``t`` while it still holds an unaccepted transfer of thread ``t``
whose epoch equals the epoch that the flush will produce.

A load address is accepted at edge 1 of the forwarding pipeline
(see the plan, "Forwarding pipeline"). It marks its entry executed at edge 3
and searches the store queues. Every accepted load that is neither discarded
nor trapped nor flushed gets exactly one forwarding result, in the order of
acceptance on its port. ``load_addr_ready[p]`` is high while the port's result
FIFO has room for every load in flight on that port; it is therefore low for
as long as ``forward_ready[p]`` holds the FIFO full.

A store address marks its entry address-valid at edge 3 and searches the load
queues for younger loads of its thread that have executed and whose bytes
overlap. Every hit is a store-address violation.

A store address and a load address that transfer at the same edge are also
compared with each other. If the store is older than the load, of the same
thread, in the same chunk, and their bytes overlap, the load's result has
``forward_retry`` set. A store address that traps or is discarded by its
epoch is not compared with the loads of its edge. A store address that
transfers at least one edge before a load address is seen by that load's
search. A load address that transfers at least one edge before a store address
is seen by that store's search.

Store data
----------

======================  ===  =======================================
port                    dir  description
======================  ===  =======================================
store_data_valid[1:0]   in   store data port ``p`` holds data
store_data_ready[1:0]   out  port ``p`` can accept (from a register)
store_data_entry[13:0]  in   store entry number
store_data_thread[3:0]  in   thread
store_data_epoch[3:0]   in   epoch
store_data_data[255:0]  in   128 bits in byte lanes
======================  ===  =======================================

Store data may arrive before or after its address, in any order across
stores. An atomic's data comes on this port too: the new word of a swap, and
0xFF in the byte of a test-and-set. The L1D returns the old value of an atomic
to the core itself. A store may be committed only after both its address and
its data have transferred. Odd parity is formed over each 16-bit group after the port register,
in the slice (the parity bit makes the count of ones in the group and its bit odd). Both
copies of the slice's store-data memory take every write. Data-valid is set in
the store entry when the memory write is made, which is at the earliest three
edges after the data transfers. When both ports carry data for one slice at the
same edge, both are accepted; the slice writes port 0's data first. Data that
transfers at edge ``e`` enters its slice's write queue at edge ``e + 2``. The
queue has four entries and takes one entry out at every edge at which it is
not empty, writing it into both copies unless a flush has cancelled it. Both
``store_data_ready`` outputs come from one register. Outside reset it is high
after edge ``n`` exactly when every slice's queue would hold at most four
entries after edges ``n + 2`` and ``n + 3`` if two transfers to that slice came
at edge ``n + 1``, on top of two at edge ``n`` if ``store_data_ready`` was high
before edge ``n`` and none if it was low.

Forwarding results
------------------

===================  ===  ======================================================
port                 dir  description
===================  ===  ======================================================
forward_valid[1:0]   out  result on pipe ``p``
forward_ready[1:0]   in   the core takes the result
forward_entry[15:0]  out  load entry number
forward_thread[3:0]  out  thread
forward_lsn[19:0]    out  LSN of the load
forward_data[255:0]  out  forwarded bytes, in byte lanes
forward_mask[31:0]   out  byte-valid mask: bytes that come from ``forward_data``
forward_retry[1:0]   out  the load must be executed again
===================  ===  ======================================================

The forwarding result of a load is decided from the youngest older store of
its thread whose bytes overlap the load's bytes, over all four slices, and
from the committed-store buffer:

* No older store overlaps and no buffer entry overlaps: ``forward_mask`` is 0,
  ``forward_retry`` is 0, and the load takes all of its bytes from the L1D.
* The youngest overlapping older store writes every load byte that any older
  store of the thread writes, its data is valid and its parity is good:
  ``forward_mask`` holds the load bytes that store writes and ``forward_data``
  holds them. The other load bytes come from the L1D.
* Otherwise ``forward_retry`` is 1 and ``forward_mask`` is 0. That is the case
  when the chosen store's data has not yet been written, when another older
  store writes a load byte that the chosen store does not, when the chosen
  store is an atomic, on a parity error in the read, when a store address of
  the same edge hit the load, when the slice's read port was taken by a
  committed-store transfer, and when the load overlaps an entry of the
  committed-store buffer of its thread or one drained in the last 8 cycles.

A result appears on ``forward_valid`` at the earliest at edge 8 after its load
address transferred. The result FIFO of each pipe has 10 entries.

Commit
------

==================  ===  ==========================================================
port                dir  description
==================  ===  ==========================================================
commit_valid        in   a commit is offered
commit_ready[3:0]   out  a commit of thread ``t`` can transfer (from a register)
commit_thread[1:0]  in   thread
commit_lsn[9:0]     in   new load commit head: every load before this LSN commits
commit_ssn[8:0]     in   new store commit head: every store before this SSN commits
==================  ===  ==========================================================

A commit transfers when ``commit_valid`` and ``commit_ready[commit_thread]``
are high. It advances the thread's commit heads; it may advance the store head
by at most 16 stores. A committed load leaves its entry at once. A committed
store stays in its entry until the committed-store buffer takes it for its
write. From then on a load that misses it in the store queue meets it in the
buffer's check, which answers with retry.

An offer of a thread whose ``commit_ready`` bit is low does not transfer. The
first such offer starts the thread's commit hold: the LSQ records the offer's
boundaries and the count of ordering searches queued up to and including that
cycle. The loads and stores before the boundaries are the ones the hold
covers. Commit offers are an exception to the rule that a request is held
until it transfers: the core may offer another thread's commit in the next
cycle and come back later. Once it has offered a commit of thread ``t``, it
must offer the same boundaries for ``t`` until the hold ends, because the hold
covers only the loads whose data had returned by the first offer.

``commit_ready[t]`` is high only when all of these hold:

* thread ``t`` has a commit hold, and every ordering search counted in it has
  reported its hits to the violation unit;
* no store-address search of a store that the hold covers is still to report;
* thread ``t`` has no unflushed violation or trap, recorded or still on its
  way, of a load that the hold covers or of a store that it covers (a store
  trap);
* the core domain is not in reset.

A violation of a load at or after the held load boundary does not lower
``commit_ready``, so the operations before the first flagged load commit
while searches go on flagging younger ones.

A transfer ends the thread's hold. A flush of the thread ends it only when its
load boundary lies before the held load boundary or its store boundary before
the held store boundary. A flush that keeps every operation the hold covers
leaves the hold, its boundaries and its count in place. An offer at any edge
after the flush's edge, the next edge included, comes after the flush: if the
flush ended the hold, the offer starts a new one with its own count. Every
commit is offered at least once with ``commit_ready`` low. After the first
offer, ``commit_ready`` can rise at the earliest at the third edge.
``commit_ready[t]`` is low from the edge at which a commit of ``t`` transfers,
and from the edge at which a flush of ``t`` transfers until ``flush_ready[t]``
rises again. The address of a store that the hold covers, transferring at
edge ``e``, lowers ``commit_ready`` of the thread from edge ``e + 2`` until its
search has reported, so a commit of the thread can still transfer at edges
``e + 1`` and ``e + 2``. The core commits a store only after its address has
transferred, and the hold's boundaries are fixed at the first offer, so such a
commit never covers that store. The hold lasts as long as the ordering queue takes to
report, about 20 cycles when searches run at one a cycle, so each commit should
carry everything that has completed; 16 stores a commit for each of four
threads sustain two stores a cycle.

A full committed-store buffer does not lower ``commit_ready``; committed stores
wait in the store queue.

Flush
-----

=================  ===  ===========================================================
port               dir  description
=================  ===  ===========================================================
flush_valid        in   a flush is offered
flush_ready[3:0]   out  a flush of thread ``t`` can transfer (from a register)
flush_thread[1:0]  in   thread
flush_lsn[9:0]     in   boundary: every uncommitted load at or after it is dropped
flush_ssn[8:0]     in   boundary: every uncommitted store at or after it is dropped
=================  ===  ===========================================================

The boundaries must not be older than the thread's commit heads. A commit and
a flush of one thread can transfer at the same edge. The commit is applied
first, so the flush's boundaries must then not be older than the heads that
this commit sets.

A flush drops the thread's entries at or after the boundaries, increments its
epoch, sets its next LSN and SSN to the boundaries, clears its violation records for loads
at or after the load boundary and its trap records for accesses that the flush
drops (a store trap stays while the store survives), cancels the store-data writes queued for
dropped entries, and drops every forwarding result in flight or waiting in a
result FIFO for a load at or after the boundary. ``flush_ready[t]`` stays low
for 8 cycles after a flush of thread ``t``.

A flush of thread ``t`` that transfers at edge ``f`` acts on the result ports
from the edge after it:

* a result of a dropped load can still transfer at edges ``f`` and ``f + 1``
  (the core discards it by thread and LSN),
* no result of thread ``t`` is offered after edge ``f + 1`` until edge
  ``f + 3``, so none transfers at edges ``f + 2`` and ``f + 3``; a result of
  ``t`` that is offered at edge ``f + 1`` and not taken then is withdrawn,
* from edge ``f + 3`` on, the results of loads before the boundary are
  offered again in their order, and no result of a dropped load appears.

Results of other threads that are queued behind a hidden result of thread
``t`` wait behind it, in order. Each dropped result that is still in the
result FIFO takes its pipe's head for one cycle without being offered.

Violations and traps
--------------------

========================  ===  ======================================================
port                      dir  description
========================  ===  ======================================================
violation_valid           out  a report is offered
violation_ready           in   the core takes it
violation_thread[1:0]     out  thread
violation_kind[1:0]       out  0 ordering, 1 store address, 2 load trap, 3 store trap
violation_lsn[9:0]        out  flush point: the first load to execute again
violation_ssn[8:0]        out  store trap: the SSN of the trapping store
violation_trap_type[7:0]  out  0x07 for a trap, 0 otherwise
========================  ===  ======================================================

An ordering violation names the oldest load of the thread that a search
flagged, or the thread's load commit head if that load has committed by the
time the search reports. A store-address violation names the store's load colour, which is the
first load younger than the store. A load trap names the trapping load's LSN. A
store trap names the store's load colour and its SSN. The violation unit keeps
the oldest event per thread, and offers one thread's report at a time in
round-robin order among the threads with an event to report. A thread's turn
is kept until its record has stood unchanged for one edge, so a report of a
thread with a recorded event follows at most three reports of other threads,
however often its searches go on flagging. Each event is reported once. A
later, older event of the same thread is reported as well, after the next
flush of that thread. Once a report of a thread transfers, no other report of
that thread is offered until a flush of that thread transfers, at the report's
edge or later. The core must answer a report with a flush of
the thread whose load boundary is at or before ``violation_lsn``.
A flush of thread ``t`` withdraws an offered report of ``t`` at the edge it
transfers, whatever load the report names. A report that transfers at that
edge stands. A report whose event survives the flush is offered again later.
The flush also drops the hits of searches that compared before the slices
applied the flush for loads at or after the boundary. For a store-address
search this holds when the store address transfers at the flush's edge or
later. A store address that transfers before the flush can still report a load
that the flush drops, naming its load colour as usual; the core answers it
with another flush. After a report leaves the port at edge ``r``, taken or
withdrawn, the next report is offered at edge ``r + 3`` at the earliest, so it
can transfer at edge ``r + 4`` at the earliest.

Committed-store buffer and drain
--------------------------------

Committed stores move from the slices into the 64-entry committed-store buffer
in SSN order per thread, up to two a cycle. Stores to the same chunk combine
into the youngest buffer entry of their thread unless that entry is draining
or an atomic. An atomic always takes an entry of its own. The oldest entry
drains. An entry is draining from the time the drain takes it in turn, which
is never while an offer waits for ``drain_ready``, and, for the newest entry
of the buffer, only once no other entry is on its way to the port.

=================  ===  ================================================
port               dir  description
=================  ===  ================================================
drain_valid        out  an entry is offered to the L1D
drain_ready        in   the L1D takes it
drain_addr[39:0]   out  chunk address
drain_mask[15:0]   out  bytes to write
drain_data[127:0]  out  data in byte lanes
drain_kind[1:0]    out  0 store, 1 swap, 2 test-and-set
drain_thread[1:0]  out  thread of the entry
drain_poison       out  a byte of the entry failed parity in both copies
=================  ===  ================================================

An atomic drains only when every older store of its thread has drained, which
the buffer's commit order gives. An accepted drain at edge ``d`` is visible to
loads that the L1D reads from cycle ``d + 3``. A load that reaches the buffer
check within 8 cycles of the drain of an overlapping entry of its thread is
answered with retry.

Line snoops and ordering searches
---------------------------------

================  ===  =============================================
port              dir  description
================  ===  =============================================
snoop_valid       in   a line was changed by another agent
snoop_ready       out  the ordering queue has room (from a register)
snoop_line[37:0]  in   line address
================  ===  =============================================

The ordering queue has 8 entries. A snoop takes an entry; so does every drain
of a plain store or atomic, unless the last entry in the queue is an unissued
drain search of the same line and thread, with which it merges. Searches issue
one a cycle in queue order, each at the earliest four edges after its snoop or
drain transferred, so every load that the L1D read before the change became
visible has been marked executed by then. A snoop searches the loads of every
thread; a drain searches the loads of every other thread. A search flags every
executed load of its line, except the oldest uncommitted load of a thread that
holds no atomic in the store queue or in the committed-store buffer, and whose
last drained atomic's earlier searches have all reported. Those are the
searches queued up to the edge at which that atomic drained, a snoop of the
same edge included. When a snoop and a
drain transfer at the same edge, the snoop's search goes first. A merged
search issues at the earliest four edges after the last drain merged into it.
``snoop_ready`` and the buffer's new offers follow one registered room bit.
The bit is set at an edge while at most six unissued searches are in the queue
after that edge, counting the snoops and drains that transferred up to the edge
before and not those of that edge. Up to two entries that the buffer's drain
port already holds can still transfer after the bit falls, and the queue takes
them.

Configuration ring
------------------

===================  ===  ================================================
port                 dir  description
===================  ===  ================================================
ring_in_valid        in   a ring word arrives, on ``ring_clk``
ring_in_data[15:0]   in   ring word
ring_out_valid       out  a ring word leaves, one ``ring_clk`` cycle later
ring_out_data[15:0]  out  ring word
===================  ===  ================================================

Frames are two words, header then data. The header holds ``op[15:14]`` (0
none, 1 read, 2 write, 3 done), ``hops[13:8]`` and ``register[7:0]``. A node
that receives a header with ``hops`` above 0 passes the frame on with ``hops``
less one. A node that receives a read or write header with ``hops`` equal to 0
executes it and passes the frame on as done, which sets ``op`` to 3 and keeps
``hops`` and ``register``. A read replaces the data word with the register's
value, a write takes the data word. Every other word is passed on unchanged.
Idle ring cycles (``ring_in_valid`` low) may come between a header and its
data word.

========  ==================  ====  =====  ==================================================================================
register  name                bits  reset  meaning
========  ==================  ====  =====  ==================================================================================
0 to 3    ``load_limit[t]``   9     4N     most load entries thread ``t`` may hold
4 to 7    ``store_limit[t]``  8     128    most store entries thread ``t`` may hold
8         ``control``         1     1      bit 0 enables write-combining in the buffer
9         ``parity_errors``   16    0      count of parity errors on committed-store transfer reads (read only)
10        ``inject``          2     0      bit ``c`` set: every store-data write inverts the group 0 parity bit of copy ``c``
========  ==================  ====  =====  ==================================================================================

Bits above a register's width read as 0. Registers 11 to 255 read as 0 and
ignore writes. A limit written above the hardware size is stored as the
hardware size (256 for a load limit, 128 for a store limit) and reads back so.

A written value reaches the core side within 8 ring cycles and 8 core cycles.
The ``inject`` register exists to test the parity path. Every read of the
store-data memory checks parity only on the 16-bit groups of the bytes it
uses, which are the load's bytes of the chosen store on a forwarding read and
the store's bytes on a transfer read. Bit ``c`` therefore gives a parity error
only to a forwarding read on pipe ``c`` that uses byte 0 or 1 of a store
written while the bit was set, and to a transfer read from copy ``c`` of such
a store when it writes byte 0 or 1, which is then answered from the other copy.
With both bits set, only a store that writes group 0 drains with
``drain_poison``.
A limit below the thread's occupancy stops its dispatch until entries free
up; limits above the hardware size are taken as the hardware size.

Requests that meet
------------------

====================================================  =============================================================
case                                                  outcome
====================================================  =============================================================
store address and younger load, same edge, overlap    the load's result has retry
store address one edge before the load                the load's search sees the store
load one edge before a store address                  the store's search flags the load
two store addresses, same edge, one slice             both written; each searches without the other
both store-data ports on one slice, same edge         both accepted; port 0 written first
two loads to one entry's chunk, same edge             independent; each gets its own result
flush and dispatch of the flushing thread, same edge  flush first; the new operations follow the boundary
commit and flush of one thread, same edge             commit first; flush boundaries not older than the new heads
flush and allocation of another thread                independent
flush and an address of a dropped entry               at the flush edge or the next: taken and dropped with the entry; later: discarded by its epoch
flush and a queued store-data write                   the write is cancelled; data-valid stays clear
flush and a committed-store transfer                  independent; committed stores are not flushed
flush and a forwarding result in flight               dropped if its load is at or after the boundary; can still transfer at the edge after the flush
drain and a load of the same thread                   retry for 8 cycles after the drain when bytes overlap
drain and a load of another thread                    ordering search at least four edges after the drain
snoop and a drain, same edge                          the snoop's search is queued first
parity error on a forwarding read                     the load's result has retry
parity error on a transfer read                       the other copy is read; a second error sets drain_poison
commit offered while a search is in flight            commit waits for the search to report
commit of a violated load                             refused until the thread is flushed
core reset and any transfer                           nothing is accepted in reset; queues are empty after it
ring reset and traffic                                traffic continues; limits and control return to reset values
====================================================  =============================================================

Slice boundary
--------------

Every slice port is registered inside the slice and every slice output comes
from a register, so a signal crossing the boundary has a full cycle from flop
to flop. The top sends to all four slices the same broadcast buses; a slice
acts on an entry number only when its low two bits equal the slice's own index,
which is a port (``slice_id``) tied in the top.

The slice's ports, in groups:

* allocation: one load and one store a cycle (valid, local index, thread,
  and the load's LSN or the store's SSN and kind);
* load pipes 0 and 1: valid, entry, thread, store tag, chunk, byte mask, retry
  from the port stage;
* store address ports 0 and 1: valid, entry, thread, SSN, colour, chunk, mask;
* store data ports 0 and 1: valid, entry, data, and the parity inject bits
  of the two copies;
* ordering search: valid, line, mask of threads searched;
* commit heads (LSN and SSN per thread), the exemption enable per thread, and
  the flush (valid, thread, LSN, SSN);
* committed-store transfers 0 and 1: valid, thread, SSN, copy to read, and
  releases of transferred entries;
* outputs: per load pipe the candidate store (found, SSN, mask, data-valid,
  atomic, port conflict) and the mask of bytes written by any older store; per
  store address port a hit; per thread the ordering-search hit and the oldest
  LSN flagged; the mask of load entries freed by commit or flush and of store
  entries dropped by flush; per transfer port the store found (local index,
  chunk, mask, kind, ready, copy read); per copy of the store-data memory the
  half word read from it.

The exact signals are those of ``rtl/lsq_slice.sv``.

Store data leaves a slice once per memory copy, not once per load pipe and
transfer port. Each copy has one read port, so a slice reads at most two words
a cycle. Every access is aligned and at most eight bytes long, so it lies in
one 8-byte half of its chunk, and an older store that overlaps a load lies in
the load's half. A copy therefore sends only the half that its reader needs,
and the byte masks are sent folded onto one half with a flag for the upper
half.

=======================  ===  ============================================================
port                     dir  description
=======================  ===  ============================================================
copy_data[127:0]         out  64 bits per copy ``c``: the half word that the reader of ``c`` needs
copy_parity[7:0]         out  4 bits per copy: the parity bits of that half word
forward_mask[15:0]       out  8 bits per pipe: bytes of the chosen store, folded
forward_cover[15:0]      out  8 bits per pipe: load bytes written by any older store, folded
forward_half[1:0]        out  per pipe: both masks are of bytes 15 to 8
transfer_mask[15:0]      out  8 bits per transfer port: bytes of the store found, folded
transfer_half[1:0]       out  per transfer port: the mask is of bytes 15 to 8
transfer_read_copy[1:0]  out  per transfer port: the copy that the transfer read
=======================  ===  ============================================================

The reader of copy ``c`` is the transfer that read it, or else load pipe
``c``. A load pipe whose copy was taken by a transfer reports
``forward_conflict``, and its data is not used. The half word is taken from
the memory read one edge after the address and leaves the slice from the E5
output register, with the rest of the candidate. Bit ``b`` of a folded mask
stands for byte ``b + 8`` when the half flag is set and for byte ``b``
otherwise.

The top rebuilds the 128-bit byte lanes for the forwarding merge and for the
committed-store buffer by repeating the half word in both halves. The masks
select the valid bytes, and each repeated 16-bit group keeps its own parity
bit. Bytes of ``forward_data`` outside ``forward_mask`` carry no defined
value.

A slice has 1,266 signal pins, all on its north edge.
