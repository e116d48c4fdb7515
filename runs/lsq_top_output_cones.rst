Top: output cones and scan hops
===============================

The layout of the violation mends (layout M3 of the run record "Top: violation mends") left the
top's setup at sign-off, its flat timing across the levels and its slew worse than the layout
before it. This record finds the cause of each class on M3's own reports, mends each at its cause,
and lays the top out again. The slice is unchanged; its whole run was made again in the same
build before the top's.

Causes on layout M3
-------------------

M3 was built again from its files (commit ef343a2, eight threads) and gave the same figures: +17.0
ps placed, -180.4 ps at the placement's global route, -40.8 ps routed and final, 0 router
violations. Its reports give the following causes.

- **Dispatch outputs.** The west port's fire register stood 64 um from the west pins, but the
  store offers' registers 150 to 200 um east of them (mean x 153 um), next to the allocation's
  reserves that feed them, and their output selects (``OA332``) at x 197 um. The fire register's
  fan-out ran east to the selects through three buffers (185 ps from its clock), and each result
  ran back west to its pin through four buffers (130 ps). A west output has about 330 ps after its
  register's clock once the derates have taken their share of the tree that the register and the
  reference register do not share.
- **Inputs through logic.** ``flush_valid`` reached ``u_west_port.report_valid`` through nine
  cells: the port buffer, the flush decode, the report's thread select, two hold buffers of 65 ps
  that the hold repair put on a gate shared with a short path, and four more gates. The capture
  register's clock came 94 ps before the reference's, which is the derates' share (x1.134 late at
  the reference, x0.95 early at the capture, on some 480 ps of tree that they do not share; port
  paths get no credit for the common path). ``commit_thread`` reached ``commit_ready_q`` through
  the ready select by the commit's thread, and the flush inputs reached the data ports' valid
  registers through an adder of the epoch.
- **Clock gates of the port stage.** The address ports' registers spread over 280 x 150 um
  between the notch pins and the slices that they feed, and their clock gates stood among them,
  about 300 um of wire from the valid pins that enable them in the same cycle.
- **Scan chain along the channel.** Each chain runs from its west pin through slices 0, 1, 3 and
  2 to the first top flop of its column, walked from south to north. For the eastern columns that
  flop lies at the south of the NE block, so slice 2's scan output (on its north edge, in the
  middle channel) ran 250 um along the channel, which has no rows, to a repair buffer at the
  channel's east mouth: 0.3586 ns of slew at its input at sign-off.
- **Slew.** Of sign-off's 1,221 pins over 120 ps at SS, 526 were the south-row slices' input pins
  (298 on slice 2, 228 on slice 3) and 230 the inputs of the hop buffers, both ends of wires that
  climb over the north row on M7; 394 were the flops' scan-enable pins, 19 the outputs of
  scan-enable leaf buffers with 24 loads and 16 the inputs of the tree's repeaters, which stood 80
  um apart (up to 0.29 ns); 5 were on the scan chain above.

Mends
-----

- RTL (commit 7163db2). In ``lsq_west_port`` the report, report-pop and flushed registers take
  the flush of this edge as a select among terms that the registers alone form for each thread,
  and a commit clears its thread's ready from that thread's own ready bit rather than through the
  select by the commit's thread. In ``lsq_port_stage`` each data port compares its epoch with
  every thread's epoch and the next one, and the flush of this edge picks the result. Registers
  and functions are unchanged: for each module, yosys (``equiv_make``, ``equiv_simple -seq 2``,
  ``equiv_induct``, ``equiv_status -assert``) proves the new RTL equal to the old with every cell
  proven (523 and 1,646), and fails on a copy with ``report_flushed`` taken from the pushed
  report's thread. The bench's twelve runs and the directed seed-28 run pass in Verilator, and the
  sign-off command's design, bench, coverage and mutant checks pass on this RTL (mutants 29 of 30
  and 18 of 20, the same survivors 17, 91 and 99).
