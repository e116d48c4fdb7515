Mutants on the top bench
========================

The sign-off command drew 30 mutants over all modules and 20 more in control logic, and ran the
twelve bench runs against each (``--only lock,design,bench,mutants``, 17 minutes on six cores).
The bench of this commit catches 26 of the 30 (87%, against 85%) and 13 of the 20 in control
logic (65%, against 70%), so the control draw stands in ``signoff/pending``. A first run, on the
bench before its commit offers rotated and before it drove the parity inject register, caught 23
of 30; the parity run now catches the inject and second-copy mutants it missed.

Survivors
---------

Each survivor, with the test it asks for:

- 4 and 27: a bit of the oldest-LSN tree of one load-queue group (slice 1, group 4) stuck. Test:
  two loads of one thread in one group of eight, both flagged by one snoop; the report must name
  the older.
- 9: the commit hold for an unreported store-address search removed. Test: a commit offered while
  the address search of one of its stores is in flight, with a younger executed load that the
  search flags.
- 15 and 91: the ring side's pending flag of the configuration crossing reset to 1, or held at 1.
  The extra transfer repeats the same values, so no port shows it; this needs a proof, not a test.
- 93: the exemption's atomic hold misses an atomic dispatched in slot 3. Test: an atomic in slot 3
  ahead of a load that a search must then flag.
- 95: a flush no longer withdraws an offered report of its thread. Test: a flush answered while a
  second report of the same thread is offered (the ordering models note, finding 4).
- 99: every drain makes its own ordering search. Test: drains merged into one search, counted
  through ``snoop_ready`` or the length of the commit hold.
- 102, 104 and 106: the thread or write enable of load entries 51, 60 and 62 of slices 2 and 3
  corrupted. Test: traffic that keeps the top load entries of slices 2 and 3 busy with several
  threads, with store addresses that must flag them.

Not done
--------

None of these tests is written yet. The design was not changed to remove a survivor.
