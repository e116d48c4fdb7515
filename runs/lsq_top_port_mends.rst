Top: port mends
===============

Five faults at the ports of ``lsq_top`` were mended in the RTL, each with a directed phase in the
testbench that fails on the RTL before the mend (verification note, Directed phases). All of them
lie in the top's own units (``lsq_violation``, ``lsq_alloc``, ``lsq_ring_node``), so the slice
was rebuilt from its unchanged files, and the top was laid out again from synthesis with the flow
of the last round. The rules that the mends implement are in the interface specification (Commit,
Violations and traps, Line snoops and ordering searches, Configuration ring).

Faults and their phases
-----------------------

=========================================  ===================  =========================================
fault                                      phase                before the mend
=========================================  ===================  =========================================
a thread's report kept off the port while  violation, snoop     first report 94 edges after the stream's
its searches keep flagging it              streams              start; four reports of other threads ahead
exemption back before an atomic's earlier  atomic, snoop at     the oldest load is not flagged and commits
searches have reported                     the drain            past its violation
limits above the hardware size             ring, limits beyond  512 reads 0 and the thread stops; 600 acts
                                           the width            as 88
no commit while a line is snooped every    hold, line snooped   2 commits in 1500 cycles
third cycle                                every third cycle
offer at the edge after a flush lost       hold, one offer      ``commit_ready`` never rises
                                           after a flush
=========================================  ===================  =========================================

With the mends, all twelve runs pass, and so do seeds 21 to 24 of every run. The snooped thread
makes 53 commits in 1500 cycles. The workload's rates rose with the commit hold that only covered
events keep closed, from 1.948 to 1.969 loads and from 0.784 to 0.806 searches a cycle.

Layout
------

The top has 77,859 synthesized cells (75,908 before), from the hold's boundaries and compares
and the report and exemption registers. Figures are the flow's, on the files of commit 9f3b052:

==================  ================  ================  ================
stage               setup SS          hold SS / FF      other
==================  ================  ================  ================
placement           +20.8 ps          -22.7 ps          overflow 538
tree                -54.6 ps          +17.0 ps SS
global route        -336.6 ps         -11.8 / -18.1 ps  overflow 643
routed, extracted   -28.2 ps          +24.8 / +1.6 ps   0 router faults
ECO, final          -34.1 ps          +24.8 / +1.6 ps   678 cells to SLVT
==================  ================  ================  ================

The ECO stage's first run on this layout took FF hold from +1.6 to -11.4 ps: its threshold swap
had sped up ``u_slice1/forward_ssn`` into a merge column whose capture clock runs through the
column's skew buffers. A cell whose hold slack is under 30 ps now keeps its flavour (92 cells),
and hold stays as routed. The worst setup paths stay as they are, since their cells are SLVT
already::

    -34.1  dispatch_thread[1] -> u_west_port.store_entry_q[3]$_DFF_P_/D
           capture clock 430 ps, the budget's mean arrival 530 ps; port buffer, five gates and
           four BUFx12f repeaters of the entry choice

The failing classes are those of layout K: ``dispatch_thread`` and ``dispatch_op_store`` through
the west port's entry choice, ``store_addr_lsn`` into the port stage, and slice 2's copies into a
merge column.

Sign-off runs
-------------

- Early runs on the placed DEFs (``signoff run --early``, now in CI): both levels SIGNOFF PARTIAL
  with lock, placement (taps), exceptions, constrained and sdc passed, in 2 min 40 s for the
  slice and 3 min 39 s for the top.
- Top, ``--only slack,electrical`` (33 minutes)::

      fail setup/func/SS: -0.031641 ns (at least 0), dispatch_thread[1] to
           u_west_port.store_entry_q[3]$_DFF_P_/D; 77 of 43081 endpoints miss, by 0.9006 ns in all
      fail slew/func/SS: 1102 pins over; worst hop_buffer38972/A 0.3162 ns (at most 0.12)
      fail port_buffers: 21 ports meet logic with no buffer or pad between

  Hold passed at every corner (+8.3 ps at FF).
- Top, ``--only mutants,coverage,bench``: bench 16 of 16, coverage 100% of lines and branches,
  mutants pass with the survivors of the last round (17, 91 and 98).
- Slice, whole run on the mended RTL (``signoff run signoff/lsq_slice.toml -j 4 --record``, 36
  minutes): SIGNOFF PASS, 28 checks; setup +22.6 ps, hold +8.4 ps, drop 0.81% VDD and 0.91% VSS,
  63.67 mW with the mended workload's activity; its mutant draw caught 29 of 30 (survivor 14) and
  20 of 20.
- Top, whole run (``signoff run signoff/lsq_top.toml -j 4 --record``, 141 minutes)::

      PASS  lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants,
            crossings, power, placement, parasitics, corners, lvs, grid, constrained, clocks,
            exceptions, sdc, drc, ir, macros, routing, levels
      OPEN  electrical, slack, goals
      SIGNOFF OPEN lsq_top (not signed off): 26 passed; open: slack, electrical, goals

  Slack and electrical read as in the partial run above. The drop passed at 1.93% on VDD and
  1.92% on VSS with the slices' power, against 2%, and the run recorded its 19 figures (327.46 mW
  with the slices' power) in ``runs/signoff.csv``. The mutant draw caught 29 of 30 and 18 of 20.

Own checks on a copy of this build (``make checks-all CHECK_BUILD=... THREADS=4``): both levels
pass every part but the top's flat timing (-43.2 ps of setup at SS, -9.4 ps of hold at FF; run
record "Clock report of the final layouts"). Both final netlists are proved equal to the RTL
(``make equiv-slice``, ``make equiv-top``), and ``make handoff`` wrote its 32 views from the same
copy.

Not done
--------

- The failing setup classes, the hop slew and the ports without a buffer were left as layout K
  left them; this round changed the layout only by the RTL and the ECO stage's hold margin.
- ``make signoff`` was not run end to end as one target, and no release run was made.
