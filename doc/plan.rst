Lovage-LSQ plan
===============

Lovage-LSQ is the load-store queue of one core of a 16-core network
processor. The core runs four threads out of order. The queue holds their
loads and stores in flight, forwards store data to younger loads of the same
thread, flags loads that ran ahead of an older store or of a write by another
agent, and drains committed stores to the L1D. It is built on ASAP7 at
1093.75 MHz (914.286 ps) to the end-of-life grade, as four identical hardened
slices (``lsq_slice``) under one top (``lsq_top``).

The ports and what is seen at them are given in the interface specification.
This plan gives the structure behind them. Where the two differ, the interface
specification holds.

Design and sizes
----------------

=============================  ===============  ===========================================
item                           size             note
=============================  ===============  ===========================================
threads (T)                    4                every queue is shared
slices (S)                     4                entries interleaved by index
load entries per slice (N)     64               set by trial synthesis (16 to 64 accepted)
store entries per slice        32               128 in all
committed-store buffer         64 entries       two 64x64 macros
ordering queue                 8 entries        snoops and drain searches
result FIFO                    10 entries       one per load pipe
store-data write queue         4 entries        one per slice
store-data memory per slice    6 macros         two copies of three 32x46 macros
LSN, SSN, flush epoch          10, 9, 2 bits    per thread
=============================  ===============  ===========================================

N is set so that a slice comes nearest 68,000 cells. Trial synthesis at the
real clock gave 45,804, 55,846 and 66,449 cells for N = 32, 48 and 64 (the run
record of the choice of N), so N = 64 and the queue holds 256 loads.

=====  ==================  ============
level  synthesized cells   placed cells
=====  ==================  ============
slice  66,303              85,068
top    74,489              123,138
=====  ==================  ============

We plan the top at 76,000 cells, in place of our first estimate of 32,000.
Synthesis of the top at commit 841db7b gives 75,962 cells, 19,763 of them
registers, with each slice and each buffer memory counted as one cell. Its
netlist is flat, and only registers, clock gates and memories keep their module
in their names. We therefore took the cells of each unit from a second
synthesis of the same commit with the same script and the unit borders kept.
It gives 76,853 cells, 1.2% more, since nothing is optimized across a border.
The registers are counted by name prefix in the flat netlist.

===============================  =========  =========
unit                             cells      registers
===============================  =========  =========
committed-store buffer           41,236     10,027
forwarding merge                 12,078     5,377
  of which result FIFO entries              3,320
alloc                            8,993      1,668
violation unit                   6,681      979
port stage                       2,299      675
ordering sequencer               2,158      501
west port                        1,284      222
config sync                      673        203
ring node                        439        100
reset synchronizers (3)          16         6
top module itself                992        5
slices (4 blocks)                4
all                              76,853     19,763
===============================  =========  =========

The committed-store buffer's count holds its two memories. The top module's
own row holds its glue logic (980 cells) and the 12 unit instances, which the
report counts as cells. The sign-off configuration sets 64,000 cells for the
top, and its limit of 1.5 times that (96,000 synthesized cells) still holds.

Global load entry ``e`` lives in slice ``e mod 4`` at local index ``e / 4``,
and stores are placed the same way. The low two bits of an entry number are
therefore its slice. The top sends the same buses to all four slices, and a
slice acts only on entries whose slice bits equal its ``slice_id``, which is
tied in the top. Dispatch places the entries of one cycle in consecutive
slices from a rotating pointer, so no slice takes more than one load and one
store a cycle.

Each thread numbers its loads with a load sequence number (LSN) and its stores
with a store sequence number (SSN). A load also carries a store tag, which is
the thread's next SSN when the load was dispatched, and a store carries a load
colour, which is the thread's next LSN. A store is older than a load when its
SSN is before the load's store tag (``ssn_before``), and a load is younger than
a store when its LSN is at or after the store's colour (``lsn_before``). Both
are single modular compares, taken relative to the thread's commit head. The
core forms the same numbers by the same rules and sends them with every
access, so no unit looks them up. Inside a slice, a 32 x 32 age matrix over
the store entries of each thread, set at allocation, picks the youngest of
several matching stores in one AND-OR level.

Access sizes are those of the SPARC reference (Sparc environment package,
"Size of data bus transfer"): byte, halfword, word and doubleword. An access
is naturally aligned, so it always lies inside one 16-byte chunk
(``addr[43:4]``). A misaligned address raises the memory-address-not-aligned
trap, trap type 0x07 (Sparc environment package, MEM_ADDR_NOT_ALIGNED). The
port stage finds it at E1, and the trapped access enters no queue and is
reported on the violation port.

