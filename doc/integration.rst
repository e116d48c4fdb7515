Lovage-LSQ integration notes
============================

Lovage-LSQ is the load-store queue of one core, a hardened ``lsq_top`` that holds four copies of the
hardened ``lsq_slice``. These notes are for the engineer who places it in the core. The figures
are those of the layout of the run record "Top: output cones and scan hops" (files of commit
9a47538), unless a figure names another run. It is built from the RTL with the port mends, the
report turn, the entry choice after the register, the violation unit's two mends and the input
logic of that record, by the flow of layout K of the run record "Top: closure by class, second
round" with that record's placement: the west outputs' cones and the port clock gates' enable
logic held beside their pins, buffers above the south row's scan pins and a denser scan-enable
tree. Its route and ECO stages read the port budgets on extracted wires, and the ECO stage gives
the cells of paths with under 20 ps of setup slack their SLVT flavour, keeps the flavour of cells
with little hold slack, and puts back the port buffers that the repairs removed where their paths
keep 40 ps. Its outline, floorplan and power grid are those of layout J. The block is not signed
off. The open items at the end list each miss with its figure.

Outline and notch
-----------------

The top is a 576.72 x 288.36 um rectangle with a notch in its south-east corner for the data TLB.
The notch is 192.24 um wide and 115.29 um high, so it runs from x = 384.48 um to the east edge and
from the south edge up to y = 115.29 um. Nothing of ours lies in the notch. A placement blockage
covers it with a margin, and obstructions cover it on every routing layer. On M5 the obstruction
stops two tracks (0.096 um) short of the notch's north edge, where the TLB's pins meet ours.

Inside the outline, the four slices (170.48 x 106.92 um each, all R0) form a 2 x 2 cluster against
the west and south edges, with channels of 11.97 um and 11.74 um between them. A band of top logic,
60.17 um high, runs above the cluster from y = 227.11 um, and joins the NE block above the notch.
The committed-store buffer's two memories stand in the NE block. Both outlines were fixed at RTL
freeze (Lovage-LSQ plan, section Outlines and RTL freeze).

=============  ================  ===============
instance       lower-left, um    orientation
=============  ================  ===============
``u_slice0``   1.152, 120.192    R0
``u_slice1``   183.600, 120.192  R0
``u_slice2``   1.152, 1.536      R0
``u_slice3``   183.600, 1.536    R0
=============  ================  ===============

Signal routing uses M1 to M7 at the top and M1 to M6 inside the slices. M8 and M9 carry only the
power mesh. The top routes over a slice on M7 alone.

Pins
----

Each interface stands on the edge that faces its neighbour. The table gives the pins of this
layout as its final DEF places them, with their span along the edge.

=======================================  =====  ==========================  ============  ====
interface                                edge   span, um                    layers        pins
=======================================  =====  ==========================  ============  ====
dispatch (``dispatch_``)                 west   y 245.96 to 274.86          M4, M6        91
store data (``store_data_``)             west   y 229.74 to 257.68          M4, M6        282
commit (``commit_``)                     west   y 250.67 to 262.67          M4, M6        26
flush (``flush_``)                       west   y 257.96 to 268.05          M4, M6        26
violations and traps (``violation_``)    west   y 258.06 to 265.07          M4, M6        33
ring (``ring_in_``, ``ring_out_``)       west   y 277.93 to 281.10          M4, M6        34
clocks and resets                        west   y 250.48 to 279.08          M4, M6        4
scan inputs, enables, ``scan_out[8]``    west   y 227.15 to 286.22          M4, M6        12
load addresses (``load_addr_``)          notch  x 386.46 to 480.35          M5            158
store addresses (``store_addr_``)        notch  x 480.97 to 573.66          M5            156
forwarding results (``forward_``)        east   y 241.16 to 284.36          M4, M6        334
drain (``drain_``)                       east   y 183.56 to 285.07          M4, M6        191
line snoops (``snoop_``)                 north  x 428.08 to 448.72          M5, M7        40
``scan_out[0]`` to ``scan_out[7]``       north  x 91.12 to 523.45           M5            8
=======================================  =====  ==========================  ============  ====

