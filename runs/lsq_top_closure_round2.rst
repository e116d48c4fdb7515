Top: closure by class, second round
===================================

This round took up the misses that the first round left (run record "Top: closure by class, first
round", layout J): setup at SS on the broadcast from the NE block to the far slices (class 2) and
from the slices to the answer and merge columns (class 1), the scan enable tree's upper nets
(class 5) and the ports that meet logic with no buffer (class 6). The layouts were built from the
slice's synthesis and the top's floorplan on with the flow's own stages, eight threads; their
figures are the flow's, on extracted wires at the final stage (SS setup with every derate, hold at
SS and FF).

Breakdown
---------

Layout J's failing paths across the slice boundary were read from both sides: the top's flat timing
with the slices' views at each slice pin, and the slice's own timing from each pin to its
register. For an input pin, the top's share is the time from a top register's clock to the pin,
less the slice's mean register clock; the slice's budget gave the top 300 ps of it.

=====================  =============  ==============  ======================================
slice inputs           top's share    top's share     slice, from the pin to its register
(worst of four)        SS, latest     FF, earliest
=====================  =============  ==============  ======================================
store_chunk            764 ps         111 ps          input buffer and three hold cells,
                                                      197 ps at SS, 328 ps to spare
load_chunk             759 ps         50 ps           input buffer, two inverters and two
                                                      hold cells, 220 ps, 281 ps to spare
order_line             739 ps         147 ps          318 ps to spare
data_data              708 ps         63 ps           195 ps to spare
load_ssn               672 ps         30 ps
alloc_load_lsn         394 ps         52 ps
=====================  =============  ==============  ======================================

- Every slice input meets a register, and the slice's input paths were mostly hold cells. Its
  budget set the earliest data at the slice's mean clock, and its capture registers see their clock
  65 ps later than that mean under the grade's early and late derates, so the flow put 70 to 150 ps
  of hold cells on every input. On the routed top the earliest data reach a slice pin at least
  60 ps after that mean at SS and 30 ps at FF, after hundreds of micrometres of wire.