Two atomics are supported. Swap (SWAP) exchanges a word, and test-and-set
(LDSTUB) reads a byte and sets it to 0xFF. Both are dispatched as stores with
their kind, take an SSN, and leave on the drain port with their kind, so that
the L1D performs them.

Store data is protected by odd parity over each 16-bit group, eight parity
bits for the 128 data bits, following the convention of the reference
(Sparc environment package, OddParityOf). The parity bit makes the count of
ones in its group and itself odd. Parity is formed in each slice after its
store-data input register (``odd_parity``) and checked on every read of the
store-data memory. The top's port register thus takes the store data straight
from the pins, which leaves room there for port buffers.
The committed-store buffer keeps one parity bit per byte instead, because
write-combining replaces single bytes of a group.

Units
-----

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - ``lsq_load_queue``
     - N entries of valid, thread, LSN, chunk, byte mask, executed and
       violated. It is a CAM with three search ports a cycle, two store
       addresses and one ordering search. Hits set the sticky violated bit. A
       per-thread tree over two cycles finds the oldest load that an ordering
       search flagged.
   * - ``lsq_store_queue``
     - 32 entries of valid, thread, SSN, load colour, chunk, byte mask, kind,
       address-valid and data-valid, with the age matrix. Two load search
       ports find the youngest older overlapping store of the load's thread
       and the load bytes that any older store writes. Two transfer ports find
       a committed store by thread and SSN. An entry stays valid, and
       searchable, until the top releases it after the buffer write.
   * - ``lsq_store_data``
     - Two copies of three ``lsq_sram_32x46`` and the 4-entry write queue.
       Copy ``p`` is read by load pipe ``p``, and both copies take every
       write.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - ``lsq_west_port``
     - Port registers of dispatch, commit, flush and violations, at the west
       pins: the ready registers, the capture of every transfer, both
       offers of each slot (after a dispatch and after none), chosen by the
       dispatch register, and the report register. The flush hold and the rotating slice
       pointer.
   * - ``lsq_port_stage``
     - Port registers of the two load and two store address ports and the
       two store-data ports (E1). In front of them: alignment and epoch
       checks and byte masks. Behind them, the compare of store and load
       addresses that transfer at the same edge. Per-thread epochs.
   * - ``lsq_alloc``
     - Dispatch of up to four operations of one thread a cycle, from the
       west port registers. Per-thread next LSN, next SSN, occupancy and
       limits, the free vector and reserve of each slice. Commit heads and
       flush.
   * - ``lsq_forward_merge``
     - Column merges (E6) and final merge (E7), the retry rules, the two
       result FIFOs, the credit counts behind ``load_addr_ready``, and the
       removal of flushed results.
   * - ``lsq_order_seq``
     - The ordering queue of snoops and drain searches, the issue delay, the
       merging of drain searches, and the counts ``order_tail`` and
       ``order_reported``.
   * - ``lsq_violation``
     - Per-thread records of violations and traps, and the report port.
   * - ``lsq_csb``
     - The committed-store buffer. Transfers of up to two stores a cycle,
       the answer registers beside the slice columns, write-combining,
       per-byte parity, the re-read on a parity error, the drain, and the
       check that answers loads with retry. Each of the 64 entries has its
       own clock gate.
   * - ``lsq_ring_node``, ``lsq_config_sync``
     - The ring node and its registers on ``ring_clk``, and the
       request/acknowledge handshake that carries register values to their
       core-side copies.
   * - wrappers
     - ``lsq_clock_gate`` (ICGx1), ``lsq_sync``, ``lsq_reset_sync``,
       ``lsq_sram_32x46`` and ``lsq_sram_64x64``.

Store data and read ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice writes its store-data memory once a cycle, to both copies, from a
4-entry write queue. The top keeps a shadow count of every slice's queue and
forms ``store_data_ready`` from it in a register. Data-valid is set in the
store entry when the memory write is made. The depth is derived under "Main
sizes and margins".

Committed-store transfers read the same memories as the load pipes, at a fixed
latency. Transfer ``r`` prefers copy ``r``. If load pipe ``r`` reads copy ``r``
of the same slice at the same edge, the transfer takes copy ``1-r`` when that
copy is free. Otherwise the transfer takes copy ``r`` and the load's candidate
reports ``forward_conflict``, which gives the load retry. Loads never hold a
transfer off, so its latency is fixed.

A parity error on a transfer read is answered by reading the other copy
(``transfer_force`` with ``transfer_copy``). A second error marks the entry
poisoned, and it drains with ``drain_poison``. The ``parity_errors`` ring
register counts the errors.

Flush
~~~~~

