First global route of the top
=============================

The top was synthesized with the four slices as hardened blocks, floorplanned, placed and routed
globally with trial views of the slice. The views were written from the placed slice (no clock
tree, estimated wires), so every figure below is an estimate. The plan asks this route to show no
overflow in the north band before the outline is fixed. It does not, so the outline is not fixed.

Synthesis
---------

At N = 64 the top holds 73,402 cells of its own, 16,538 of them flops, against the plan's estimate
of 32,000. The largest groups of flops are the committed-store buffer's entries (about 5,000:
chunk, mask and per-byte parity), the slots of the two result FIFOs (2,988) and the allocation's
free vectors. Timing-driven placement and repair add long-wire buffers across the die, and a
placed top has 115,000 to 121,000 cells.

Runs
----

Each run placed the same netlist, except that E to G have the slices at N = 64 (171.9 x 108.0 um,
die 580.5 x 290.3 um with a 60 um band). Overflow is the router's total over M2 to M7, in tracks.
Band counts come from its congestion report, which holds at most 20,000 gcell edges, the worst
first, so those marked with ">=" are lower bounds.

===  ==============================================  ========  ===============  =========
run  change                                          overflow  band edges       WNS (ps)
===  ==============================================  ========  ===============  =========
A    N = 48, rows in the cluster channels, M7        170,709   (report full)    -748
     power straps every 10.8 um
B    M7 straps every 21.6 um, M7 cut by 5% over      154,764   333              -595
     the slices (25% elsewhere)
C    channel rows truly removed (B still had them)   245,488   >= 16,635        -496
D    placement density 0.60 to 0.35                  121,964   >= 10,676        -764
E    slices at N = 64, band 60 um                     98,182   >= 11,641        -875
F    band 90 um (die 640.4 x 320.2 um)                79,633   10,419           -798
G    band 60 um, cells held to 20% in the 15 um        75,020   6,291            -1,169
     above the north row
===  ==============================================  ========  ===============  =========

What the runs show
------------------

- In A and B the placer filled the rows of the middle channel with the column merges and their
  buffers, and the channel carried about 80,000 tracks of overflow. The floorplan now starts
  every row beside the cluster east of it, and the floorplan check fails on any cell in the
  cluster (it caught B's fault afterwards, 13,332 cells).
- With the channels empty (C), the top's logic crowds into the band, which then overflows by
  more than 117,000 tracks. A density of 0.35 spreads it over the band and the NE block at about
  30% each (D).
- The band's overflow sits in its lowest 30 um. In F, 3,733 horizontal gcell edges overflow in the
  first 15 um above the north row and 3,608 vertical ones in the next 15 um, and almost none above.
  Each column passes about 3,400 wires through the north row's upper edge there: the north slice's
  1,718 pins and the south slice's wires that climb on M7. A 90 um band therefore lowers the
  band's overflow only from at least 39,874 to 32,644 tracks.
- Holding the cells above the north row to 20% (G) halves the band's overflow at the plan's 60 um,
  but 18,919 tracks remain, and the middle channel (22,438, worst at its east mouth, 440% near
  (351, 121) um) and M7 over the north row (5,272) still overflow. Timing gets worse, since the
  allocation logic is pulled apart (-1,169 ps from ``u_alloc.load_pick`` across 424 um).

From the route's report for G::

    Total    12235123    4884209    39.92%    13 / 16 / 75020
    Tightest area (351.1, 120.8) (353.4, 123.1) um: 440% of what detailed routing can fill

Decision
--------

The band's height is not what limits it: the wires that cross the north row's upper edge are.
The floorplan keeps the plan's 60 um band and G's density limit, and the outline stays open
until the number of slice pins, the slices' shape or the cluster's arrangement is changed. With
every input broadcast to the four slices and the south row reaching the band only over the north
row, the pin edge of a column carries two slices' ports.

Timing
------

Placed WNS is -500 to -1,170 ps at SS with the end-of-life derates (ideal clocks). The worst
paths start at input ports (``flush_lsn``, ``flush_thread``, ``dispatch_thread``,
``violation_ready``) and pass through logic into the result FIFOs, the port stage and the
allocation, after 460 ps of the port budget. Others are long only in the layout, such as the
slices' transfer results into ``u_csb.answer_*`` (430 um).

Not checked
-----------

No clock tree, detailed route or hold repair was run. The slice views are trial views of a placed
slice, and the clock nets were left out of the global route.
