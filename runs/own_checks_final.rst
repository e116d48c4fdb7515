Own checks on both final levels
===============================

On the present layout
---------------------

The own checks ran again (``make checks-all``, four threads) on both levels built from their
sources with the top's present grid and the slice's pin stubs, the layout of the README's figures.
The slice passed its four checks and the top five of its six, as before.

=====================  ==========  ========================================================
check                  level       result
=====================  ==========  ========================================================
Vt mix                 slice       PASS, 7.0% SLVT of 93,315 cells (at most 32%)
Vt mix                 top         PASS, 11.7% SLVT of 120,183 cells
clock layers           slice       PASS, 96.9% of 15,422 um on M5-M6 (at least 90%)
clock layers           top         PASS, 95.9% of 36,039 um on M6-M7
skew and insertion     slice       SS 344.6 ps mean, 37.5 ps skew; FF 199.3 ps, 24.3 ps
skew and insertion     top         SS 573.2 ps mean, 211.5 to 599.0 ps with the slices' pins;
                                   FF 353.1 ps
scan shift             slice       PASS, 8 chains of 1,320 or 1,321, 0 bits wrong
scan shift             top         PASS, 8 chains of 7,725 to 7,730 and one of 196, 0 bits wrong
known after reset      top         PASS, every control output known in and after reset
flat timing, SS        top         FAIL, setup -91.9 ps (8.8 ns in all), hold +17.3 ps
flat timing, FF        top         PASS, setup +183.2 ps, hold +3.7 ps
=====================  ==========  ========================================================

Flat, the worst setup path runs across the slice boundary, from slice 0's store queue to the
forwarding merge's column register (-91.9 ps), as in the top's own timing. Hold across the slice
boundary is met by 53.6 ps at SS and 12.4 ps at FF. The input-port hold misses of the earlier
layout, below, do not appear on this one. The same checks on the layout of commit 3c1abbc gave
the figures of the next section again.

On the layout of commit 0d198cd
-------------------------------

The project's own checks ran on both levels built from their sources at commit 0d198cd (``make
checks LEVEL=lsq_top`` and ``make checks LEVEL=lsq_slice``, four threads, both levels at their final
stage); the layout is the one of the README's figures. The slice passed all four of its checks in
24 s, and the top five of its six in 2 min 36 s.

=====================  ==========  ========================================================
check                  level       result
=====================  ==========  ========================================================
Vt mix                 slice       PASS, 7.0% SLVT of 93,314 cells (at most 32%)
Vt mix                 top         PASS, 13.0% SLVT of 117,862 cells
clock layers           slice       PASS, 96.9% of 15,422 um on M5-M6 (at least 90%)
clock layers           top         PASS, 93.6% of 26,388 um on M6-M7
skew and insertion     slice       SS 344.7 ps mean, 37.5 ps skew; FF 199.3 ps, 24.3 ps
skew and insertion     top         SS 563.0 ps mean at the registers, slices' pins 137.8 to
                                   252.1 ps; FF 359.9 ps
scan shift             slice       PASS, 8 chains of 1,320 or 1,321, 0 bits wrong
scan shift             top         PASS, 8 chains of 7,725 to 7,730 through the slices and one
                                   of 196 on ring_clk, 62,015 scan flops
known after reset      top         PASS, every control output known in and after reset
flat timing, SS        top         FAIL, setup -87.0 ps (7.7 ns in all), hold -58.5 ps
flat timing, FF        top         FAIL, hold -52.7 ps (34.1 ns in all), setup +146.4 ps
=====================  ==========  ========================================================

The skew check states no limit; the top's figure spans the slices' clock pins, which are clocked
early by the slices' own insertion delay, and the registers of the top alone.

Flat timing reads both final netlists with their own parasitics (the slices by ``read_spef
-path``). Across the slice boundary it finds setup at -71.8 ps at SS, as the top's timing with the
slices' views does, and hold met by 20.3 ps at FF. Its hold misses lie at input ports, the
store-data and snoop inputs into their first registers, by up to 52.7 ps. The port budgets count
from the registers' mean clock arrival, and flat, that mean takes in the slices' 42,000 registers,
which on average arrive earlier than the top's (at FF, 290 to 375 ps against a mean of 360 ps at
the top's registers), so the input ports are timed against an earlier reference than the top's own
timing uses. We have not changed the check for this, and it stays failing.