Each thread has a 2-bit flush epoch. A flush of a thread increments it, and
the core sends the epoch with every address and store-data transfer. The port
stage discards a transfer whose epoch differs from the thread's epoch. The
store-data ports sit at the west end beside the flush pins and compare with
the epoch after any flush of the same edge. The address ports sit in the NE
block, more than 500 um from the flush pins, and keep their own copy of the
epochs, which the flush port register updates one edge after the flush. An
address of the flushed thread at the flush edge or the next one is therefore
taken as before the flush. Work that was accepted before the flush is removed
by compare with the flush boundary (thread, LSN, SSN) wherever it is:

* slices drop the thread's entries at or after the boundary and return the
  mask of dropped entries, which the top ORs into its free vectors,
* results in flight and in the result FIFOs are dropped for loads at or after
  the boundary,
* violation and trap records for loads at or after the boundary are cleared,
* queued store-data writes to dropped entries are cancelled, and data-valid
  stays clear.

The violation unit and the forwarding merge register the flush once more
beside their logic and make every boundary compare from that copy, two edges
after the flush. That still covers the addresses taken at the edge after the
flush, which are in the E1 registers then. The result port reads the flush
port register only for a thread compare. It hides the flushed thread's results
from the edge after the flush until the compare has marked the dropped ones, so
a dropped result can transfer at the flush edge and at the next one.

``flush_ready`` of a thread stays low for 8 cycles after its flush, which
covers every edge from a port register to a result FIFO. The core may not
flush a thread while it still holds an unaccepted transfer that carries the
epoch the flush will produce. An entry freed by a flush is offered again only
after the top has seen it in a freed mask.

Commit
~~~~~~

The core commits by moving a thread's load and store commit heads
(``commit_lsn``, ``commit_ssn``). A committed load frees its entry at once. A
committed store keeps its entry until the buffer takes it for its write, and
is then released.

The interface specification gives the three cases in which ``commit_ready``
is low. The first of them, the commit hold, uses two counts of
``lsq_order_seq``. The top records ``order_tail`` when a commit of the thread
is first offered, and holds the thread until ``order_reported`` has reached
that value, together with the offered boundaries. Only violations, traps and
store-address searches of the loads and stores before those boundaries keep the
port closed. A transfer ends the hold, and so does a flush that drops an
operation the boundaries cover. A flush at or after them leaves the hold in
place, so that a thread whose younger loads are flagged again and again still
commits the operations before them. Because the
count is taken at the offer, the hold does not depend on load data returning,
which the queue cannot see (L1D misses). An offer that
is not ready does not block the port: the core offers other threads while one
thread's hold runs, and keeps the boundaries it offered for that thread. The
hold lasts about 20 cycles with a search a cycle, so a commit may carry up to 16
stores and four threads sustain two stores a cycle. A full buffer
does not lower ``commit_ready``, because committed stores wait in the store
queue.

Violations
~~~~~~~~~~

An ordering violation names the oldest load of the thread that a search
flagged, which the slices find with their per-thread trees. A store-address
violation names the store's load colour, which is the first load younger than
the store, so for store searches the slices only OR their hits.

Pipelines
---------

All latencies are fixed, and no unit stalls a pipeline. A request that cannot
be served is answered (retry, not found). Edges are rising edges of
``core_clk``, counted from E1, the edge at which a request is captured in the
top register that drives the slices. Every slice input is registered inside
the slice and every slice output comes from a register, so every crossing of
the boundary is flop to flop.

Forwarding pipeline
~~~~~~~~~~~~~~~~~~~

====  ==============  =============================================================
edge  where           work
====  ==============  =============================================================
E1    top, NE block   load port register, which takes the result of the
                      alignment and epoch checks, the byte mask and the compare
                      with store addresses of the same edge
E2    slice           input register
E3    slice           store-queue compare registered (match vector, per-byte
                      cover), the owning slice writes the load entry and marks it
                      executed
E4    slice           age-matrix select registered, SRAM read address sampled by
                      read port ``p`` of copy ``p``
E5    slice           output register (candidate, SRAM data, cover mask)
E6    top, band       column merge (slices 0 and 2, slices 1 and 3)
E7    top             final merge, committed-store buffer check hit registered
E8    top, east       result written to the result FIFO, whose head drives the
                      ``forward_*`` ports
====  ==============  =============================================================

Store-address search
~~~~~~~~~~~~~~~~~~~~

====  ==============  =============================================================
edge  where           work
====  ==============  =============================================================
E1    top, NE block   store port register, which takes the result of the
                      alignment and epoch checks and the byte mask
E2    slice           input register
E3    slice           the owning slice writes the store entry (address-valid),
                      every slice registers its load-queue compare (hit vector,
                      sets violated)
E4    slice           hit OR registered
E5    slice           output ``store_hit``
E6    top, band       column merge
E7    top             final merge
E8    top             violation record updated, search counted as reported
====  ==============  =============================================================

