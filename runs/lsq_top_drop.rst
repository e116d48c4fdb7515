Top: static drop at the buffer memories
=======================================

Sign-off reads the top's static drop at 9.52% on VDD and 8.95% on VSS against 2.0% (``signoff run
signoff/lsq_top.toml --only power,ir`` on the layout of commit 3c1abbc). The worst node is each of
the committed-store buffer's two memories, which draw 8.6 mW each of the top's 71.3 mW.

Cause
-----

The drop analysis's current file of that run shows the way the memory current takes. Each memory
is 8.36 um wide, so the core grid's M5 straps, 10.8 um apart, cross it once (at x = 468.444 um over
memory 0). Every M4 power rail of the memory meets that one 0.12 um strap, which carries the whole
12 mA up to the two M6 straps that cross the memory (y = 196.377 and 207.177 um), about 4 mA
through each M5 to M6 via. The M6 straps then carry it to the M7 strap between the memories
(x = 479.368 um), as M7 stands 21.6 um apart. The largest currents of the run lie on that path::

    M5 468.444,207.177 -> M6   3.999 mA   (via)
    M5 468.444,196.377 -> M6   3.982 mA   (via)
    M6 465.972 -> 468.444      2.386 mA
    M5 468.444,186.030-188.208 2.293 mA

The cells beside the memories read 4.4% already, so the region's grid above M5 takes part too.

Trials
------

``flow/trials/grid_drop.tcl`` lays another grid on a copy of the routed top, with the signal wires
taken off, and analyses VDD with the instance powers and layer resistances of the sign-off run's
drop analysis and with feed points laid as ``flow/bumps.tcl`` lays them. It reads the present grid
at 11.88% where sign-off read 9.52%. Each row differs from the present grid as stated; the
memories' grid has M5 straps every 1.44 um (as in the slice), M6 and M7 straps every 4.32 um, and
connects M4 to M8.

=====================================================================  =========  ============================
grid (VDD, flow/trials/grid_drop.tcl)                                  drop       worst place
=====================================================================  =========  ============================
present grid                                                           11.88%     the memories
memories' grid                                                         3.35%      channel between memories
memories' grid, M8 and M9 every 5.4 um                                 2.60%      channel, band row at y 240
memories' grid, M8/M9 every 5.4 um, M7 every 10.8 um                   2.55%      channel, band
memories' grid, M8/M9 every 5.4 um, M6 every 5.4 um                    2.43%      channel only
memories' grid, M8/M9 every 5.4 um, M5 every 7.2 um                    1.71%      band, channel
memories' grid, M8/M9 every 5.4 um, M5 every 6.48 um                   2.04%      channel
memories' grid, M8/M9 every 5.4 um, M5 every 5.4 um                    1.35%      the memories
=====================================================================  =========  ============================

Away from the memories, the drop is the M1 and M2 rails between M5 straps: in the band, cells
midway between two straps read 3 mV below those beside one. Only more M5 straps remove it there,
and in the channel between the memories, whose rows reach one strap.

Layouts
-------

Three grids were built into the top from its floorplan, each with the bumps file made again (123
feed points a net), and the last with the slice's pin stubs as well (run record "Slice: stubs on the
unread memory outputs"), which give the slice new views and so a new synthesis of the top. Figures
are the route stage's (extracted, SS with every derate; hold at FF); the drop is sign-off's
(``signoff run signoff/lsq_top.toml --only power,ir``).

==========================================================  ===========  =========  ==========  =============
top layout                                                  setup, SS    TNS        hold, FF    drop VDD/VSS
==========================================================  ===========  =========  ==========  =============
present grid (3c1abbc)                                      -71.9 ps     -7.2 ns    +0.7 ps     9.52%/8.95%
M5 every 5.4 um, memories' grid, M8/M9 every 5.4 um         -145.4 ps    -10.7 ns   +1.0 ps     1.50%/1.40%
the same with the pin stubs                                 -139.0 ps    -15.2 ns   +2.1 ps
M6 every 5.4 um, memories' grid, M8/M9 every 5.4 um         -106.0 ps    -14.0 ns   -15.9 ps
present grid with the pin stubs                             -111.1 ps    -6.8 ns    +1.6 ps
M5 every 7.2 um, memories' grid, M8/M9 every 5.4 um, stubs  -94.8 ps     -9.2 ns    +1.0 ps     1.50%/1.54%
==========================================================  ===========  =========  ==========  =============

M5 straps every 5.4 um take M5 tracks from the long vertical routes between the band, the channels
and the south row: both builds with them came out 65 to 75 ps worse. The M6 variant leaves the
channel over 2% and misses hold. The present grid with the stubs alone shows how far a new
synthesis of the top moves it (-111.1 ps for -71.9 ps, with less total negative slack).

The last grid is in: M5 straps every 7.2 um, the memories' grid and the M8/M9 mesh at 5.4 um. It
meets the drop limit with 0.46% to spare and ends 22.9 ps worse in setup than the layout of
3c1abbc. Its final stage reads -94.8 ps at SS (9.3 ns in all) and +2.4 ps of hold at FF, with no
router violation.
