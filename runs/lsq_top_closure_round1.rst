Top: closure by class, first round
==================================

This round worked the top's sign-off misses of the run record "Top: the third whole sign-off" by
class. Each class below gives the breakdown that was read before the change, the change, and what
came of it. The layouts were built from the floorplan on with the flow's own stages (four threads);
their figures are the flow's, on extracted wires at the route stage (SS setup with every derate,
hold at SS and FF). The last layout then had a whole sign-off run of both levels (see the end).

Before the round
----------------

The failing endpoints of the committed layout (commit 7b67b75, rebuilt), grouped by start and end,
read with the flow's timing session on the final SPEF at SS::

    -94.8  u_slice0/core_clk -> u_forward_merge.pipe[1].column_first[0]   logic 276.5  buffers 288.8  wire 88.3
    -90.8  store_data_data[54] -> u_port_stage.data_port[0].parity_q[3]   logic 174.6  buffers 195.0
    -72.9  u_order_seq.order_line[26] -> u_slice2/order_line[26]          logic 12.4   buffers 492.4  wire 112.1  573 um
    -69.1  u_port_stage.load_port[1].valid_q -> u_slice2/load_valid[1]    logic 8.0    buffers 428.8  wire 121.7  412 um

- Class 1 (slice to the column registers): the slice's clock pin is reached at 234 ps, its copy
  leaves 581 ps later, five BUFx3 hops carry it 233 um in 333 ps, and the judge and pick take about
  225 ps. The column registers' own outputs had +150.7 ps (``column_first``) and +126.3 ps
  (``column_second_wins``) of setup to spare at SS, and their worst hold at FF was +6.5 ps.
- Class 2 (port stage and ordering sequencer to slice 2): no logic, 430 to 520 ps of buffers over
  300 to 630 um. The launching registers sit in the NE block beside the TLB pins, whose input side
  had about +10 ps.
- Class 3 (store data): the port's parity tree stood between the pins and the first register.
- Class 5 (slew): the worst pin, 410 ps at SS, was a repair buffer fed by ``rebuffer1640``, a
  HB1xp67 delay cell with eight scan enable pins and a buffer on its output. The scan enable tree
  that repair built at placement was up to 30 buffers deep, and later repairs had changed it.
- Class 7 (drop): see below.

Changes
-------

- Store data (class 3): parity is now formed in each slice after its input register, so the top's
  port register takes the store data from its pins (RTL, both levels). The store-data input paths
  left the list of failing endpoints.
- Scan enable (class 5): a tree of its own, built by place at placement (``scan_enable_tree`` in
  ``flow/common/scan.tcl``): 1,024 BUFx4f leaves of at most 24 loads each, 128 and 16 BUFx12f
  branches, and a BUFx16f root at the pin, for 19,878 loads. Its nets are kept from later repair.
- Column registers (class 1): each column clock gate gets its clock through one HB2xp67 delay
  cell, 81.8 and 88.8 ps later at SS.
- Port buffers (class 6): a buffer at every signal port was tried and taken out again (below).
- Grid (class 7): a grid of M7 straps for each row of slices and a narrow M8/M9 mesh (below).
- Slice: its outline is fixed at the RTL-freeze size, and its M5 straps stand 3.6 um apart (below).

Layouts
-------

=  ========================================================  ==========  ========  =====  ======  =======  =======
#  layout                                                    place (GR)  overflow  tree   routed  SS hold  FF hold
=  ========================================================  ==========  ========  =====  ======  =======  =======
0  committed (commit 7b67b75)                                -166.1      54        -62.1  -94.8   17.3     1.0
A  all changes, port buffers, slice outline grown            -           1,592     -78.6  -138.7  -3.5     -20.0
C  as A, outline fixed, M8/M9 1.0 um every 2.7 um            -298.7      228       -52.2  -103.4  -9.9     -19.1
D  as C, M8/M9 0.85 um every 2.7 um, no port buffers         -256.2      235       -7.7   -115.4  6.5      5.1
F  as D, slice M5 every 3.6 um, M8/M9 0.48 um every 1.08 um  -221.5      215       -3.2   -104.7  -3.2     -17.3
H  as F, M8 0.85 um every 2.7 um, route clean-up             -507.1      131       -11.0  -118.9  -9.9     -37.3
I  as H, scan enable's upper nets left to repair             -507.1      131       -8.3   -128.5  17.9     -0.6
J  as I, hold mended on its own after the rounds             -507.1      131       -8.3   -128.7  21.1     -0.3
=  ========================================================  ==========  ========  =====  ======  =======  =======

All times in ps; overflow in tracks at the placement's global route. Layout A ended with 331 router
violations, C with 633 and F with 74; D, H, I and J routed with none. The routed figures of H, I
and J are those of the final stage. Layout J is the one in this commit.

