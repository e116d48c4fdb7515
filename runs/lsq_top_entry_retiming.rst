Top: entry choice after the register
====================================

The report-turn mend (commit d9868f3) changes only ``lsq_violation``, but the top laid out again
from it with the flow of commit 9f3b052 missed setup at SS by 59.6 ps in the flow, against 34.1 ps
on the layout of the port mends and 23.4 ps on layout K. The worst paths were input ports through
logic inside their budget: ``dispatch_thread`` through the west port's entry choice into
``store_entry_q``, ``store_addr_*`` and ``load_addr_*`` through the same-edge compare into
``u_port_stage.retry_q``, and ``dispatch_op_store`` through the counts. On every layout since K
these classes moved by 30 to 60 ps from one run to the next, so we took them out of the input
budget in the RTL, cycle for cycle as before, and laid the top out again with the committed flow.

Cause
-----

An input path launches at the late arrival of the register that the budgets count from and is
captured at the early arrival of its own register. With the grade's derates (cell delay x1.134
late, x0.95 early at SS) on some 480 ps of tree that the two do not share, the capture sees its
clock about 100 ps before the launch::

    -61.1  dispatch_thread[1] -> u_west_port.load_entry_q[15]$_DFF_P_/D
           reference u_forward_merge.pipe[0].slot[5].entry_q[63]/CLK at 499.1 ps (late),
           capture clock 400.0 ps (early); port buffer, the ready select (OR2, AOI21, AO331),
           the dispatch AND, four buffers of its fanout to every entry bit, the entry mux

Of the 454 ps that the dispatch budget leaves, this takes about 130 ps with the uncertainty and
the setup time, so the 330 ps left must hold the ready select, a fanout to about 70 entry bits
and the mux. The routed tree's mid arrivals of these registers lay within 10 ps of the reference
(471.8 against 472.9 ps on the first extraction), so the miss is the derates' and not skew.

RTL changes
-----------

- ``lsq_west_port``: each of the four slots keeps both offers in registers, the one that follows
  a dispatch at this edge and the one that follows none, and a plain register of the dispatch
  chooses between them after the edge. The dispatch inputs now meet one register each. The
  load and store counts are taken from the captured group (``dispatch_op_valid_q``,
  ``dispatch_op_store_q``), so no input reaches an adder.
- ``lsq_port_stage``: the same-edge compare of a store and a younger load runs on the port
  registers, which hold both transfers from the edge at which they were taken, and feeds the
  forwarding merge's carry register directly.

The outputs are as before at every edge: the bench passes its twelve runs on each change, and the
final netlist is proved equal to the RTL.

Layouts
-------

Figures are the flow's at SS, on extracted wires after the route stage's repair rounds and after
the ECO and final stages; all from synthesis, eight threads. A, B, C and E2 to E5, E7 and E10
carried trial edits of the flow that are not in it: the output registers held beside their pins
(``flow/trials/port_register_anchor.tcl``, for every unit in A and B and for the west port from C
on, with its input registers as well in E2), a 15 ps hold margin on the core inputs
(``set_input_delay -min -15`` in the tree, route and ECO stages, A to E4) and later clocks for
the registers that inputs reach (``flow/trials/input_register_skew.tcl``, E3 and E4).

===  ==================================  ================================  ======  ======  ======================================
#    RTL                                 flow                              routed  final   worst class
===  ==================================  ================================  ======  ======  ======================================
E1   report-turn mend (d9868f3)          committed                         -113.3  -59.6   port stage to slice 2's store chunk
A    d9868f3                             anchors (all units), hold margin  -168.9  -61.1   ``dispatch_thread`` into load entries
C    d9868f3                             anchors (west port), hold margin  -104.3  -42.6   dispatch group register into entries
E2   d9868f3                             C, input registers anchored too   -129.6  -89.7   ``dispatch_op_store`` into the counts
E3   counts from the group               C and input register skew         -130.3  -125.3  inputs into the port registers
E4   counts from the group               hold margin and input skew        -111.2  -115.1  inputs into the port registers
E5   counts from the group               anchors (west port)               -54.2   -40.6   ``dispatch_thread`` into store entries
E6   counts from the group               committed                         -153.3  -80.6   slice 2's copies into a merge column
E7   offers after the register           anchors (west port)               -104.3  -68.2   ``flush_valid`` into a data port
E8   offers after the register           committed                         -110.1  -49.6   port stage to slice 2's load chunk
E9   compare on the registers (4ebc09b)  committed                         -8.2    +2.0    none failing
E10  compare on the registers            anchors (west port)               -144.0  -128.1  ``flush_valid`` into a data port
===  ==================================  ================================  ======  ======  ======================================

- The input register skew made things worse: the later capture clocks broke hold on the same
  inputs by up to 60 ps, and the delay cells that the hold repair added sat on their setup
  paths.
