Top placement: the north row's edge and the router's gcells
===========================================================

At run AA the first global route of the placed top left 1,487 tracks of overflow: 96 in the band
and 1,391 in one row of gcells along the north row's top edge, on M7. All figures below are from
global routes of the placed top, with the trial views of the placed slice, in tracks over M2 to M7.

Cause
-----

The congestion report put every one of the 503 congested edges of the north row into the gcells
from y 226.29 to 226.86 um, and the slices' edge stood at 226.80. The router's gcells are 0.57 um
squares from the die's origin, so that gcell lay nine tenths inside the slice's obstruction. The
north row's 2,532 pins sit on M3 and M5 just inside that edge. The router counted the gcell's
upper edge as closed on M3 and M5, so each pin's wire had to leave it on M7, next to the south row's
wires that climb over the north row::

    comment: capacity:9 usage:13 congestion:4
    bbox = (34.2000, 226.2900) - (34.7700, 226.8600)

Moving only the two north slices down by one row (0.27 um), with the placement unchanged, took the
row from 1,384 tracks to 15 and the whole route from 1,488 to 35. Moving them up by half a row
brought 1,339 tracks back, and moving them down by 0.41 um, so that the edge stands 0.1 um above a
gcell's lower edge, left 17. The floorplan now places the north row so, off the row grid, which
leaves the middle channel at 11.47 um. The channel has no rows.

The band
--------

What is left in the band is one or two tracks on each of about 30 horizontal gcell edges, nearly all
beside the M5 straps' columns. Each column has via stacks from the M2 rails to M5 every 0.27 um, and
their M4 pads cut the horizontal capacity there from about 21 tracks to 16 where an M6 strap crosses.
The rest are a few vertical edges at the mouth of the channel between the north slices. None of
the following removed them, and each moved the figure by no more than the placement's own scatter
between runs (about 15 to 40 tracks):

- M5 straps at 21.6 um instead of 10.8 um, or the VDD and VSS straps 5.4 um apart: 60 and 64
  tracks against 32 for the same grid rebuilt unchanged (global route only).
- 100 rounds of the router's congestion step instead of 50: 33.
- A band 3 um taller: 38 (run B, placed anew).

The strip between the cluster and the notch and the NE block's first 30 um are now kept free by
cutting their rows instead of by placement blockages, since the tap insertion had put 2,320 end caps
and taps under those blockages.

Runs
----

=====  ==================================================  =========  ====  ==========  ========
run    change                                              WNS (ps)   band  north row   overflow
=====  ==================================================  =========  ====  ==========  ========
AA     earlier record (commit 559d261)                     +52.2      96    1,391       1,487
A      middle channel one row shorter (11.61 um)           +34.8      19    0           22
B      A and a band of 63 um                               +39.6      38    0           40
A2     north row edge 0.1 um above a gcell edge (11.47)    +23.7      31    0           36
A3     A2, rows cut in the east strip (commit 8861dd5)     +37.5      39    2           44
=====  ==================================================  =========  ====  ==========  ========

WNS is at placement with placement parasitics and ideal clocks, SS with the end-of-life derates;
with global-route parasitics run A3 reads -134.1 ps. The placed top at A3 has 111,309 cells and
9.0% SLVT, and passes the floorplan check.

Not done: the band's last tracks are not removed, so the outline is not fixed. The vias under the
M5 straps could go up in fewer places, for instance through M3 straps under them, which was not
tried.

A later trial kept the stacks' M3 and M4 pads on the routing tracks (``-ongrid``). With the
placement unchanged it took the route from 56 tracks to 32, but placed anew the band read 43, so
it was dropped.