The west pins lie at the band's west end, above the cluster. The TLB's address pins stand on the
notch's north edge (y = 115.33 um at their centre), in name order, one every few M5 tracks. The
notch's west edge faces the cluster and has no pins. The forwarding results and the drain stand on
the east edge above the notch. The core chains' scan outputs stand on the north edge, each above
the last flop of its chain, because in the functional mode they keep the budget of any other port.
The placement of every pin is redone by the floorplan and placement stages, so a later layout can
move them within these edges.

Against layout J, 1,066 of the 1,395 signal pins moved, each along its own edge and on the layers
of its interface. The TLB's address pins and the scan inputs did not move. Both clock pins and
``core_rst_n`` moved from M6 to M4 and ``ring_rst_n`` from M4 to M6. The ring's pins moved up the
west edge from y 253.46 to 258.45 um on layout J.

Port budgets
------------

Each budget is the neighbour's share of a flop-to-flop path. It is counted from the mean clock
arrival at our registers, which the constraints compute when they are read, and holds for inputs
and outputs alike. Minimum delays are 0, so a neighbour's data must not change before that mean
arrival. The limits are those of the functional and shift constraints and of the sign-off limits
of the top.

=============================================  =========================  ============  ===========
ports                                          neighbour                  func          shift
=============================================  =========================  ============  ===========
``dispatch_``, ``store_data_``, ``commit_``,   rename and reorder         460 ps        4.0 ns
``flush_``, ``violation_``                     buffer, far
``load_addr_``, ``store_addr_``                data TLB, in the notch     370 ps        4.0 ns
``forward_``, ``drain_``                       L1D, adjacent              400 ps        4.0 ns
``snoop_``                                     fabric                     500 ps        4.0 ns
``ring_in_``, ``ring_out_``                    ring, on ``ring_clk``      4.5 ns        4.5 ns
``scan_in[7:0]``, ``scan_out[7:0]``            tester, on ``core_clk``    500 ps        4.0 ns
``scan_in[8]``, ``scan_out[8]``                tester, on ``ring_clk``    500 ps        4.0 ns
``core_rst_n``, ``ring_rst_n``                 reset sources              914.286 ps    914.286 ps
=============================================  =========================  ============  ===========

The reset pins meet only two-flop synchronizers, so they take a maximum delay of one core period
in place of a budget, and have no hold requirement. The constraints assume that every input is
driven by a BUFx2_ASAP7_75t_L (a BUFx8_ASAP7_75t_L on the clocks) and that every output drives
5 fF. The ring inputs have no ready, and the ring and its words run on ``ring_clk`` alone.

Inside the block, each slice's constraints give the top a share of every path across the slice
boundary, counted in the same way from the slice's mean clock arrival. The top's layout must keep
within these shares, and this layout was built with them. They were derived from the routed top of
layout J (run record "Top: closure by class, second round"). The minimum is the top's hold share,
so the top's data must not change before that time after the slice's mean clock arrival.

===========================================  ============  =======  ===========  ===========
slice ports                                  func, max     min      shift, max   shift, min
===========================================  ============  =======  ===========  ===========
the other inputs of the allocation, load,    700 ps        100 ps   4.0 ns       100 ps
store address, store data, ordering search,
commit, flush and transfer ports
``load_valid``, ``store_valid``,             560 ps        100 ps   4.0 ns       100 ps
``data_valid``, ``order_valid``
the outputs of forwarding, search results,   650 ps        0        4.0 ns       0
freed entries, transfer results and store
data reads
``core_reset``, ``slice_id``, ``scan_in``    300 ps        0        4.0 ns       0
``scan_out``                                 300 ps        0        4.0 ns       0
===========================================  ============  =======  ===========  ===========

The four valid inputs enable the clock gates of the slice's input registers. A gate's clock arrives
about 200 ps before the registers' mean, so these inputs have a smaller share. The slice assumes a
BUFx2_ASAP7_75t_L on every input and drives 40 fF on every output in both modes. The slice's
sign-off limits differ from its constraints on the test and reset ports. They give ``scan_out``
250 ps, and the reset, slice number and scan inputs a minimum of 100 ps in both modes.