Ordering search
~~~~~~~~~~~~~~~

====  ==============  =============================================================
edge  where           work
====  ==============  =============================================================
E1    top, NE block   ``order_valid`` register in ``lsq_order_seq``, at the
                      earliest four edges after the snoop or drain transferred
E2    slice           input register
E3    slice           load-queue compare registered (sets violated)
E4    slice           first half of the per-thread oldest-LSN tree
E5    slice           second half of the tree, output ``order_hit``,
                      ``order_lsn``
E6    top, band       column merge
E7    top             final merge
E8    top             violation record updated, ``order_reported`` counts the
                      search
====  ==============  =============================================================

Store data
~~~~~~~~~~

====  ==============  =============================================================
edge  where           work
====  ==============  =============================================================
E1    top, west end   store-data port register, which takes the result of the
                      epoch check, followed by the shadow count
E2    slice           input register, parity formed after it
E3    slice           write enqueued in the 4-entry write queue
E4    slice           earliest write to both copies, data-valid set
====  ==============  =============================================================

Committed-store transfer
~~~~~~~~~~~~~~~~~~~~~~~~

==========  ==============  =======================================================
edge        where           work
==========  ==============  =======================================================
E1          top, NE block   transfer request register in ``lsq_csb``
E2          slice           input register
E3          slice           match on thread and SSN registered
E4          slice           SRAM read address sampled, copy chosen as above
E5          slice           output register (index, chunk, mask, kind, data,
                            parity)
E6          top, band       answer registers beside each slice column
E7          top             merged answer
E8          top             16-bit parity check and compare of the two answers,
                            re-read of the other copy on an error
E9, E10     top             order, pairing and entry choice, write registers
E11         top             buffer write
==========  ==============  =======================================================

The answer registers give the long route from the slices to the buffer a
cycle of its own, so the buffer now writes a store two edges later
than the first RTL did.

After the buffer write the top sends a release of the store entry.
Allocation, commit heads, flushes and releases all follow one pattern. They
are registered in the top at E1, registered at the slice input at E2 and
applied at E3. Freed and dropped masks leave the slice from a register.
The ports of dispatch, commit, flush and violations are registered in
``lsq_west_port`` at the west pins, and the units further east see every
transfer from that register one edge later. Their ready registers are fed from
registered state of those units, so each closes for the cycles that the state
takes to catch up after a transfer of its thread. For dispatch, commit and flush
the port register comes one edge before their E1, so they take effect one
cycle later than in the first RTL. The address and data ports instead do their
checks in front of the E1 register, because the slices must be driven
straight from flops and the TLB pins are beside the port stage. The slice writes a new
entry one edge later as a result, and an address or store data may follow its
dispatch only from the second cycle after it.

Ordering rules
--------------

Each thread sees memory under total store order (TSO). Its stores become
visible in program order, a load may read an older store of its own thread
before that store is visible, and its loads must appear to read memory in
program order. Loads execute in any order, and the rules below keep the
result equal to an in-order one. A load that a rule flags is executed again by
the core after a flush.

Forwarding
~~~~~~~~~~

* A load looks for the youngest older store of its thread whose bytes overlap
  its own, over all four slices.
* It forwards when that store writes every load byte that any older store of
  the thread writes, its data is written and its parity is good. Every other
  overlap gives retry, as listed in the interface specification.
* A load that overlaps a buffer entry of its thread, or one that drained in
  the last 8 cycles, gets retry. The buffer never forwards.
* An accepted drain at edge ``d`` is visible to L1D reads from cycle ``d+3``.
  The 8-cycle window covers a load whose L1D read came before that and whose
  buffer check comes after the entry has left.

Store-address violations
~~~~~~~~~~~~~~~~~~~~~~~~

* A store address searches every load queue for younger executed loads of its
  thread whose bytes overlap. Every hit is a violation.
* A load is marked executed at E3, the edge that writes its address, so a
  store that transfers one edge or more after the load finds it.
* A store and a load that transfer at the same edge meet neither in the store
  queue nor in the load queue. The port stage compares them in its port
  registers, and a hit (same thread, store older, same chunk, bytes overlap)
  gives the load retry.

Ordering searches
~~~~~~~~~~~~~~~~~

* An external line snoop searches the loads of every thread. The drain of a
  store or atomic searches the loads of every other thread.
* A search flags every executed load of its line, except the oldest
  uncommitted load of a thread that holds no atomic in the store queue or the
  buffer and none drained whose earlier searches are still to report. Without
  that exemption a lock holder among test-and-set spinners could be flagged
  again and again and never commit. An atomic that has committed but not
  drained still counts, because its read happens at the drain.
