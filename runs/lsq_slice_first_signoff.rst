Slice: clock tree, routing, GDS and the first whole sign-off
============================================================

The slice was taken from its placement to GDS at commit cb45a44 (``make final-slice``, four
threads), and the whole sign-off ran on it in both modes (``signoff run signoff/lsq_slice.toml``,
about 75 minutes).

Flow
----

The tree is built from BUFx12 cells with a 40 um buffer distance, its trunks on M5 and M6. The
six memories hang on branches of the register tree, each with a buffer of its own, since on the
builder's macro tree they were clocked well ahead of the registers. Every signal port gets a
buffer, which the later repairs keep: the first sign-off run found 56 ports that fed logic
directly. Setup is repaired at SS and hold at SS and FF in one session with the slow corner's
derates, which counts the capture clock at FF 4% later than sign-off does. The memories were 6 nm
off the M4 track grid, where the detailed router found no access to any of their pins
(DRT-0073); the floorplan now moves each down onto its pins' tracks.

===================================  ==========================  ===========================
figure                               flow (extracted)            sign-off
===================================  ==========================  ===========================
setup WNS, SS                        +14.5 ps                    +20.9 ps (func)
hold WNS, FF                         +9.0 ps                     +10.8 ps
hold WNS, SS                         +27.2 ps                    +27.2 ps
router violations                    0                           0, DRC deck 0
clock latency and skew, SS           --                          311 ps, 30 ps
port skew (limit 45.7 ps)            --                          16.1 ps
cells, utilization                   93,259 placed               75.2% of the core
power, TT, workload                  --                          64.1 mW (45.2 mW macros)
static drop, VDD and VSS             --                          3.31% and 3.54% (limit 1%)
===================================  ==========================  ===========================

Sign-off
--------

Of 30 checks, 24 passed and 6 had nothing to judge. Four failed:

- ``ir``: 23.2 mV on VDD and 24.8 mV on VSS, at the memories. The standard cells stay within
  5.5 mV (0.8%). Each memory draws about 7.5 mW at TT, and only one M5 strap of each rail crossed
  its 6 um width to reach its M4 rails.
- ``gatesim``: the slice's bench is the top's testbench with the slice under it. From one of the
  three random starts an assertion in the ordering sequencer (``queue_overflow``) fires at the
  first edge, before the synchronized reset has acted, on the random state of the top's RTL. The
  netlists pass from the other starts and from all ones.
- ``mutants``: 15 of 30 and 13 of 20. The slice's bench ran only the workload.
- ``record``: ``runs/signoff.csv`` had no row for the slice.

Fixes
-----

- The memories' grid has M5 straps of its own over each memory, every 1.44 um, which join the
  memory's M4 rails to the core's M6 straps (commit 926d003). The drop fell to 5.66 mV (0.81%) on
  VDD and 6.38 mV (0.91%) on VSS, still at the memories (``--only power,ir``). The slice still
  routes with no violation, at +19.4 ps in the flow.
- The slice's bench now takes the twelve runs of the top's bench (commit b3c4d40). Its mutants
  rose to 22 of 30 and 14 of 20 (``--only design,bench,mutants``); the eight survivors need tests
  that reach slice 0, where the mutant is placed. The run record of the mutants says which.
- The gate-level runs from a random start are not fixed: the assertions of the top's RTL would
  need a condition that holds only once the synchronized reset has acted, and every register that
  could carry it starts random. The run stays failing and is listed.
- The next whole run will be recorded with ``--record``.