Clocks
------

Both clocks enter on the west edge on M4. ``core_clk`` runs at 1093.75 MHz (914.286 ps) and
clocks every unit but the ring node. ``ring_clk`` runs at 100 MHz, asynchronous to it, and clocks
the ring node and the ring side of the configuration copy. Their only crossings are the
configuration and error-count handshakes through two-flop synchronizers.

============  ================  =====  ============  ===========
pin           position, um      layer  period        uncertainty
============  ================  =====  ============  ===========
``core_clk``  x 0, y 250.476    M4     914.286 ps    setup 27 ps, hold 10 ps
``ring_clk``  x 0, y 279.084    M4     10 ns         setup 27 ps, hold 10 ps
============  ================  =====  ============  ===========

The insertion delay to balance against comes from the clock report (``make clock-report``) on
this layout. It is the late arrival of the rising edge
after our clock pin, in the functional mode with the grade's derates and extracted parasitics.
The slices' registers are reached through the slices' own clock pins. Their row adds each pin's
arrival to the slice's own insertion delay, timed alone, so it is an estimate.

=========================================  =============================  =============================
clock pins                                 SS, mean (earliest to latest)  FF, mean (earliest to latest)
=========================================  =============================  =============================
``core_clk``, the top's 19,766 registers   533.5 ps (506.4 to 648.4)      332.5 ps (315.1 to 386.4)
``core_clk``, the four slices' clock pins  212.1 ps (163.9 to 266.6)      141.3 ps (106.3 to 182.2)
``core_clk``, the slices' registers        486.1 to 630.6 ps              293.4 to 395.3 ps
``ring_clk``, the 196 ring registers       100.4 ps (99.9 to 101.2)       59.7 ps (58.5 to 60.7)
=========================================  =============================  =============================

The top's row counts the clock pins of its registers and of the buffer memories, and the port
registers are among them. The core's clock tree should therefore reach our pin about 533 ps at SS
(333 ps at FF) before it reaches the neighbours' registers, so that the budgets above hold as
counted.

The clock report also gives the clock-layer share, which meets the grade at both levels. Of the
clock nets above the leaf level, 96.4% of the slice's 14,437 um lie on M5-M6, and 96.2% of the
top's 38,819 um on M6-M7.

Resets
------

Each reset pin is active low and asynchronous in assertion. Each is synchronized in its own domain
by two flops and then used as a synchronous reset. The logic of a domain is in reset from the
second rising edge after its pin falls to the second rising edge after it rises, and the pin must
stay low for at least three cycles of its clock. ``scan_mode`` holds both synchronized resets
inactive. Every clock gate is open while its domain is in reset, so gated entries are cleared too.

==============  ==========  ======================================================================
pin             clock       what it resets
==============  ==========  ======================================================================
``core_rst_n``  core_clk    every queue, the result FIFOs, the ordering queue and the
                            committed-store buffer, in the top and in all four slices
``ring_rst_n``  ring_clk    the ring node and its registers, and through a second synchronizer on
                            ``core_clk`` the core-side copies of the configuration
==============  ==========  ======================================================================

A core reset alone keeps the configuration, and nothing accepted before it is drained afterwards.
A ring reset alone returns the load and store limits, write-combining, the parity inject bits and
the error count to their defaults while traffic continues.

We read the following in the RTL of the top. The ready and valid outputs come from flops that take
the synchronizer's output directly, so they close at the edge that puts the logic into reset and
open at the edge that takes it out. By the interface specification (Lovage-LSQ interface, section
Clocks, resets and test), the ready outputs fall at the third rising edge after the pin falls, and
the first transfer can be accepted at the fourth rising edge after the pin rises.

