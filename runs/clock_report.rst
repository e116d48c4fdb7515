Clock report of layout J
========================

We ran the clock report (``make clock-report``, four threads, one layout session at a time) on the
routed databases of layout J of the run record "Top: closure by class, first round" (commit
5006025), both levels at their final stage. The report read a read-only copy of that build, named
by ``CHECK_BUILD``, and built nothing. It took 15 s. Both levels pass the clock-layer share, and
every figure was read.

Clock layers
------------

::

    level      clocks                nets leaves routed   length um layers    share   limit verdict
    lsq_slice  core_clk               518    750 all        16111.2 M5-M6     97.1%     90% PASS
    lsq_top    core_clk, ring_clk     680   1455 all        37770.8 M6-M7     96.3%     90% PASS

    Length by layer, um
    lsq_slice  M2 54.6, M3 144.2, M4 273.2, M5 5808.1, M6 9831.2
    lsq_top    M2 67.9, M3 179.9, M4 339.5, M5 812.2, M6 18205.6, M7 18165.7

Insertion delay and skew
------------------------

The figures are the late arrival of the rising edge at SS and FF, in the functional mode with the
grade's derates and each level's extracted parasitics. At the top, the slices' clock pins are
listed apart from the top's own registers and memories. The last table adds each pin's arrival to
the slice's own register arrivals, timed alone, so it is an estimate.

::

    level      clock     corner clock pins                count  mean ps  earliest   latest     skew
    lsq_slice  core_clk  SS     registers and memories    10553    343.3     326.8    371.2     44.4
    lsq_slice  core_clk  FF     registers and memories    10553    198.1     186.7    215.3     28.7
    lsq_top    core_clk  SS     registers and memories    19553    557.6     536.8    694.4    157.6
    lsq_top    core_clk  SS     slices' clock pins            4    205.2     112.2    249.4    137.3
    lsq_top    core_clk  FF     registers and memories    19553    348.1     332.2    417.8     85.6
    lsq_top    core_clk  FF     slices' clock pins            4    135.7      66.1    170.3    104.1
    lsq_top    ring_clk  SS     registers and memories      196     80.7      79.7     81.7      2.0
    lsq_top    ring_clk  FF     registers and memories      196     49.0      47.7     50.1      2.4

    pin                      SS registers at SS          FF registers at FF
    u_slice0/core_clk     112.2 439.0 to 483.4         66.1 252.8 to 281.4
    u_slice1/core_clk     213.9 540.7 to 585.1        139.6 326.3 to 354.9
    u_slice2/core_clk     249.4 576.2 to 620.6        170.3 357.0 to 385.6
    u_slice3/core_clk     245.3 572.1 to 616.5        166.9 353.6 to 382.2

    clock_report: 0 figures missing, 0 check lines failed

Slice 0's registers are clocked about 100 ps earlier than those of the other three slices, and its
latest register about 53 ps before the earliest register of the top. The report states no limit on skew or
insertion delay, and none is given in the specification.

Other own checks
----------------

On the same copy of layout J we ran the scan shift check of the top (``make check-scan
LEVEL=lsq_top``, 6 s) and the Vt check of both levels (``make check-vt``). All passed. The
integration notes take their chain lengths and threshold counts from these runs. The Vt lines are
the slice's, then the top's::

    PASS  chain_0            length 7715, inverting (expected inverting), 0 of 2414 bits wrong
    PASS  chain_1            length 7716, not inverting (expected not inverting), 0 of 2413 bits wrong
    PASS  chain_2            length 7720, not inverting (expected not inverting), 0 of 2409 bits wrong
    PASS  chain_3            length 7716, not inverting (expected not inverting), 0 of 2413 bits wrong
    PASS  chain_4            length 7716, not inverting (expected not inverting), 0 of 2413 bits wrong
    PASS  chain_5            length 7720, not inverting (expected not inverting), 0 of 2409 bits wrong
    PASS  chain_6            length 7716, not inverting (expected not inverting), 0 of 2413 bits wrong
    PASS  chain_7            length 7720, not inverting (expected not inverting), 0 of 2409 bits wrong
    PASS  chain_8            length 196, not inverting (expected not inverting), 0 of 9933 bits wrong
    PASS  scan_flops         61935 flops on the chains, 61935 scan flops in the netlists

    PASS  slvt_share               6.8% SLVT (at most 32%): LVT 11750, RVT 75342, SLVT 6336
    PASS  slvt_share               12.3% SLVT (at most 32%): LVT 15147, RVT 98272, SLVT 15965

Failing inputs
--------------

The target was also run where it cannot read its figures. With a build folder that does not
exist, it listed 34 missing figures and 8 failed check lines and failed. With the clock-layer
check's bad input from ``tests/cases`` for both levels (``CHECK_INPUT=tests/cases/clock_low_layers.def``),
it reported ``clock_layer_share 15.4% of 11.4 um on M5-M6 (at least 90%)``, the missing SPEF and
the top's unreadable layout, and failed. The skew at the slices' pins and the estimate behind them
were not compared with a flat timing run of both levels.