- Layout A: the slice's outline had grown with the parity trees (18,372 um2 against the 18,228
  fixed at RTL freeze), which narrowed the channels between the slices; 1,466 of its 1,592 tracks
  of overflow lay in the middle channel, on the gcell edges along the north row's bottom edge. Its
  router violations followed. The slice's floorplan now keeps the frozen outline of 3137 sites by
  386 rows, and the overflow fell to 228 tracks.
- Layout C: straps of 1.0 um on M8 and M9 need 1.0 um of spacing, and all 633 router violations
  were M8 and M9 spacing between the nets. Hold at FF failed by 19.1 ps on the west port's commit
  and dispatch inputs, where the port buffer now stood ahead of the hold cells.
- Layout D: without the port buffers, hold is met at both corners. Setup after the tree was -7.7 ps,
  but routing took it to -115.4 ps, on the paths of class 2.
- Layout F: the 74 violations were M6, V6 and M7 shorts and spacing where the hop wires climb to M7
  at the north row's bottom edge, and M7 shorts along whole tracks over the north row. The narrow
  mesh on M8 puts a via array on each M7 strap every 1.08 um. With violations left, the route
  stage's repair undoes every round, so hold stayed open. The route stage now takes the nets in the
  violations off and routes them again (74 to 39 to 30 in a trial on F's layout), and M8 went back
  to 0.85 um straps; M9 keeps the narrow mesh, which sets the feed points.
- Layouts H and I: the route ends clean. In both, the route stage's repair undid each of its rounds
  (each fixed hold but cost 40 to 100 ps of setup or more total slack), so the routed figures are
  those before repair. The scan enable tree's root net spans the die, and its slew (583% over at
  ``scan_enable_l3_1/A``) was left by the repair in both; keeping only the lower nets from repair
  did not change that.
- Layout J: after the rounds, the route stage mends hold on its own on the extracted wires
  (``repair_timing -hold`` with the delay cells, placed and routed incrementally), which added 9,047
  hold cells; the route stage then reads +4.8 ps at FF and the final stage -0.3 ps.

The project's own checks on layout J (``make checks LEVEL=lsq_top``): SLVT 12.3%, clock nets 96.3%
on M6-M7, scan shift through all nine chains, and flat timing across the levels at -128.8 ps of
setup at SS and -52.4 ps of hold at FF (-59.9 ps at SS). The flat hold misses lie on input ports
into the port stage's registers (``store_addr_addr[80]`` to ``store_port[1].chunk_q[32]``), whose
clock arrives about 25 ps after the mean that the port budgets count from; on the committed layout
flat hold was met, when the store data still passed the parity trees.

Failing endpoints of layout D at SS, as above::

    -115.4  u_port_stage.load_port[0].chunk_q[38] -> u_slice2/load_chunk[38]   buffers 455.6  wire 138.6  347 um
    -113.7  u_slice1/core_clk -> u_forward_merge.pipe[1].column_second_wins     buffers 363.1  wire 193.1
     -93.9  u_order_seq.order_line[24] -> u_slice2/order_line[24]               buffers 439.4  wire 165.6  624 um
     -78.6  u_slice2/core_clk -> u_forward_merge.pipe[1].column_first[0]        buffers 294.5  wire 170.2

Class 2 is now the worst, and is unchanged in kind: the broadcast from the NE block to slice 2
needs about 450 ps of repeaters. The column paths gained where the wire stayed short, but the
routed wires of slice 1's ``column_second_wins`` path are twice its distance.

Static drop over the slices
---------------------------

The drop analysis feeds each slice's current at the middle of each of its 20 M6 power pins. With
the committed grid that point lay 5.5 and 16 um from the nearest M7 straps. The trial scripts
``flow/trials/grid_def.tcl`` (the layout tool lays another grid on the routed top and writes DEF)
and ``flow/trials/drop_solve.tcl`` (OpenROAD solves the drop with the instance powers, layer
resistances and feed points of a sign-off run's drop script) reproduce sign-off's 36.5 mV on the
committed grid; the layout tool's own solver had read 12 mV there, so the earlier trial script is
not a guide for the slices. Each slice draws 64.1 mW (its own run).

=====================================================================  ========  ========
grid (trial on the committed layout, worst node)                       VDD       VSS
=====================================================================  ========  ========
committed: the core's M7 every 21.6 um over the slices                 36.5 mV
slices' M7 grid every 5.4 um                                           19.5 mV
as above, north row every 10.8 um                                      19.5 mV
south row every 2.7 um                                                 19.4 mV
north 10.8, south 5.4, M8/M9 2.0 um every 5.4 um                       16.8 mV
as above, the slices' VSS/VDD pair 0.8 um off each slice's middle      16.5 mV   16.9 mV
pair straddling the middle, M8/M9 1.0 um every 2.7 um                  11.8 mV   11.3 mV
as above, north row every 21.6 um                                      12.2 mV   11.3 mV
as above, M8/M9 0.85 um every 2.7 um (legal spacing)                   14.4 mV
as above, M8/M9 0.48 um every 1.08 um (legal spacing)                  11.0 mV   11.6 mV
as above, M8 0.85 um every 2.7 um (layout I)                            13.2 mV
=====================================================================  ========  ========

The limit is 14 mV (2% of 0.7 V). On the 16.8 mV grid, making layers ideal one at a time read
8.9 mV without M6 (the run from the middle of each pin to the nearest strap), 12.5 mV without M7,
8.9 mV without M8 and M9, and 16.0 and 16.2 mV without the V6 and V7 cuts. The pin run and the
mesh were therefore the two parts to fix. The slices' straps now stand in pairs whose VSS and VDD
straps lie 0.31 um to each side of each slice's middle, every 5.4 um over the south row and every
21.6 um over the north row, where the south row's wires need M7. Straps on M8 and M9 of 0.5 um or
more need 0.5 um of spacing or more, and straps below that 0.04 um. M9 became 0.48 um straps every
1.08 um, which puts about 15 straps of each net under each bump's pad (630 VDD and 597 VSS feed
points in place of 123); the bump file was made again from the new floorplan. The same mesh on M8
cost M7 tracks over the north row (layout F), so M8 has 0.85 um straps every 2.7 um.

