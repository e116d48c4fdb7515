Slice: stubs on the unread memory outputs
==========================================

The top's deck check fails on 4 markers of M4.W.5 (minimum horizontal width of M4, 44 nm) at
(316.29, 93.61) to (316.31, 93.71) um, in the whole sign-off run of the top on the layout of
commit 3c1abbc as in the first one. They are the pin squares of ``rdata_out[44]`` and
``rdata_out[45]`` of the third memory of each store-data copy in a slice: the two bits of the
138-bit word that the slice does not store. Each of the four nets has that one pin and no wire.

Cause
-----

The kit has no layout for the memory, so the GDS carries its LEF pins alone: 24 x 24 nm squares
on the M4 pin layer (40/251). The kit's own deck reads M4 from 40/0 only and passes a clip of the
slice around the pins; the sign-off run's deck, run by hand on the same clip with 40/251 added to
40/0, gives the 4 edges of each square as M4.W.5 markers, as sign-off does. A wired pin is covered
by its wire and is not flagged.

Trials
------

A stub of the pin's own net on its track, laid in the slice's layout:

- After routing, reaching into the memory: the router check gives metal spacing to the memory's
  M4 obstruction (0.1 um in from the edge) and minimum area (0.002 um2), so it cannot reach in
  past the pin.
- After routing, 72 nm out from the edge (96 nm with the pin): at the first store-data copy an
  M4 wire on the next track lies 35 nm beyond the stub's end (corner spacing).
- Before the detailed route, 72 nm out from the edge: the router routes the other nets around
  the four stubs; 0 router violations, and the final slice reads as before (+19.4 ps setup at SS,
  +9.2 ps hold at FF, extracted). On the clip above the sign-off run's deck gives no M4.W.5
  marker.

The slice's Liberty views then differ in their last digits (a table index of 112.153 for 112.152
ps), so the top is synthesized and laid out again. With the present grid it came out at -111.1 ps
of setup at SS (6.8 ns in all) and +1.6 ps of hold at FF at its route stage, against -71.9 ps
(7.2 ns) and +0.7 ps; with the new grid of the run record "Top: static drop at the buffer
memories" at -94.8 ps. The stubs are in, laid by the route stage (``flow/lsq_slice/stubs.tcl``);
the final stage takes them off for its count of open and dead-ended wires and lays them again
before the router check.