* Searches enter the 8-entry ordering queue in transfer order, with the snoop
  first when a snoop and a drain transfer at the same edge. They issue one a
  cycle, each at the earliest four edges after its snoop or drain transferred.
  By then every load that read the L1D before the change was visible has been
  marked executed.
* A drain merges with the last entry of the queue when that entry is an
  unissued drain search of the same line and thread.
* When the queue is full, ``snoop_ready`` is low and the buffer does not
  drain, so no search is lost.
* The commit hold keeps a load from committing ahead of any search that could
  flag it. A flagged load at or after the held boundary does not hold back the
  operations before it, and a flush that keeps them does not end the hold, so
  the exempt oldest load and the operations before the first flagged load
  commit while searches go on flagging younger loads.
* The allocation unit holds the exemption off while an atomic of the thread is
  in the store queue or the buffer, and after the last one drains until the
  ordering queue has reported every search it held at that drain.

Drain order
~~~~~~~~~~~

* Committed stores move into the buffer in SSN order per thread, up to two a
  cycle, and the oldest buffer entry drains first. A thread's stores therefore
  reach the L1D in program order.
* The two stores of a cycle combine with each other first, then with the
  youngest buffer entry of their thread when the chunk matches and that entry
  is neither draining nor an atomic. Only the youngest entry of a thread takes
  new bytes, so combining never reorders a thread's stores.
* Each 64x64 macro has one write port. A second store of a cycle that neither
  combines nor writes the other half of the chunk waits one cycle. After such
  a wait the buffer requests one store a cycle for 15 cycles, and it renews
  that while consecutive stores of one thread would still clash.
* The buffer requests the stores of one thread for up to eight cycles in a
  row while that thread has committed stores in the slices, and then turns to
  the next thread round robin. A thread's stores therefore fill consecutive
  entries, a pair that a commit boundary splits still meets the open entry of
  its chunk, and the drains of one line follow each other, so their ordering
  searches merge.
* An entry becomes draining when the drain marks it, at least two cycles
  before its read. Nothing is marked while the L1D holds an offer, and the
  newest entry of the buffer is marked only when no other entry is on its way
  to the drain port. A lone entry therefore stays open for combining while the
  drain is busy or stalled, and a stream of entries drains at one a cycle.
* Write-combining is turned off by clearing bit 0 of the ``control``
  register.

Atomics
~~~~~~~

* An atomic always takes a fresh buffer entry, and nothing combines into it.
* A load whose youngest overlapping older store is an atomic gets retry.
* An atomic drains only when every older store of its thread has drained,
  which the buffer's commit order gives.
* Its drain starts an ordering search of the other threads, like any store.

Reset of one clock domain
-------------------------

A core reset alone empties every queue, the result FIFOs, the ordering queue
and the committed-store buffer. Nothing accepted before it drains afterwards.
While the core domain is in reset every ``ready`` and ``valid`` output is low,
so no port accepts a transfer. The ring keeps running, the configuration
registers keep their values, and the core-side copies keep theirs, because
they belong to the ring reset. A ring write that is in progress when the core
reset starts completes.

A ring reset alone returns the ring registers and their core-side copies to
their defaults (limits at the hardware size, write-combining on, error count
0) while traffic continues. ``ring_out_valid`` is low while the ring domain is
in reset.

In either case the first transfer can be accepted at the first rising edge
after the logic leaves reset.

Clocks, resets and modes
------------------------

``core_clk`` runs at 1093.75 MHz (914.286 ps), 7 x the 156.25 MHz Ethernet
reference, and clocks every unit except the ring node. ``ring_clk`` runs at
100 MHz, asynchronous to ``core_clk``, and clocks only ``lsq_ring_node`` and the
ring side of ``lsq_config_sync``.

Clock uncertainty is 27 ps for setup and 10 ps for hold. There are two modes,
each with its own constraint file arranged by clock and interface:

* ``func``, both clocks at their functional periods,
* ``shift``, scan shift at 100 MHz on both clocks with ``scan_en`` and
  ``scan_mode`` at 1.

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously. Each is
synchronized in its own domain by two flip-flops (``lsq_reset_sync``) and used
as a synchronous reset, because the ASAP7 scan flops have no asynchronous
reset. A domain is in reset from the second rising edge after its pin falls to
the second rising edge after it rises. ``scan_mode`` holds both synchronized
resets inactive. Every clock gate opens while its domain is in reset, so every
gated entry is cleared.

Scan uses SDFHx1 flops, swapped in after the floorplan and stitched by
location after the first global placement. Each clock domain has its own
chains, eight on ``core_clk`` and one on ``ring_clk`` at the top, and each
slice has eight chains of its own. No chain ends on a synchronizer. Clock
gates are ICGx1 behind ``lsq_clock_gate``, one per entry or wide pipeline
register, with the test enable on ``scan_en``.