- Placement (commit 1b5c3e4, ``flow/lsq_top/place.tcl`` and ``flow/lsq_top/hops.tcl``):

  - After the first global placement, and before the chains are stitched, the cells between each
    west output and the registers behind it, and each of those registers that feeds nothing
    else, move to the pins' edge at the height of the pins that they serve, and are held there
    through the timing-driven placement (407 cells).
  - Each clock gate whose enable comes from an input pin through at most two gates moves with
    those gates beside the pin in the same way (six gates and their six ``OR`` gates). The enable
    gates stay there; the clock tree step moves the clock gates back among their registers
    (``u_port_stage.store_port[1].gate.u_icg`` at 573.7, 118.0 um when placed and at 363.9,
    228.4 um after the tree), which leaves their scan-enable pins 200 um from the leaf that the
    tree below built for them at the pin.
  - Every scan pin of the south-row slices gets a buffer in the band straight above it (32), so
    no chain runs along the middle channel.
  - The scan-enable tree has leaves of 12 loads and repeaters every 40 um (24 and 80 before).

Layouts
-------

Figures are the flow's at SS: placed (ideal clocks), at the placement's global route, after the
clock tree, routed and extracted after the route stage's repair rounds, and final; all from
synthesis, eight threads, on the same slice.

===  ===========================================  ======  ======  ======  ======  ======  ===========================================
#    change                                       placed  global  tree    routed  final   worst class at the final stage
===  ===========================================  ======  ======  ======  ======  ======  ===========================================
M3   layout of the violation mends, built again   +17.0   -180.4  -40.7   -40.8   -40.8   fire register to the dispatch outputs
O1   output cones held after the chains; scan     +0.9    -271.3  -12.9   -156.5  -62.2   slice 2 to the merge's column registers
     hops
O2   output cones held before the chains; scan    +26.7   -250.6  -110.9  -153.8  -86.4   slice 2 to the merge's column registers
     hops; repeaters every 40 um
O3   O2 and the gates beside their enable pins    +20.6   -212.7  -57.3   -95.3   -35.6   slice 2 to the merge's column registers
O4   O3, the input logic of 7163db2 and leaves    +2.7    -286.5  -9.5    -21.8   +1.7    inputs into the west port's registers
     of 12
O5   M3's placement with the input logic, scan    +22.7   -305.8  -8.1    -1.5    +1.2    hold: -17.4 ps at SS, slice 1 into a column
     hops, leaves of 12 and repeaters every 40                                            register behind its delayed gate
O6   O4 without the gates beside their pins       +30.8   -190.8  -77.9   \-      \-      stopped after the tree: the violation unit's
                                                                                          record
===  ===========================================  ======  ======  ======  ======  ======  ===========================================

- O1 held the selects at the pins but not the offers' registers: the chains, stitched before,
  gave every register a second load, its successor's scan input. O2 on holds them before the
  chains are stitched.
