Mutants on the top bench
========================

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and runs the
twelve bench runs against each. The RTL has not changed since the last draw, so the draw is the
same. The bench before this record caught 26 of the 30 (87%, against 85%) and 13 of the 20 in
control logic (65%, against 70%).

We ran the draw once with the new bench (``--only lock,design,bench,mutants``, 17 minutes on four
cores). This record took the violation run to fail in its last phase (a store address one edge
after a flush, see the verification note), and a draw needs every run to pass without a mutant.
That run was therefore made on a copy of the bench that leaves out this one phase, which only adds
checks. The phase fails only on the RTL before the load queue's fix of commit 2465f8a. With that
fix, and on the RTL of commit 841db7b, the violation run passes in Verilator and in the simulator,
so the next draw needs no such copy. It caught 27 of 30 and 17 of 20::

    PASS  bench        16 of 16 items passed, 126 s
    FAIL  mutants      2 of 3 items passed, 1031 s
            fail pending/control: nothing fails under the pending row lsq_top:mutants:control: remove the row
            note: survivor 4 (all): rtl/lsq_pkg.sv:54: u_slice1.load_queue.group[4].earlier[2] stuck at 0
            note: survivor 9 (all): rtl/lsq_violation.sv:625: 'in_flight && thread == THREAD_W'(t) && ...' stuck at 0
            note: survivor 93 (control): rtl/lsq_alloc.sv:616: u_alloc.slot_store[3] inverted in 'slot_store[k] && ...'

Three of the new tests had aimed at the wrong instance. Mutant 4 names bit 2 of the flattened
``earlier`` array, which is the compare of entries 32 and 34, not a row of entry 34. Mutants 9
and 93 sit in one unrolled copy of a loop over threads (and, for 9, over store ports and pipeline
stages), while the tests used one thread and a commit offered after the store address. The tests
now flag entries 32 and 34 together, put the slot-3 atomic on every thread, and check on every
thread and port that ``commit_ready`` stays low during a store's search while the hold is already
open. We rebuilt the draw's mutated netlist with the final bench and ran all 50 mutants through the
twelve runs again, with the draw's run options (``+verilator+rand+reset+1``, the same copy without
the failing phase). This rerun was not made by the sign-off command.

=====================  ========  ================  =====================
draw (bar)             before    draw, new bench   rerun, final bench
=====================  ========  ================  =====================
all modules (26)       26 of 30  27 of 30          29 of 30
control logic (14)     13 of 20  17 of 20          18 of 20
=====================  ========  ================  =====================

The control bar is now met, so the row ``lsq_top:mutants:control`` in ``signoff/pending`` no longer
applies.

Killed survivors
----------------

======================  ==========  ================================================================
mutant                  run         test
======================  ==========  ================================================================
4 (group 4 tree)        violation   entries 32 and 34 of slice 1 flagged by one snoop, report names 32
27 (group 5 LSN bit 8)  violation   entries 44 to 47 flagged, entry 44's LSN has bit 8 set
9 (store search hold)   hold        a store address while the hold is open, ``commit_ready`` low
93 (slot 3 atomic)      atomic      an atomic alone in slot 3, snooped at its dispatch, every thread
95 (flushing report)    flush       a flush at the edge at which the port takes another report
102, 104, 106           violation   entries 51 and 60 of slice 3 and 62 of slice 2 found by a store
======================  ==========  ================================================================

Survivors
---------

- 15 and 91: the ring side's pending flag of the configuration crossing reset to 1, or held at 1.
  The extra transfer repeats the same values, so no port shows it. This needs a proof, not a test.
- 99: ``drain_taken && !merge`` stuck at 1 in ``drain_here`` of the ordering queue. The queue then
  writes the drain port's line into the slot after its last entry in every cycle, but it still
  merges and counts as before, because the count and the tail take the unmutated term. The slot is
  free unless the queue holds eight entries after an edge that writes no drain. That cannot happen:
  ``snoop_ready`` and the buffer's offers need a queue of six or fewer, at most two entries are
  written a cycle, and the head of six or more entries is always due. The mutant passes every run,
  the full-queue phases of ``hold`` and ``workload`` included. The merge itself is not visible at the
  ports either, since the specification gives ``snoop_ready`` and ``commit_ready`` only conditions for
  being high. This needs a proof, as 15 and 91 do.