Grade
-----

A script builds the grade set-up from the installed kit. It only tightens the
kit's settings.

=========================================  ========================================
item                                       value
=========================================  ========================================
setup corner                               SS, 0.63 V, 100 C
hold corners                               SS and FF
late cell derate at SS                     1.134 (1.08 end of life x 1.05 OCV)
late derate on the 32x46 and 64x64 macros  1.188 (1.08 x 1.10, typical view only)
capture-clock cells at FF, for hold        4% late
maximum transition                         60 ps on clock nets, 120 ps on data nets
clock nets above the leaf level            at least 90% of length on M5-M6 in the
                                           slice and on M6-M7 at the top
SLVT cells                                 at most 32%, LVT unrestricted
=========================================  ========================================

Floorplan
---------

Top outline
~~~~~~~~~~~

The top is a 2:1 rectangle (W = 2H) with the data TLB in a notch at the
south-east corner, W/3 wide and 0.4H high. Top signals can cross a slice only
on M7, which is vertical, so every slice reaches the top logic by a vertical
hop. We place:

* the four slices as a 2 x 2 cluster in the west two thirds, against the west
  and south edges, all in R0, with channels of at most 12 um between them
  (slices 0 and 1 in the north row, 2 and 3 in the south row, so that each
  column holds one pair of the column merge),
* a north band of top logic across the west two thirds, above the cluster,
  joined at its east end to the NE block above the notch,
* at the band's west end, the west pins, the store-data port registers,
  allocation, commit, flush, violation and the ring node,
* in the band over each column, the merges of that column, and over the east
  column the final merge and the transfer select, so that only merged results
  enter the NE block,
* in the NE block, the load and store port stage, the committed-store buffer
  with its two macros, the result FIFOs, the drain and the ordering sequencer.

The north row's pins meet the band directly. The south row's pins face the
middle channel and reach the band on M7 over the north row, about 109 um with
no room for a top buffer. Every slice output is therefore driven by a buffer
sized for a 40 fF load, set in the slice's output constraints, and the hop is
counted in the slice's output budget. The first plan took 20 fF; on the routed
top the slices' output nets carry up to 38 fF at the 99th percentile (run
record "Top: closure by class, second round").

The slice's port budgets are the top's share of each flop-to-flop path across
the boundary, counted from the slice's mean clock arrival, and were derived
again from the routed top in the same record.

======================================  ==========  ==========================================
slice ports                             top share   slice keeps, after 27 ps of uncertainty
======================================  ==========  ==========================================
data inputs from the top's registers    700 ps      187 ps, for its input buffer and register
valid inputs that enable clock gates    560 ps      327 ps, with the gate's early clock
outputs to the top's registers          650 ps      237 ps from its clock
reset, slice number, scan ports         300, 250    587 ps, 637 ps
hold share on every data input          100 ps      the rest of the hold window
======================================  ==========  ==========================================

The first budgets (300 ps in, 250 ps out, no hold share) let the slice spend
its spare time on hold cells at every input and on repair chains at its
outputs, while the top's broadcast to the far slices needed up to 764 ps.

With the first estimates below (slice 156 x 96 um, band 60 um), H is about
264 um and W about 528 um. The notch is about 176 x 106 um, the NE block about
176 x 158 um, and the die about 121,000 um2. Both outlines are fixed at RTL
freeze, after the first top-level global route with trial slice abstracts has
shown no overflow in the band.

=============================  ===========================  ===============  ===========
interface                      prefix                       edge             budget
=============================  ===========================  ===============  ===========
dispatch                       ``dispatch_``                west, band end   460 ps
store data                     ``store_data_``              west, band end   460 ps
commit                         ``commit_``                  west, band end   460 ps
flush                          ``flush_``                   west, band end   460 ps
violations and traps           ``violation_``               west, band end   460 ps
configuration ring             ``ring_in_``, ``ring_out_``  west, band end   4.5 ns
clocks, resets, scan           ``core_clk``, ``ring_clk``,  west, band end   500 ps
                               ``*_rst_n``, ``scan_*``
load and store addresses       ``load_addr_``,              notch, north     370 ps
                               ``store_addr_``              edge
forwarding results             ``forward_``                 east, above the  400 ps
                                                            notch
drain to the L1D               ``drain_``                   east, above the  400 ps
                                                            notch
line snoops                    ``snoop_``                   north, NE block  500 ps
=============================  ===========================  ===============  ===========

The budgets hold for inputs and outputs alike in the ``func`` mode, with
minimum delays of 0. In the ``shift`` mode every port has 4.0 ns. Ports are
driven by BUFx2_ASAP7_75t_L (BUFx8_ASAP7_75t_L on clocks) and load 5 fF.
The west pins use M4 and M6 at the band's west end. The notch's west edge
faces the cluster and carries no pins.