- The outputs leave from registers as well, but through chains of up to five repair buffers to the
  pin (``load_freed``: 390 ps from the register's clock), since their budget of 250 ps left over
  180 ps to spare. The top's share from the pin to its register read up to 680 ps at SS
  (``copy_data`` and ``transfer_chunk`` of slice 2).
- The slices' output nets on the routed top carry 15 fF at the median and 38 fF at the 99th
  percentile, against the slice's assumed 20 fF.
- The scan enable tree's root at the west pin drove its two upper buffers over 282 um and 507 um
  of wire with no repeater: 2.17 ns of slew. The repairs leave a net that is constant in both modes.
- 12 ring inputs meet the ring node's header decoder with no buffer.

Changes
-------

- Slice port budgets (constraints of the slice and its sign-off configuration): the top's share is
  700 ps on the inputs, 560 ps on the valid inputs that enable the input registers' clock gates
  (whose clock arrives about 200 ps before the registers' mean and whose setup is 69 ps), and
  650 ps on the outputs. The top keeps a hold share of 100 ps on every data input, where its wires
  are long or it can add hold cells, so that the slice's input registers need none. Reset, slice
  number and scan ports keep 300 ps and 250 ps. The slice drives 40 fF on every output.
- Scan enable tree (``scan_enable_tree``): each slice's scan enable pin gets a branch buffer of its
  own, every net above the leaves gets repeaters every 80 um (27 on layout K), and every net of
  the tree is kept from later repair.
- Ports: a port that meets logic gets a buffer beside its pin at placement (948 ports on layout K,
  the outputs driven by inverters among them); ports that meet only registers or a slice keep
  their wire.
- Hops: the hop buffers that drive a south-row slice's input pin down over the north row are
  BUFx12f; those that take a slice's output on into the band stay BUFx6f.

Slice
-----

=======================================  ==============  ==============
slice, final layout                      before          after
=======================================  ==============  ==============
flow, SS setup                           +27.8 ps        +5.1 ps
flow, FF hold                            +9.9 ps         +8.5 ps
view, setup at store_chunk[24] (SS)      -96.0 ps        -216.2 ps
view, setup at load_chunk[38] (SS)       -42.1 ps        -203.1 ps
view, setup at load_valid[1] (SS)        -41.4 ps        -49.2 ps
view, clock to copy_data[118] (SS)       448.9 ps        397.1 ps
view, clock to forward_ssn[0] (SS)       470.8 ps        392.8 ps
view, hold at store_chunk[24] (SS)       199.0 ps        296.8 ps
=======================================  ==============  ==============

The view's figures are the first entries of each table (least slew and load). The inputs' setup
fell by 110 to 160 ps and the outputs' clock-to-output by 50 to 80 ps; the hold the top must give
at the pins grew by about 100 ps. A first try with 600 ps for the valid inputs and a hold share of
60 ps failed in the slice flow by 27.7 ps at the clock gates and still placed hold cells on the
inputs, which gave the two figures above.

Layouts
-------

=  ==========================================================  =======  =======  =======  ========
#  layout                                                      tree     routed   SS hold  FF hold
=  ==========================================================  =======  =======  =======  ========
J  first round (commit 5006025)                                -8.3     -128.7   21.1     -0.3
K  slice budgets, scan enable repeaters, port buffers, hops    -73.4    -30.0    18.7     1.3
L  as K, useful skew by slack for every clock gate and         -83.1    -135.8   7.0      3.8
   register at the tree stage
M  as K, the port stage's six clock gates one buffer earlier   -69.7    -134.0   24.6     7.4
P  as K with the ECO stage, BUFx12f SLVT input port buffers    -107.2   -118.9   20.1     -1.2
=  ==========================================================  =======  =======  =======  ========

Setup at SS in ps, at the tree stage (placement wires) and at the final stage (extracted). All
four routed with no router violations. Layout K, with the ECO stage below, is the one in this
commit.

- Layout K: the total negative slack fell from 23.6 ns to 1.65 ns. The failing endpoints fall into
  46 groups, none worse than 30 ps: the broadcast to slice 2 (up to 30 ps), the slices' outputs to
  the merge and answer columns (up to 25 ps), long logic inside the committed-store buffer (up to
  20 ps), and the input ports into the west port (up to 14 ps). At the tree stage the worst paths
  were input ports into the port stage and the west port, which the port buffers lengthened; the
  route stage's repair closed them to 22 ps.
- Layout L gave each clock gate's group, and each register on the ungated tree, half the difference
  of its input and output slack at the tree stage (36 clock pins earlier, 330 later). The slacks at
  the tree stage did not hold after routing: the broadcast from the port stage, the input ports
  into the west port and the answer column all got worse, to -135.8 ps in all.
- Layout M moved only the port stage's clock gates, one buffer up (10 to 23 ps earlier), where
  layout K's routed slacks showed over 500 ps to spare on the inputs. The route stage's repair
  undid its first round, and the broadcast to slice 2 ended at -134 ps. A change of a few
  picoseconds in the tree moved the route stage's outcome by 100 ps, so layout K's figure is not a
  margin; we kept layout K and took both skew changes out.
- Layout P, made after the ECO stage below, gave the input ports that meet logic a BUFx12f SLVT
  buffer in place of BUFx4f, so that repair would not add a second buffer behind it. Slice 2's
  copies into the merge columns then read -118.9 ps, and the inputs into the data ports' valid
  registers -65.9 ps. Like L and M, a small change at placement moved the routed result by about
  100 ps, on other paths than the one it aimed at.

Slew on layout K (the final stage's report at SS): the worst pin is a hop buffer's input at
382 ps, against 2.17 ns at the scan enable tree on layout J. Of the pins over the limit, 261 are
slice pins and 155 hop buffers; 13 are scan enable pins and 9 repair buffers.

ECO stage
---------

Layout K's route stage ended its repair rounds short of the target, and a plain repair on the
routed database (incremental global route, repair, detailed placement and route) made it worse
(-16.3 ps to -21.1 ps), since the rerouted nets moved others. The failing paths were mostly
buffers, many of them LVT and RVT. The new ECO stage (``flow/lsq_top/eco.tcl``, between the route
and final stages) therefore gives every cell on a failing setup path at SS the SLVT flavour of its
master, in up to three passes. The flavours share footprint and pins, so no cell moves and no wire
changes.

=========================================  ============  ============  ========  ========
layout K                                   setup SS      TNS           hold SS   hold FF
=========================================  ============  ============  ========  ========
routed (the ECO stage's extraction)        -30.0 ps      -1,279 ps     14.7 ps   -3.5 ps
after three passes, 1,064 cells to SLVT    -16.3 ps      -123 ps       14.7 ps   -3.5 ps
final stage (filled, extracted)            -23.4 ps      -341 ps       18.7 ps   1.3 ps
=========================================  ============  ============  ========  ========

The ECO stage's count, which takes in the tap cells, reads 9.0% SLVT; the own Vt check, over the
standard cells alone, reads 9.4% (``make checks``). The ECO stage's extraction is the quick one for
timing; the final stage's reads the input paths 7 ps worse. What fails at the final stage is, with
one exception, paths from input ports through logic into the port stage and the west port
(``store_addr_ssn`` to ``retry_q``, ``flush_valid`` to the data ports' ``valid_q``,
``dispatch_thread`` to ``store_entry_q``), whose registers are clocked about 100 ps before the
late mean arrival that the input budgets count from; the exception is slice 2's ``copy_data`` into
a merge column (-12.7 ps).

A useful-skew step in the same stage was tried and left out: each register, or clock gate, that
ended a failing path and had 40 ps more to spare on its outputs got a delay cell ahead of its clock
pin, then hold was mended and the touched nets routed again. With the shift bounded by the hold
slack into the registers, it reached -12.8 ps at the ECO stage's extraction but left hold at
+0.2 ps at SS; without that bound, hold cells on the same registers' inputs lengthened their setup
paths (-55.2 ps); a second round made an output path fail (-34.0 ps). A delay cell moves the clock
by about 30 ps, more than most registers' hold slack allowed.

Sign-off runs
-------------

- Slice, whole run on its new layout (``signoff run signoff/lsq_slice.toml -j 4 --record``):
  SIGNOFF PASS, 28 checks; setup +22.6 ps, hold +8.4 ps, drop 0.81% VDD and 0.91% VSS,
  63.56 mW; its mutant draw caught 29 of 30 and 20 of 20. A first whole run failed only its
  ``sdc`` check: the sign-off configuration still held the slice's ports to the old budgets
  (an input's minimum delay at most 0), so its port entries now carry the new budgets.
- Top, whole run on layout K with the ECO stage (``signoff run signoff/lsq_top.toml -j 4
  --record``, 132 minutes)::

      PASS  lock, size, design, structure, crossings, equiv, bench, coverage, rtl, gatesim, lvs,
            placement, macros, power, grid, mutants, parasitics, corners, drc, constrained,
            clocks, exceptions, sdc, ir, routing, levels
      fail setup/func/SS: -0.018587 ns (at least 0), store_addr_ssn[9] to
           u_port_stage.retry_q[0]$_DFF_P_/D; 40 of 42849 endpoints miss, by 0.2901 ns in all
      fail slew/func/SS: 1334 pins over; worst hop_buffer39861/A 0.3325 ns (at most 0.12)
      fail port_buffers: 57 ports meet logic with no buffer or pad between: load_addr_addr[36], ...

  Hold passed in both modes, and the mutant draw caught 29 of 30 and 18 of 20 (survivors 17, 91
  and 98). The drop passed at 1.93% on VDD and 1.92% on VSS with the slices' power, against 2%. A
  first solve of VDD in the run's folder had read 6.55%, every grid node east of x 400 um about
  35 mV low; the sign-off command solved again and judged the second. The same solve script,
  run again outside the run, read 1.93%, and 1.92% and 1.94% with the instance powers or the
  layout of layout J's run in place of this one's; what the first solve saw is not known.
  The goals stay open at the workload's figures (1.948 loads, 1.932 and 1.933 store addresses and
  data, 0.784 searches a cycle).
  The run ended ``SIGNOFF FAIL lsq_top (not signed off): 26 passed; failed: record; open: slack,
  electrical, goals``; record failed only because the pending row for the record was still listed
  (``nothing fails under the pending row lsq_top:record``), and the run wrote its 19 figures,
  327.62 mW with the slices' power, to ``runs/signoff.csv``. The row is removed.
- Both final netlists are proved equal to the RTL by ``make equiv-slice`` and ``make equiv-top``.

Own checks on this build (``make checks-all``): both levels pass every part but the top's flat
timing, which reads -27.7 ps of setup at SS (the same input paths) and -2.5 ps of hold at FF, on
``store_data_thread`` into a data port's ``valid_q``; hold across the slice boundary is +19.8 ps
at FF and +26.2 ps at SS, where layout J read -52.4 ps at the input ports.

Not done in this round
----------------------

- Port buffers: 124 of the 948 buffers placed at placement were taken out by later repairs, since
  they were not kept from them; 57 ports now meet logic with no buffer.
- Slew at the hops: the hop wires are minimum-width M7 over the north row, and M7's next width
  (0.16 um) takes five tracks a hop; neither a wider rule on some hops nor a repeater site in the
  middle channel was tried.
- Clock insertion delay (class 4): the top's mean register arrival is still 546 ps at SS.
- Throughput (class 8): unchanged; see the design review, Proposed ordering-queue change.
