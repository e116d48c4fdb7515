First placement of the slice
============================

The slice was synthesized at N = 48, floorplanned at 56% utilization and placed with
timing-driven global placement, design repair and detailed placement, timed at SS with the
grade's derates, 27 ps of setup uncertainty and ideal clocks (40 ps leaf slew). Clock tree and
routing were not run.

Result
------

=========================  ================================
synthesized cells          55,846 (54,977 without buffers and ties), 9,741 flops
core                       158.8 x 97.7 um, six macros on the north edge
placed cells               71,158, 69% of the core
setup WNS, TNS             +29.1 ps, 0 ps
hold WNS                   -21.2 ps (not repaired before the clock tree)
global route overflow      19 tracks in 19 tiles, all with free tracks
SLVT share                 2.9%
=========================  ================================

The worst paths run from the store queue's match register of edge 3 through the age-matrix
select and the read-port arbitration to the read address of the store-data memories::

    Startpoint: store_queue.load_match_q[50]$_SDFF_PP0_
    Endpoint: store_data.copy[1].bank[0].memory.u_macro
                                 808.1   data arrival time
                      -50.0  837.3   library setup time
                                  29.2   slack (MET)

The next group is the ordering search's per-thread oldest-LSN tree in the load queue
(``load_queue.group_lsn_q`` to ``load_queue.order_lsn``), at +42 ps.

Macro arrangement
-----------------

Two arrangements of the six memories were placed from the same netlist. In the first, bank k of
copy 0 and of copy 1 face each other across an 18 um channel, and the three pairs share the width.
In the second, the three banks of each copy stand together, copy 0 in the west half and copy 1 in
the east half, facing the middle.

=============================  ==========  ==================  ====================
arrangement                    setup WNS   ends under 50 ps    sum under 50 ps
=============================  ==========  ==================  ====================
banks in facing pairs          +6.7 ps     6                   -105 ps
copies grouped                 +14.1 ps    37                  -604 ps
=============================  ==========  ==================  ====================

Grouping the copies shortens the read address of one copy, but the write address and data,
which go to both copies, then cross the slice, and six times as many ends come near the clock.
We keep the facing pairs. The spread of WNS between runs of one arrangement was about 20 ps
(+6.7 and +25.8 ps), so single runs rank arrangements only by the count of near ends.

Not checked
-----------

Hold, clock skew and the macros' clock arrival wait for the clock tree. The early sign-off run
on the placed DEF passed its lock, tap, exception, constraint and SDC checks; slack, electrical
rules and routing were not judged.