=======================================================  ==========================================
port                                                     while its logic is in reset
=======================================================  ==========================================
``dispatch_ready``, ``commit_ready``, ``flush_ready``    low, no dispatch, commit or flush transfers
``load_addr_ready``, ``store_addr_ready``                low, no address transfers
``store_data_ready``                                     low, no data transfers
``snoop_ready``                                          low, no snoop transfers
``forward_valid``, ``violation_valid``, ``drain_valid``  low, nothing is offered
``forward_ready``, ``violation_ready``, ``drain_ready``  not read while the matching valid is low
``ring_out_valid``                                       low from the edge that puts the ring into reset
``ring_in_valid``, ``ring_in_data``                      a word that arrives in a ring reset is
                                                         neither executed nor passed on
=======================================================  ==========================================

The own reset check (``make check-reset``) holds ``lsq_top`` in reset with idle inputs and finds
every control output known in and after reset.

Scan
----

Full scan uses SDFHx1 flops, swapped in after the floorplan and stitched by place after the first
global placement. Each clock domain has its own chains and no chain ends on a synchronizer's first
stage. Each slice has eight chains on ``core_clk``. At the top, core chain ``k`` enters at
``scan_in[k]`` on the west edge, runs through chain ``k`` of slices 0, 1, 3 and 2 in turn, then
through the top's own flops of that chain, and leaves at ``scan_out[k]`` on the north edge. Chain 8
runs through the top's 196 flops on ``ring_clk``, from and to the west edge.

========  ==========  ==========================  ============  ========
chain     clock       flops (slices plus top)     length        polarity
========  ==========  ==========================  ============  ========
0, 4, 6   core_clk    4 x 1,318 + 2,470           7,742         straight
1, 3      core_clk    4 x 1,318 + 2,471           7,743         inverted
2         core_clk    4 x 1,319 + 2,470           7,746         straight
5, 7      core_clk    4 x 1,319 + 2,471           7,747         inverted
8         ring_clk    196                         196           straight
========  ==========  ==========================  ============  ========

These are the lengths and polarities that the own scan shift check measured on this layout (run
record "Top: output cones and scan hops", section Own checks), 62,148 scan flops in all, every
chain with no wrong bit. Each scan pin of the south-row slices, which open into the middle channel,
has a buffer in the band straight above it, so the chains leave and enter those slices over the
north row. Every stage has only an inverted output, so a chain of odd length
inverts.