Slice floorplan
~~~~~~~~~~~~~~~

* The six 32x46 macros stand in a row along the north edge. Their pins are on
  one vertical side on M4, so they are paired, copy 0 and copy 1 of the same
  third, with the pin sides facing a shared channel that opens south onto the
  store-queue logic. The west macro of a pair is MY and the east macro R0.
* The load-queue CAM and the store queue lie below the macros. Their search
  buses run on M5-M6 beside the clock trunks.
* All slice pins are on the north edge, on M3 and M5. Above the macros only M5
  is used, since the macros block M1 to M4.
* The slice routes on M1-M6.

Power grid
~~~~~~~~~~

The slice has M1 and M2 rails along the cell rows and M5 and M6 straps, with
its power pins on M6. The top has an M8/M9 mesh fed from the bump array, with
M7 stubs down to the slices' M6 pins and to the top's own rows. The static
drop limit of 3% per rail is shared, 1.0% in the slice and 2.0% at the top,
because the drops of the two levels add. The macros are taken at 1.5 mW per
32x46 and 2.5 mW per 64x64, which is 9 mW in a slice and 5 mW in the top's
buffer.

The top is fed from flip-chip bumps on a 40 um grid that starts 20 um inside
the die's corner, with VDD and VSS alternating like a chequerboard, so that each
rail has a bump every 57 um on the diagonal. Bumps over the notch are left out,
which leaves 42 for VDD and 41 for VSS. Each bump's 16 um pad feeds the M9
straps of its rail that lie under it, and the drop analysis takes those points
as its sources (``make bumps`` writes them from the top's floorplan). The slice
is fed at its M6 pins, where the top's M7 straps cross them every 21.6 um.

Clock tree
~~~~~~~~~~

The slice tree runs its trunks on M5-M6 from the clock pin on the north edge,
with leaves below. The top tree runs on M6-M7 from the west pin to the four
slice clock pins and the top's registers, and is balanced against the
insertion delay that the slices' timing views give. ``ring_clk`` has a small
tree at the band's west end.

Outlines and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen, and both outlines are fixed. A later RTL change needs a
reason from a report, a review finding or a failing test.

The slice's core is sized for 56% utilization by its synthesized cells and
its six macros (9,273 um2 of cells and 613 um2 of macros). With the macro row
along the north edge setting the long side, the core is 169.40 x 104.22 um and
the die 170.48 x 106.92 um, 18,227 um2.

The top follows from the slice. Two slice rows, the middle channel of
11.74 um and the row margins make the cluster 226.03 um high, and two slice
columns with the 11.97 um channel make it 353.00 um wide. The band above it is
60.17 um high, the height that its horizontal demand needs (North band, below),
which gives H = 288.36 um. The die is W = 2H = 576.72 um wide, 166,303 um2 in
all, with the notch W/3 = 192.24 um wide and 115.29 um high, about 0.4H, so
that the cluster and the 30.4 um strip beside it fill the west two thirds.

=====  ========================  =================  ============
level  die (width x height)      area               utilization
=====  ========================  =================  ============
slice  170.48 x 106.92 um        18,227 um2         56.0% at the floorplan
top    576.72 x 288.36 um        166,303 um2        notch 192.24 x 115.29 um
=====  ========================  =================  ============

The first global route with the slices' views still overflows in the band
(finding DR-11 of the review table), by one or two tracks on a few dozen gcell
edges. Every later route of the top ends with no router violation, so the
outline is fixed with that overflow open.

Main sizes and margins
----------------------

Sequence numbers
~~~~~~~~~~~~~~~~

A thread may hold every load entry, at most 4N = 256 for N = 64, and every
store entry, 128. ``lsn_before`` and ``ssn_before`` are exact while two
numbers are less than half the range apart. A 10-bit LSN has a half range of
512, twice 256, and a 9-bit SSN a half range of 256, twice 128, so both
compares keep a factor of two in hand over the whole range of N.

Store-data packing
~~~~~~~~~~~~~~~~~~

A store-data word is 128 data bits and 8 parity bits, 136 bits. Three 46-bit
macro words hold 138 bits, so 2 bits are unused. A 32x46 macro has one word
per store entry of the slice. One copy is three macros, two copies make six
per slice and 24 in the slices, and the buffer's two 64x64 macros bring the
total to 26.

Result FIFO
~~~~~~~~~~~

A load takes a credit of its pipe's result FIFO when its address transfers at
E1. Its result enters the FIFO at E8 and leaves at E9 at the earliest, which
returns the credit, and the next load can take it at E10. A credit is
therefore away for 9 cycles, and one load a cycle on a pipe needs 9 credits.
We use 10 entries, so that one more register between the count and
``load_addr_ready`` still keeps full rate. With 8 entries a pipe would carry
at most 8 loads in 9 cycles, 1.78 loads a cycle for the two pipes, which is
below the goal of 1.98.

Store-data write queue
~~~~~~~~~~~~~~~~~~~~~~

Store data arrive in execution order, so the two ports target one slice about
a quarter of the time. With one write a slice a cycle and no queue, the pair
of ports would carry 2 x 3/4 + 1/4 = 1.75 a cycle. The queue absorbs these
pairs. Because ``store_data_ready`` comes from a register, the top decides
one edge ahead and must leave room for two writes to one slice at the next
edge. Its shadow count follows each slice's queue exactly, because every write
leaves the queue at a fixed latency, one a cycle. A write cancelled by a flush
keeps its place and its cycle and only leaves data-valid clear, so the count
needs no flush input.

Ready is high after an edge when every slice's count, less the write that
leaves at the next edge, leaves room for two more. Behind the port registers
the count sees a transfer one edge late, so it must also leave room for the
transfers of the current edge. The estimates that follow predate that change.
With four entries and slices chosen uniformly at random, we estimate about
1.99 transfers a cycle.
A count that ignored the leaving write would give about 1.95, and two entries
about 1.6, both below the goal of 1.98. The workload run measures the real
figure.

Store rates
~~~~~~~~~~~

The drain carries one 16-byte entry a cycle. Two stores a cycle are
sustained when they pair in chunks (two doublewords to one chunk, the
workload's store stream), because each pair fills one entry. Stores to
scattered chunks need an entry each and are sustained at about one a cycle,
the drain rate. The README states both figures.

Slice area
~~~~~~~~~~

Our first estimate for a slice is 68,000 cells and six macros in about
15,000 um2 at 56% utilization, an outline of about 156 x 96 um. The long side
carries the pins and the macro row. Trial synthesis replaces this estimate,
and N is then set. A slice of 68,000 cells is well within what sign-off takes
in one level on this machine (about 110,000 cells).

North band
~~~~~~~~~~

The band's height is set by its horizontal demand. We count the nets from
the slice port list (estimate, before trial synthesis):

.. list-table::
   :header-rows: 1
   :widths: 52 10 38

   * - group
     - nets
     - direction
   * - load pipes, store addresses, ordering search, transfer requests
     - 391
     - NE block to every slice
   * - store data, allocation, commit heads and flush
     - 392
     - west end to every slice
   * - forwarding candidates, transfer results, half words read
     - 314
     - each slice to the NE block
   * - search hits, freed and dropped masks
     - 130
     - each slice to the west end
   * - traps, heads, epochs and counts between the west end and the NE block
     - ~150
     - both ways

With the merges in the band, the demand peaks over the middle channel, where
the west column's results pass towards the east. There it is the 783
broadcast nets, one merged set of results per column (about 770 east and 210
west) and the control nets, about 1,900 tracks. East of the final merge only
the final results enter the NE block, about 1,200 tracks. Without merging in
the band, the middle channel alone would carry two slices' results each way
(2 x 314 and 2 x 130), about 1,800 tracks.

ASAP7 gives about 64 horizontal tracks a micron on M2, M4 and M6 together, of
which we take about 31 as usable after cells, pins and power. About 1,900
tracks then need a band of about 60 um. This is our first estimate, with
little margin. The first top-level global route with trial slice abstracts
must show no overflow in the band before the outline is fixed. The band's west
end, 60 um high, also holds about 520 west pins on M4 and M6.

Verification
------------

This plan, the interface specification and a reference model in SystemVerilog
come before the RTL. One self-checking top-level testbench is written from the
specification by someone other than the RTL's author and checks every port
against the reference model. It has at most twelve runs, under 40 s together.
One is a sustained workload that prints the FIGURE lines of the rate and
occupancy goals and gives the activity for power. The others are
directed-random runs, listed in the design review table with the findings they
cover.

The ordering rules (forwarding, store-address violations, ordering searches,
drain order and atomics) are model-checked in Murphi before their RTL, as a
message model and a cycle-by-cycle pipeline model at the smallest size at
which requests collide. The ordering models note describes both, says what
they leave out, and lists their counterexamples, each of which becomes a
directed test.

Sign-off is the ``signoff`` command, configured for ``lsq_slice`` and
``lsq_top``. The design is signed off when one rebuild from a clean checkout
passes it at both levels and our own scripts pass. These scripts cover:

* a scan shift simulation through every chain,
* a four-state simulation in which no control output is unknown after reset,
* flat timing across the hierarchy,
* the targets that the command does not measure (utilization, Vt mix,
  clock-layer share, skew and insertion delay),
* the floorplan and scan checks that run in CI.