Draw on the retimed RTL
-----------------------

The RTL then changed (one data half per memory copy, the west port block, the store reserves), so
the sign-off command drew a new set. Its run on the RTL of commit 7a528bd
(``--only lock,design,bench,mutants``, 11 minutes for the mutants) caught 28 of 30 (one more proved
equivalent) and 18 of 20 in control logic, so both bars are met and the row in
``signoff/pending`` is removed::

    PASS  bench        16 of 16 items passed, 135 s
    FAIL  mutants      2 of 3 items passed, 644 s
            fail pending/control: nothing fails under the pending row lsq_top:mutants:control: remove the row
            note: survivor 7 (all): rtl/lsq_order_seq.sv:155: the value after 'entry_wait[i] <= '0;' stuck at 1
            note: survivor 17 (all): rtl/lsq_config_sync.sv:53: bit 0 of a constant inverted in 'if (ring_reset) begin'
            note: survivor 91 (control): rtl/lsq_config_sync.sv:60: 'config_pending | ring_changed' stuck at 1
            note: survivor 98 (control): rtl/lsq_order_seq.sv:147: 'drain_taken && !merge' stuck at 1

Survivors 17 and 91 are the ring side's pending flag again, and 98 is the drain merge of 99 above.
Survivor 7 changes the reset value of an ordering-queue entry's wait count. Reading the RTL, every
write of an entry sets the count anew before the entry can issue, and an empty queue issues
nothing, so the mutant changes no behaviour; this was not proved.

Slice draw
----------

The slice's own draw mutates ``lsq_slice`` in all four of its instances, under the top's RTL and the
same twelve runs. It caught 22 of 30 and 14 of 20 (``signoff run signoff/lsq_slice.toml --only
lock,design,bench,mutants``), below the bar of 85%. Each survivor sat in one entry, pipe or port
that no run reached with the right traffic, so five directed phases were added to the violation,
forward and drain runs (the verification note, Directed phases). The same draw then caught 29 of 30
and 20 of 20 (one more proved equivalent), and the top's draw still caught 28 of 30 and 18 of 20,
with coverage at 100% of lines and branches. The twelve runs take 15.9 s together.

=====================  ========================  ===========================================
survivor               run that now catches it   case
=====================  ========================  ===========================================
1 (entry 54 search)    violation                 a lone load of thread 1 in entry 54 snooped
3 (port 0 valid)       forward                   a store entry taken again, address on port 1
8 (entry 26 mask)      forward                   a word store forwarding to a doubleword load
12 (entry 12 SSN)      forward                   two stores with successive SSNs in one chunk
16 (group 4 oldest)    violation                 the oldest hit of group 4 on thread 1
17 (flushed entry 42)  violation                 a store address 1 to 3 edges after a flush
20 (transfer ready)    drain                     a commit behind a full write queue
=====================  ========================  ===========================================

Survivor 13 remains: bit 1 of the running kind of transfer 1 at entry 23 forced to 0. It differs
only when transfer 1 matches entry 23 and a lower entry at once. Under the top a thread holds at
most 128 stores with 9-bit SSNs, and a flush drops the old entries at the edge at which the reused
SSNs are allocated, so two live entries never share a thread and an SSN, and the match is one-hot;
the assertion ``transfer_unique`` checks this in every run. The prover could not replace the mutant,
because the slice's own inputs are free there.

Not done
--------

At the time of that draw no proof was run for the ring-side flag, the drain merge or the wait
count's reset value. The section below proves the last two and gives the reason why the flag has
neither a proof nor a test.

Survivors of the last draws
---------------------------

The last draws left five survivors: 7, 17, 91 and 98 of the top's draw and 13 of the slice's. None
of them changes what the specification lets a port show, so none got a bench phase. Two are now
proved equal to the RTL, one more was proved by the sign-off command itself, and two remain with
their reasons below. The bench and the RTL are unchanged by this work.

