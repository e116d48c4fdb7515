Top: closing trials on the layout of the drop fix
=================================================

Trials on the files of commit 7b67b75, top flow only, each from the floorplan or the placement of
that layout. The figures are the flow's: the setup slack at the placement's global route, the SS
setup after the clock tree, and the SS setup, SS hold and FF hold of the routed design on
extracted wires. None of the trials is in the design; their scripts were not kept.

==  =============================================================  =======  ==========  =======  =======  =======
#   change                                                         place    clock tree  routed   SS hold  FF hold
==  =============================================================  =======  ==========  =======  =======  =======
0   the committed layout                                           -166.1   -62.1       -94.8    +17.3    +1.0
1   column-merge registers in 108 x 45 um regions                  stopped  -           -        -        -
2   thin 4 um strips for the column and search registers           -341.2   stopped     -        -        -
3   a repair setting that trades area for delay                    -153.2   -45.6       -107.2   -51.3    -68.4
4   trial 3 with the higher repair effort                          -157.8   -14.9       -148.3   -60.0    -50.2
5   trial 3 with port cases in the routed repair                   -153.2   -45.6       -107.2   -51.3    -68.4
6   hop buffers legalized, then locked                             stopped  -           -        -        -
7   pin-strip blockage removed before the hops, hops locked        -391.7   -86.1       -176.0   +13.5    -12.7
8   the committed layout with more routed-repair rounds            -166.1   -62.1       -94.8    +17.3    +1.0
9   the slice's output load set to 40 fF (was 20 fF)               -388.0   -73.7       -134.2   +22.5    +1.6
==  =============================================================  =======  ==========  =======  =======  =======

All figures in ps; a dash where the trial was stopped before that stage.

- Trial 5 came out equal to trial 3.
- Trial 8 kept its fourth routed-repair round (-94.855 ps against -94.920 ps); its extracted
  figures equal trial 0's.

- Trial 1: the placer turned the regions into fences, the top's free area fell by about
  12,000 um2 and the first global route overflowed by 278,773 tracks in its eighth pass.
- Trial 2: 3,143 tracks of overflow at the placement's global route (3,114 in the band, against 41),
  at x 150 to 225 um, and -341.2 ps.
- Trials 3 to 5: the routed repair undid all four of its rounds, so the routed result follows the
  layout before repair.
- Trial 6: the legalizer treats the pin strip's partial blockage as full, and the hop buffers
  landed at a median y of 242.7 um against 227.3 um meant.
- Trial 9: the slice's port buffers grew from BUFx3 to BUFx10 and BUFx12; the slice gains 22.7 ps
  of setup and 9.0 ps of FF hold in its own flow, and the flow's electrical violators at the top
  fall from 565 to 183, but the top's setup is worse, its route overflows by 1,648 tracks (63 in
  trial 0), and the slice would need its sign-off again. Not kept.

What the trials showed
----------------------

- The routed repair undoes its first large rounds (9,025 hold buffers in round 1 of trial 0), so
  the result is set by the layout before repair.
- The store-data parity window: at SS the launching register's clock arrives 574 ps late-derated
  against 477 ps early at capture; at FF 301 ps against 371 ps. The parity tree must take at most
  about 313 ps at SS and at least 87 ps at FF, with no common-path credit on port paths.
- The hop nets carry 11 to 40 fF (median 20.7 fF) over 137 to 200 um from BUFx3 slice outputs;
  even BUFx16f or BUFx24 hops leave 209 ps of slew at slice 2's pins, as the wire's resistance
  dominates.
- Of sign-off's 2,096 slew misses at SS, 1,171 are scan-enable pins (the flow's timing holds
  scan_en constant and does not see them), 340 hop buffer inputs and 261 slice pins (176 at slice
  2, 82 at slice 3).
- Slice 2's broadcast: the port-stage load registers have +10.0 ps on their input side and -69.1
  ps on the way to slice 2; the store registers -23.6 and -66.5 ps; no position of the registers
  fixes both sides.