- Holding the west port's output registers at their pins took the entry registers from 200 um
  away to the pins and ended the dispatch class on C and E5, but moved the entry choice's other
  inputs the same distance, and with the offers after the register it gained nothing.
- With each RTL change the class it aimed at left the worst paths (the entry choice from E7, the
  compare at E9). What remained varied by 40 to 80 ps between runs of equal flow: slice 2's
  broadcast and copies, and ``flush_valid`` into the data ports, which see a flush at once by
  design. E9's figure is therefore not a margin.

Layout E9 is the one in this commit. Its flow figures: placement +14.6 ps (overflow 423 tracks),
global route -446.5 ps (overflow 638), routed and extracted -8.2 ps with +17.9 ps of SS hold; the
ECO stage read -33.8 ps on its own extraction and swapped 10 cells to SLVT; the final stage read
+2.0 ps of setup and TNS 0 at SS, +11.0 ps of hold at SS and +3.1 ps at FF, with 0 router
violations.

ECO margin
----------

The sign-off command's slack and electrical checks on E9 (``signoff run ... --only
slack,electrical``, 38 minutes) read less than the final stage::

    fail setup/func/SS: -0.010023 ns (at least 0), u_slice2/copy_data[16] to
         u_forward_merge.pipe[0].column_first[0]$_DFF_P_/D; 3 of 43267 endpoints miss, by
         0.01448 ns in all

The final stage had +5.5 ps on that path. Of the 15.5 ps between them, 18.2 ps lie on the hop
buffer whose input the slice's output drives over the north row (145.5 ps in the flow, 163.7 ps at
sign-off, with the M7 wire's delay). The ECO stage's threshold swap therefore now treats a path
with under 20 ps at SS as failing (commit cae2af4). On the routed E9 it swapped 411 cells to
SLVT in two passes and kept 46 for hold; it can add no wire, so the routed database stays as it
was.

==========================================  ===========  ===========  ===========
E9                                          setup SS     hold SS      hold FF
==========================================  ===========  ===========  ===========
ECO stage, swap below 0 ps (10 cells)       +1.0 ps      +10.0 ps     -2.8 ps
ECO stage, swap below 20 ps (411 cells)     +4.6 ps      +10.0 ps     -2.8 ps
final stage, swap below 0 ps                +2.0 ps      +11.0 ps     +3.1 ps
final stage, swap below 20 ps               +6.0 ps      +11.0 ps     +3.1 ps
sign-off, swap below 0 ps                   -10.0 ps     +16.9 ps     +5.8 ps
sign-off, swap below 20 ps (whole run)      +4.3 ps      +16.9 ps     +5.8 ps
==========================================  ===========  ===========  ===========

The whole run was made from a working copy whose ECO stage also let the hop buffers, kept from
repair, change flavour; the committed stage has no such exception and gives the same routed
database (equal sha256 of the ECO and final DEFs), since no hop buffer in the swap was kept from
repair.

Flat timing across the levels (``make checks-all``) on this layout reads -23.6 ps of setup at SS,
on ``u_west_port.store_kept_q[20]`` to the output ``dispatch_store_entry[18]``, and +1.9 ps of
hold at FF; layout K read -27.7 ps and -2.5 ps there. The flat check counts the output budget from
the mean arrival of every register, the slices' included, which lies earlier than the top's own.

Whole sign-off run
------------------

The top's whole run on this layout (``signoff run signoff/lsq_top.toml -j 4 --record``, 144
minutes) was made from a working copy whose build held the slices' views and GDS but not the
slice's own sign-off report::

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants, crossings,
          power, placement, parasitics, slack, corners, lvs, grid, constrained, clocks,
          exceptions, sdc, drc, ir, macros, routing
    OPEN  electrical (1,088 slew pins at SS, worst 0.35 ns; 16 ports with no buffer), goals
    FAIL  levels: lsq_slice: no run of its own has judged this GDS
    SIGNOFF FAIL lsq_top (not signed off): 26 passed; failed: levels; open: electrical, goals

Setup at SS read +4.265 ps and hold at FF +5.8 ps. Without the slice's report the run took the
slices' power as nothing, so its power (74.57 mW, which it recorded in ``runs/signoff.csv``) and
its passing drop are the top's alone and say nothing of the whole block. A levels check run alone
afterwards on the main build found the slice's report of the last session stale, as it names the
top's changed RTL among its inputs, so the slice's whole run was made again (``signoff run
signoff/lsq_slice.toml -j 6 --record``, 32 minutes): SIGNOFF PASS, 28 checks, +22.6 ps of setup,
+8.4 ps of hold and 63.67 mW, as before. The top's levels check run alone after it passes
(``--only levels``). The top's power and ir checks were not run again with the slice's report,
and the top is not signed off.
