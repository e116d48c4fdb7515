Clock report of the final layouts
=================================

We ran the clock report (``make clock-report THREADS=8``, one layout session at a time) on the
routed databases of the layout of the entry choice after the register (run record "Top: entry
choice after the register", commit cae2af4), both levels at their final stage. The report read
the build and built nothing. Both levels pass the clock-layer share, and every figure was read.
The ECO stage changes no clock cell, so the clock figures are also those of the same layout
before its swap below 20 ps.

Clock layers
------------

::

    level      clocks                nets leaves routed   length um layers    share   limit verdict
    lsq_slice  core_clk               431    719 all        14437.1 M5-M6     96.4%     90% PASS
    lsq_top    core_clk, ring_clk     891   1437 all        38495.8 M6-M7     95.4%     90% PASS

    Length by layer, um
    lsq_slice  M2 65.0, M3 157.1, M4 298.4, M5 6038.4, M6 7878.3
    lsq_top    M2 89.5, M3 237.8, M4 492.2, M5 933.1, M6 17653.7, M7 19089.5

Insertion delay and skew
------------------------

The figures are the late arrival of the rising edge at SS and FF, in the functional mode with the
grade's derates and each level's extracted parasitics. At the top, the slices' clock pins are
listed apart from the top's own registers and memories. The last table adds each pin's arrival to
the slice's own register arrivals, timed alone, so it is an estimate.

::

    level      clock     corner clock pins                count  mean ps  earliest   latest     skew
    lsq_slice  core_clk  SS     registers and memories    10553    334.9     322.2    364.0     41.8
    lsq_slice  core_clk  FF     registers and memories    10553    195.8     187.1    213.1     26.0
    lsq_top    core_clk  SS     registers and memories    19762    535.0     512.7    658.9    146.3
    lsq_top    core_clk  SS     slices' clock pins            4    223.9     188.5    258.1     69.6
    lsq_top    core_clk  FF     registers and memories    19762    339.5     325.1    396.2     71.1
    lsq_top    core_clk  FF     slices' clock pins            4    153.0     129.0    176.4     47.4
    lsq_top    ring_clk  SS     registers and memories      196    100.0      99.1    100.7      1.6
    lsq_top    ring_clk  FF     registers and memories      196     60.3      59.2     61.0      1.8

    pin                      SS registers at SS          FF registers at FF
    u_slice0/core_clk     188.5 510.7 to 552.5        129.0 316.1 to 342.1
    u_slice1/core_clk     227.6 549.8 to 591.6        148.5 335.6 to 361.6
    u_slice2/core_clk     221.4 543.6 to 585.4        157.9 345.0 to 371.0
    u_slice3/core_clk     258.1 580.3 to 622.1        176.4 363.5 to 389.5

    clock_report: 0 figures missing, 0 check lines failed

The four slices' clock pins lie within 70 ps of each other at SS, slice 0 earliest and slice 3
latest. At SS the slices' registers span 510.7 to 622.1 ps and the top's own registers 512.7 to
658.9 ps. The report states no limit on skew or insertion delay, and none is given in the
specification.

Other own checks
----------------

The scan, Vt and flat figures come from the own checks of both levels on the same layout (``make
checks-all THREADS=8``). The scan and Vt checks passed at both levels. The integration notes take
their chain lengths and threshold counts from these runs. The scan lines are the top's, then the
slice's::

    PASS  chain_0            length 7742, not inverting (expected not inverting), 0 of 2387 bits wrong
    PASS  chain_1            length 7742, not inverting (expected not inverting), 0 of 2387 bits wrong
    PASS  chain_2            length 7746, not inverting (expected not inverting), 0 of 2383 bits wrong
    PASS  chain_3            length 7742, not inverting (expected not inverting), 0 of 2387 bits wrong
    PASS  chain_4            length 7742, not inverting (expected not inverting), 0 of 2387 bits wrong
    PASS  chain_5            length 7746, not inverting (expected not inverting), 0 of 2383 bits wrong
    PASS  chain_6            length 7742, not inverting (expected not inverting), 0 of 2387 bits wrong
    PASS  chain_7            length 7746, not inverting (expected not inverting), 0 of 2383 bits wrong
    PASS  chain_8            length 196, not inverting (expected not inverting), 0 of 9933 bits wrong
    PASS  scan_flops         62144 flops on the chains, 62144 scan flops in the netlists

    PASS  chain_0            length 1318, not inverting (expected not inverting), 0 of 859 bits wrong
    PASS  chain_1            length 1318, not inverting (expected not inverting), 0 of 859 bits wrong
    PASS  chain_2            length 1319, inverting (expected inverting), 0 of 858 bits wrong
    PASS  chain_3            length 1318, not inverting (expected not inverting), 0 of 859 bits wrong
    PASS  chain_4            length 1318, not inverting (expected not inverting), 0 of 859 bits wrong
    PASS  chain_5            length 1319, inverting (expected inverting), 0 of 858 bits wrong
    PASS  chain_6            length 1318, not inverting (expected not inverting), 0 of 859 bits wrong
    PASS  chain_7            length 1319, inverting (expected inverting), 0 of 858 bits wrong
    PASS  scan_flops         10547 flops on the chains, 10547 scan flops in the netlists

The Vt lines are the slice's, then the top's::

    PASS  slvt_share               9.1% SLVT (at most 32%): LVT 13130, RVT 70027, SLVT 8336
    PASS  slvt_share               11.1% SLVT (at most 32%): LVT 18430, RVT 91978, SLVT 13720

The same run of ``make checks-all`` failed on flat timing across the levels alone
(``make check-flat``), which reads both final netlists with their own SPEF, the slice's under each
copy. Its figures are below, with the worst path across the slice boundary that the check notes.

=====================  ===========  ====================================================================
figure                 slack        worst path
=====================  ===========  ====================================================================
setup at SS            -23.6 ps     ``u_west_port.store_kept_q[20]`` to the output
                                    ``dispatch_store_entry[18]``, 71.7 ps of negative slack in all;
                                    the sign-off command reads the top's setup met on this layout
hold at SS             +0.8 ps
setup at FF            +181.7 ps
hold at FF             +1.9 ps
setup across slices    +8.2 ps      ``u_slice2/store_queue.pipe_e5[1].chunk_r[22]`` into
                                    ``u_csb.g_answer_column[2].g_port[1].answer_column_q[176]`` at SS
hold across slices     +13.7 ps     ``u_slice1/store_queue.pipe_e5[0].chunk_r[37]`` into
                                    ``u_csb.g_answer_column[1].g_port[0].answer_column_q[191]`` at FF
=====================  ===========  ====================================================================

Failing inputs
--------------

The target was also run where it cannot read its figures. On layout J, with a build folder that
does not exist, it listed 34 missing figures and 8 failed check lines and failed. With the
clock-layer check's bad input from ``tests/cases`` for both levels
(``CHECK_INPUT=tests/cases/clock_low_layers.def``), it reported ``clock_layer_share 15.4% of
11.4 um on M5-M6 (at least 90%)``, the missing SPEF and the top's unreadable layout, and failed.

We ran both again on the layout of the port mends. With a build folder that does not exist, it again listed 34
missing figures and 8 failed check lines and failed. With the same bad input it reported the same
share at the slice, ``clock_ports no net on ring_clk`` and a share of 0.0% at the top, and no
ring clock registers reached, 15 missing figures and 11 failed check lines in all, and failed. The
skew at the slices' pins and the estimate behind them were not compared with a flat timing run of
both levels.