Slice
-----

With parity formed in the slice (1,133 more cells) the slice's floorplan, which sized the core from
the cell area, grew the outline to 18,372 um2; its whole run failed the locked ``die_area_um2``
goal. The floorplan now keeps the RTL-freeze outline, and the cells fill 56.3% of it. That layout
failed the slice's drop on VSS, 1.12% against 1%, at the memories' clock buffers. The same grid
trial on the slice read 7.85 mV with M5 straps every 5.4 um and 6.38 mV (VSS) and 5.66 mV (VDD)
every 3.6 um, so the slice's M5 straps now stand 3.6 um apart. That layout reads +27.8 ps of setup
at SS and +9.9 ps of hold at FF in the flow.

Sign-off runs
-------------

- Slice, whole run on its final layout (``signoff run signoff/lsq_slice.toml -j 4 --record``):
  SIGNOFF PASS, 28 checks; setup +37.3 ps, hold +10.1 ps, drop 0.81% VDD and 0.91% VSS, 64.26 mW.
- Top, layout H, ``--only power,ir``::

      PASS  power   total 330 mW on the run test=workload,seed=1, mode func, corner TT
      pass  drop/VDD: 1.9509 % (at most 2), 13.7 mV at u_slice0 (86.391, 172.929)
      pass  drop/VSS: 1.9414 % (at most 2), 13.6 mV at u_slice2 (86.391, 53.889)

- Top, layout I, ``--only slack,electrical``::

      fail setup/func/SS: -0.12187 ns (at least 0), u_port_stage.store_port[1].chunk_q[11] to
           u_slice0/store_chunk[51]; 715 of 42849 endpoints miss, by 23.78 ns in all
      figures: setup_slack_ns=-0.12187 hold_slack_ns=0.004965
      fail slew/func/SS: 2266 pins over; worst scan_enable_l3_1/A 2.173 ns (at most 0.12)
      fail port_buffers: 13 ports meet logic with no buffer or pad between

- Top, layout J (this commit), ``--only slack,electrical,power,ir``::

      fail setup/func/SS: -0.12206 ns (at least 0), u_port_stage.store_port[1].chunk_q[11] to
           u_slice0/store_chunk[51]; 786 of 42849 endpoints miss, by 24.03 ns in all
      fail slew/func/SS: 2269 pins over; worst scan_enable_l3_1/A 2.174 ns (at most 0.12)
      fail port_buffers: 12 ports meet logic with no buffer or pad between: ring_in_data[10], ...

  Hold passed in both modes; power passed (330 mW); the drop read 1.9511% on VDD and 1.9414% on VSS
  (at most 2), at u_slice0 and u_slice2. The run was started before the drop row left the pending
  list, so it reported that row as having nothing to fail.
- Top, this RTL, ``--only lock,design,bench,mutants,coverage``: all pass; the mutant draw caught 29
  of 30 and 18 of 20 once the atomic test placed atomics in every slice (it had caught 25 of 30).
- Top, layout J, ``--only placement,macros,grid,antenna``: pass; its final netlist is proved equal
  to the RTL (``make equiv-top``).

No whole run of the top was made on layout J; the top's recorded figures are still those of the
layout of commit 7b67b75.

Not done in this round
----------------------

- Class 2 needs the port stage's broadcast to start nearer the cluster (the TLB pins on the notch's
  west edge, or copies of the launching registers), which moves the port's input side as well.
- Class 4: the clock's insertion delay was not reduced; the top's mean register arrival is about
  480 ps at SS.
- Class 5: the scan enable tree's two upper levels span the die with no repeaters, and their slew
  (2.17 ns) is now the worst of the top; the 2,266 pins over the limit include those.
- Class 6: the ports stay without buffers until the west inputs have room for hold; 13 remain.
- Class 8: the ordering-queue change was reviewed and not taken into the RTL (the design review,
  section "Proposed ordering-queue change").