We ran both draws again on the RTL of this branch (commit 841db7b), one after the other::

    signoff run signoff/lsq_top.toml --only lock,design,bench,mutants --out build/so_mut_top0 -j 2
    signoff run signoff/lsq_slice.toml --only lock,design,bench,mutants --out build/so_mut_slice -j 3

=====================  ======================================  =====================================
draw                   top (bench 16 of 16, mutants 1,229 s)   slice (bench 15 of 15, mutants 192 s)
=====================  ======================================  =====================================
all modules            28 caught, 1 equivalent, 2 survive      29 caught, 1 survives
control logic          19 caught, 1 equivalent, 1 survives     20 caught, 1 equivalent
survivors              7, 17, 91                               13
=====================  ======================================  =====================================

This time the sign-off command's own prover replaced 98 as equivalent, where the earlier draw had
left it undecided after its minute.

Proofs
~~~~~~

A mutant is the patch in ``tests/cases/mutants``. ``tests/mutant_miter.sh`` builds a miter of the
ordering queue and its mutated copy, both from a start of zeros with every input free in every
cycle, and proves with property-directed reachability that no output ever differs. Free inputs
include ``core_reset`` at any cycle and ``drain_fire`` whatever ``drain_room`` says, so the proof
holds under any use of the module, and so under the top. To show that the miter can fail, the
patch ``control_order_wait_short`` lets an entry issue one edge early; the miter finds the
difference in frame 5.

====================================  ===============================================  ==============
patch                                 command                                          result
====================================  ===============================================  ==============
order_wait_reset_ones (7, reset 3)    ``tests/mutant_miter.sh lsq_order_seq PATCH W``  proved, 126 s
order_wait_reset_one (7, reset 1)     the same                                         proved, 56 s
order_drain_write_always (98)         the same                                         proved, 48 s
control_order_wait_short              the same                                         differs, frame 5
====================================  ===============================================  ==============

The draw's text does not say which value the stuck wait count takes, so both nonzero resets of
the form "stuck at 1" were proved. Survivor 7 is equivalent because a reset empties the queue and
every entry is written, which restarts its count, before it can reach the head of a queue that
issues. Survivor 98 writes the drain port's line into the free slot after the queue's last entry
in every cycle. The proof shows that no output differs, even with drains that ignore the room, so
the extra write never lands on an entry that is read later.

The equivalence checker of the flow gave no answer on these mutants (``tools/mutant_proof.sh``, see
the tools' note), because its search pairs registers one to one and the wait counts of free slots
differ between the two designs. The open prover stands in for it here.

Not proved, not testable
~~~~~~~~~~~~~~~~~~~~~~~~

- 17 and 91, the ring side's pending flag of the configuration crossing, reset to 1 or held at 1.
  Both send the ring registers across again when nothing was written. The values sent are the
  ones the core side already holds, so only the timing of a later write changes: a write can wait
  for a repeat that is in flight, which delays it by up to two ring cycles. The specification
  only bounds that timing (a written value reaches the core side within 8 ring cycles and 8 core
  cycles), and the mutants stay within the bound, so no test of the specification can catch them.
  By our reading of the RTL they are not equivalent either, since the core side takes some writes
  at another core edge. The equivalence checker gave no answer on 91 in 1,500 s, and we did not run
  it on 17. A bench assertion on the crossing's
  internal flags would catch both, but it would check the implementation and not the
  specification, so we added none.
- 13 of the slice, bit 1 of the running kind of transfer 1 stuck at 0 at entry 23
  (``lsq_store_queue.sv`` line 335). It differs only when transfer 1 matches entry 23 and a lower
  entry in the same cycle, which needs two live stores of one thread with one SSN. The top never
  makes two such stores, as the earlier section explains, and the assertion ``transfer_unique``
  checks this in every run. At the slice's own ports the two stores can be made, so a proof would
  have to take in the top's allocation and flush, which we did not attempt.