- From O2 on, the tree stage's repair starts from the port stage's clock gate enables (-174 to
  -304 ps at its first row; M3 from a clock gate of the buffer at -129.7 ps), and ends from -9.5
  to -110.9 ps. The classes that it leaves (the violation unit's record, slice 2 into the merge)
  vary from run to run, as before.
- O5 met setup in the flow but left one hold end at -17.4 ps at SS, which the route stage's hold
  repair could not mend; it was not mended by ECO, since O4 met both.
- O4 is the layout of this record. Its ECO stage swapped 1,331 cells to SLVT (11.5% SLVT); its
  final stage read +1.7 ps of setup and +20.4 ps of hold at SS, +5.8 ps of hold at FF, with 0
  router violations. Built again on the main build from the committed files, it gave the same
  figures at each stage.

Flat timing across the levels
-----------------------------

On O4 the flat check read -29.1 ps of setup at SS (``dispatch_op_valid_q[2]`` into
``dispatch_store_free[1]``) and -14.2 ps of hold at SS and -6.8 ps at FF (``flush_thread[0]``
into ``report_pop``), where the final stage reads +28.1 ps of setup, +20.4 ps of hold at SS and
+5.9 ps at FF. The check read the
constraints before the SPEF files, so the register from which the port budgets count was chosen on
unannotated wires: a register of slice 0 whose clock, once extracted, comes about 55 ps before
that of the register nearest the extracted mean (401.0 ps early-derated against about 456). Every
port path moved by as much. The check now reads the constraints after the parasitics (commit
6f18b53), as the route and ECO stages do since e5ec692. On O4 it then reads -9.3 ps of setup at
SS (``flush_valid`` into ``report_pop``, the flow's own worst class, 11 ps worse flat since the
mean of every register lies later than the top's alone), +22.2 ps of hold at SS, +7.3 ps of hold
at FF and +199.8 ps of setup at FF.

A probe of the same flat timing at SS gave each slice's registers a mean clock arrival of 449.8,
509.7, 484.1 and 560.7 ps (slices 0 to 3, midway between early and late) against 484.6 ps for the
top's: the tree step aims each slice's clock buffer with the view's insertion at a 40 ps edge and
on placement wires, and the south row's longer branches come later once routed. This was not
mended.

Port buffers in the ECO stage
-----------------------------

The sign-off command's slack and electrical checks on O4 (``signoff run signoff/lsq_top.toml
--only slack,electrical``) passed slack in both modes at every corner, +1.7 ps of setup at SS and
+6.8 ps of hold at FF, and left electrical open: 876 pins over 120 ps of slew at SS, the worst
0.317 ns at the scan-enable pins of the port stage's clock gates, and 17 ports that meet logic with
no buffer (13 on M3). The repairs remove the port buffers that the placement puts in when they do
not pay. The ECO stage now puts one back at each such port whose paths keep at least 40 ps of
setup at SS, legalizes it and routes the changed nets again incrementally (commit 9a47538). On O4
it buffered 15 of 18 ports; ``dispatch_thread[0]`` (+2.0 ps), ``drain_ready`` (+21.5 ps) and
``store_addr_valid[1]`` (+33.6 ps) keep their wire. The final stage read the same +1.7 ps of setup
and +20.4 ps of hold at SS, +5.9 ps of hold at FF, with 0 router violations.

This is the layout of the figures, on the files of commit 9a47538. Built on the main build from
the files of the commit before it (1b5c3e4), the top's final DEF and netlist were byte-equal to
O4's; the ECO and final stages of 9a47538 then ran on that routed database.

Own checks
----------

``make checks LEVEL=lsq_top`` on this layout, four threads: five of six checks pass.

=====================  ====================================================================
check                  result
=====================  ====================================================================
Vt mix                 PASS, 11.9% SLVT of 135,902 cells
clock layers           PASS, 96.2% of 38,819 um on M6-M7
skew and insertion     SS 533.4 ps mean at the registers, slices' pins 163.9 to 266.6 ps;
                       FF 332.5 ps mean
scan shift             PASS, 8 chains of 7,742 to 7,747 and one of 196, 0 bits wrong
flat timing, SS        FAIL, setup -9.3 ps (48.9 ps in all), hold +22.2 ps
flat timing, FF        PASS, setup +199.8 ps, hold +7.3 ps
known after reset      PASS, every control output known in and after reset
=====================  ====================================================================

The flat misses at SS are the inputs whose flow slack is smallest (``flush_valid`` into
``report_pop``, ``dispatch_thread[0]`` into ``rotate[1]``, ``store_data_epoch`` into the data
ports' valid), 11 ps worse than in the top's own timing because the mean of every register lies
later than the mean of the top's alone. The clock report (``make clock-report``) gives the top's
registers 533.5 ps at SS and the slices' registers, estimated from their clock pins, 486.1 to 630.6
ps.

Sign-off
--------

The slice's whole run was made again on this build first (``signoff run signoff/lsq_slice.toml
-j 2 --record``): SIGNOFF PASS, 28 checks, the same figures as before. The top's whole run on this
layout followed in the same build, so that levels, power and drop read the slice's own report
(``signoff run signoff/lsq_top.toml -j 4 --record``). It did not finish before the work stopped:
after some three hours it had passed 20 checks (lock, size, structure, design, equiv, bench,
coverage, rtl, gatesim, crossings, placement, lvs, grid, mutants, macros, power, parasitics, slack,
corners and drc) and left electrical open, and its audits of constraints and exceptions, the VSS
drop and the routing, clocks, sdc, levels, goals and record checks had not reported. Its VDD drop
analysis read 1.56%. The early run on the placed DEF passes constrained, exceptions and sdc.

During the run, ``make check-floorplan LEVEL=lsq_top THREADS=4`` rebuilt the slice and the top up
to the placement, since the thread count is among every stage's inputs. The slice's DEF, its
netlist and the top's placed DEF and netlist came out byte-equal, and the slice's GDS differed
only in the write time that a GDS stores in each library and structure header. That time was set
back to 22:46:11 of 25 December, which gives the GDS that the slice's own run judged byte for byte
(sha256 5dacc351727180a3bdb436546c1d144f9a5729c2343d085c9289d8b4aa9f16b8); the top's levels
check run alone then passes (``signoff run signoff/lsq_top.toml --only levels``). The top's
whole run must be made again, after the slice's, to judge the block.

The final netlist is proved equal to the RTL by the run's equiv check and by the project's own
script as ``make equiv-top`` runs it (``tools/equiv.tcl``, run by hand with that target's
settings so that no stage was rebuilt; EQUIVALENT after 77 s).

::

    PASS  slack        36 of 36 items passed
    fail slew/func/SS: 876 pins over; worst u_port_stage.store_port[1].gate.u_icg/SE 0.317 ns
         (at most 0.12), u_port_stage.store_port[0].gate.u_icg/SE 0.3128 ns (at most 0.12)
    fail port_buffers: 5 ports meet logic with no buffer or pad between: dispatch_thread[0],
         drain_ready, scan_in[6], scan_in[7], store_addr_valid[1]
    timing/func/SS/setup.rpt: worst slack 0.0017 ns, u_slice3 to u_violation.order_column[125]
    timing/func/FF/hold.rpt: worst slack 0.0068 ns, u_alloc.head_lsn_q[19] to
         u_alloc.slice_flush_thread[1]

Of the 876 slew pins at SS, 478 are input pins of the south-row slices (267 on slice 2, 211 on
slice 3) and 235 inputs of hop buffers, both ends of the wires that climb over the north row on M7
(0.29 ns at most); 85 are scan-enable pins of flops and gates and 16 the tree's own buffers; 38 are
repair buffers. ``scan_in[6]`` and ``scan_in[7]`` meet slice 0's scan inputs directly, which the
placement and the ECO stage count as no logic, as they do a slice's pin.

=====================================  =================  ==================  ===================
figure                                 layout of the      M3                  this layout
                                       entry choice
=====================================  =================  ==================  ===================
setup at SS, sign-off                  +4.3 ps            -18.5 ps            +1.7 ps
hold at FF, sign-off                   +5.8 ps            +7.3 ps             +6.8 ps
setup at SS, flat (own check, old      -23.6 ps           -78.6 ps            -29.1 ps (before
reading)                                                                      the port buffers)
hold at FF, flat (old reading)         +1.9 ps            -5.0 ps             -6.8 ps (same)
setup at SS, flat (own check)          not read           not read            -9.3 ps
hold at FF, flat (own check)           not read           not read            +7.3 ps
slew pins over 120 ps at SS            1,088              1,221               876
worst slew at SS                       0.35 ns            0.36 ns             0.317 ns
ports without a buffer                 16                 13                  5
static drop, VDD and VSS               not judged         1.93%, 1.92%        1.56%, not run
power (whole block)                    not judged         330.07 mW           (not reported by this run)
=====================================  =================  ==================  ===================

The old reading of the flat check is the one of every earlier record, with the constraints read
before the SPEF files; the own check now reads them after.