In the shift mode both clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are 1, every clock gate
is open, and every port has 4.0 ns (the ring 4.5 ns). ``scan_en`` has a buffer tree of its own,
built by place, with a BUFx16f root at the pin, BUFx12f branches, a BUFx12f branch beside each
slice's scan enable pin and BUFx4f leaves of at most 12 loads. Every net above the leaves has a
BUFx12f repeater every 40 um, 96 in all on this layout, and later repair leaves every net of the tree
as built (run records "Top: closure by class, second round" and "Top: output cones and scan
hops").

Power
-----

The top's grid has M1 and M2 rails and M5 and M6 straps (every 7.2 um and 10.8 um) over its own
rows, and M7 straps every 21.6 um across the die. Over each row of slices, pairs of M7 straps join
the slices' M6 power pins to M8, every 5.4 um over the south row and every 21.6 um over the north
row, where M7 is also the south row's way to the band. The buffer memories have grids of their
own. Above these lies an M8/M9 mesh, 0.85 um straps every 2.7 um on M8 and 0.48 um straps
every 1.08 um on M9, with the power pins on M9.

The drop analysis assumes flip-chip bumps on a 40 um grid from 20 um inside the die's corner, VDD
and VSS alternating like a chequerboard, and none over the notch. That gives 42 VDD and 41 VSS
bumps. Each bump's 16 um pad feeds the M9 straps of its rail under it, 630 VDD and 597 VSS feed
points in all (``make bumps`` writes them from the top's floorplan). The core's bump map must put
its bumps of each rail over our M9 straps of the same rail, or the drop must be analysed again
with its own feed points.

The requirement allows a static drop of 3% per rail. Because the drops of the two levels add, we
share it as 1.0% in the slice and 2.0% at the top, which the sign-off limits of each level hold.

These are the figures of the whole runs of both levels on this layout (run record "Top: output
cones and scan hops"), the top's made with the slice's own report. The top's run did not finish:
its VDD analysis had reported, its VSS analysis had not run.

=====  ===========  ==============  ==============  ========================================================
level  limit        VDD             VSS             run
=====  ===========  ==============  ==============  ========================================================
slice  1.0%         0.81%           0.91%           slice whole run, "Top: output cones and scan hops"
top    2.0%         1.56%           not run         top whole run, same record
sum    3.0%         2.37%           not judged
=====  ===========  ==============  ==============  ========================================================

The top's analysis of that run counts each slice at 63.67 mW (the slice's own run) and feeds it at
the middle of each of its 20 M6 power pins. The run's power check passed, but the run stopped
before it wrote its figures, so the whole block's power on this layout is not stated here; on
the layout before it drew 330.1 mW at TT on the workload run, of which the slices draw four times
63.67 mW.

Threshold mix
-------------

The own Vt check on this layout (run record "Top: output cones and scan hops", section Own checks)
counts standard cells at each level, with tap, fill and decap cells left out. The whole block's
row adds four slices to the top. The requirement allows at most 32% SLVT, with LVT unrestricted.

===============  =======  =======  =======  =======  ======
level            cells    LVT      RVT      SLVT     SLVT
===============  =======  =======  =======  =======  ======
slice (each)     91,493   13,130   70,027   8,336    9.1%
top              135,902  15,747   103,929  16,226   11.9%
whole block      501,874  68,267   384,037  49,570   9.9%
===============  =======  =======  =======  =======  ======

Views
-----

The hand-off views target, ``make handoff``, writes one folder a level under ``build/handoff``
with the final database and DEF, the merged GDS, the LEF, the netlist with and without supply pins,
the SPEF, the Liberty views at SS, TT and FF (one corner a session) and each mode's constraints at
each corner, as the timer read them after the clock tree. Its manifest lists every file with its
digest and the stage or script that wrote it, the commit it was built from, and whether each
netlist is proved equal to the RTL. Its notes name the estimates behind the views. It wrote 32
views on the build of the layout before this one, and was not run again on this layout. The views
were checked as follows.

- The slice's LEF is that of its abstract stage. The slice's Liberty views at SS, TT and FF are
  written from the routed, filled and extracted slice, one corner a session, with the slice's own
  constraints less their driving cells (``make views-slice``). The top's layout and sign-off read
  them. The hand-off writes its own Liberty views of both levels in the same way, the top's with
  the slice's view of the same corner.
- The top's LEF is written from its final database, and the hand-off checks it against that
  database.
- Both final netlists are proved equal to the RTL in the whole sign-off runs of this layout; the
  hand-off's manifest records the proofs of ``make equiv-slice`` and ``make equiv-top`` when it is
  made.
- Flat timing across the levels (``make check-flat``) reads both final netlists with their own
  SPEF, the slice's under each copy, and then the constraints. On this layout it read -9.3 ps of
  setup at SS, on the input ``flush_valid`` into ``u_west_port.report_pop``, and +7.3 ps of hold at
  FF. The top's own timing with the slices' views read +1.7 ps and +5.9 ps at the final stage, and
  +1.7 ps and +6.8 ps in its whole sign-off run (run record "Top: output cones and scan hops").
- The GDS is merged from the final DEF with the cells', memories' and slices' layouts. The slice's
  whole sign-off run passed, DRC deck and LVS included, and so did the top's DRC deck and LVS in its
  whole run on this layout (run record "Top: output cones and scan hops").
- The hand-off's SPEF is extracted again from each level's final database. The kit has one set of
  extraction rules, so one SPEF serves every corner. It is not byte-equal to the final stage's own
  extraction.

Grade set-up
------------

``make grade`` runs ``flow/grade/make_grade.tcl``, which reads the installed kit and writes
``flow/grade/grade.tcl``. CI builds it again and compares it with the committed file. The script
reads:

- the standard cells' NLDM Liberty of each threshold flavour at SS, TT and FF, for their time
  unit, the nominal voltage and temperature, and their tightest maximum transition,
- the Liberty of the kit's register-file macros, which have a typical view only, for their
  operating conditions and maximum transition,
- the technology LEF, to make sure that the clock layers are routing layers.

It fails if the kit lacks a view, if a file is not in ps, or if a clock layer is not a routing
layer. The file it writes sets the early and late derates by the corner's role (OCV of 5%, the
end-of-life 8% late at SS, the capture clock 4% late at FF), gives the typical-only macros 10% in
place of the 5% of OCV, sets the transition limits to 60 ps on clock paths and 120 ps on data (or
the kit's own, if lower), and names the clock layers and their 90% share for our two levels.

At chip level the grade applies to every block. The chip's constraints source the same generated
file after they create their clocks, with the environment variable ``SIGNOFF_ROLE`` set to the
corner's role (``slow``, ``typical`` or ``fast``, ``slow`` when unset). Because the derates carry
no object list, they apply to every cell that the chip's timing loads, and the macro derates to
every loaded register-file macro of the kit that has a typical view only. Our constraints source
the file by its path in this repository, which the chip's constraints must adjust. The clock-layer
settings name only ``lsq_slice`` and ``lsq_top``, and only our clock report reads them.

Estimates
---------

The following figures rest on estimates, and we mark them so.

- The register-file macros (32x46 in the slices, 64x64 in the buffer) have only a typical view.
  Every path through them at SS and FF is timed with that view and the derates of the grade.
- The macros' power is taken at 1.5 mW per 32x46 and 2.5 mW per 64x64, as the requirements state,
  in the power and drop analyses.
- The top is timed with the slices' Liberty views, not with their netlists. Flat timing across
  both netlists is our check on that, and its figures are among the open items.
- The insertion delay at the slices' registers, seen from the top, is the sum of two separate
  timings.
- The drop analysis assumes the bump grid above, and feeds each slice's current at its pins.
- The power figures come from one workload run at TT.

Open items
----------

Each item is listed in the sign-off command's pending list or in the README (Lovage-LSQ, section
Status). The block is not signed off. The sign-off figures come from the top's whole run on this
layout (run record "Top: output cones and scan hops"), made with the slice's own report. The run did not finish: it had passed 20 checks,
slack, drc and lvs among them, and left electrical open, and the audits of constraints and
exceptions, the VSS drop and the levels, goals and record checks had not reported; it must be
made again.

====================================  ==============================================================  ==============================================
item                                  figure                                                          run
====================================  ==============================================================  ==============================================
top slew                              876 pins over 120 ps at SS, the worst 0.317 ns at the           whole run, "Top: output cones and scan hops"
                                      scan-enable pins of the port stage's clock gates; 713 of the
                                      rest at the ends of the wires over the north row
ports without a buffer                5 ports (13 on the layout before): three whose paths keep       whole run, same record
                                      under 40 ps of setup, and two scan inputs that meet slice 0's
                                      pins directly
flat timing across the levels         -9.3 ps of setup at SS, on the input ``flush_valid`` into       own checks, same record
                                      ``report_pop``, 11 ps worse than the top's own timing; hold
                                      met (+7.3 ps at FF)
slices' clock arrivals                the slices' registers at 449.8 to 560.7 ps at SS against 484.6  probe of the flat timing, same record
                                      ps at the top's registers (midway between early and late)
top insertion delay                   not reduced, 533.5 ps mean at SS at the top's registers         clock report on this layout
sustained rate                        1.969 loads, 1.952 store addresses and 1.952 store data a       the sign-off command's bench on the RTL
                                      cycle against 1.98, and 0.806 ordering searches a cycle
                                      against 0.98
mutant survivors                      top 17, 91 and 99 (99 proved equal by an open miter); slice 14  whole runs of both levels
whole sign-off                        ``make signoff`` has not run end to end as one target
====================================  ==============================================================  ==============================================

The throughput misses are the RTL's and stand for any layout. The ordering-queue change that would
lift the search rate was reviewed and has not entered the RTL (Lovage-LSQ design review, section
Proposed ordering-queue change).
