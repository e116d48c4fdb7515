Clock report of the final layouts
=================================

We ran the clock report (``make clock-report THREADS=8``, one layout session at a time) on the
routed databases of the layout of the violation mends (run record "Top: violation mends", layout
M3), both levels at their final stage. The report read the build and built nothing. Both levels
pass the clock-layer share, and every figure was read. The ECO stage changes no clock cell, so the
clock figures are also those of the same layout before its swap below 20 ps.

Clock layers
------------

::

    level      clocks                nets leaves routed   length um layers    share   limit verdict
    lsq_slice  core_clk               431    719 all        14437.1 M5-M6     96.4%     90% PASS
    lsq_top    core_clk, ring_clk     850   1361 all        38040.2 M6-M7     95.9%     90% PASS

    Length by layer, um
    lsq_slice  M2 65.0, M3 157.1, M4 298.4, M5 6038.4, M6 7878.3
    lsq_top    M2 87.9, M3 242.2, M4 285.2, M5 931.6, M6 16271.4, M7 20222.0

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
    lsq_top    core_clk  SS     registers and memories    19766    539.0     515.0    668.0    153.0
    lsq_top    core_clk  SS     slices' clock pins            4    213.6     179.0    250.1     71.1
    lsq_top    core_clk  FF     registers and memories    19766    329.2     310.7    399.6     88.9
    lsq_top    core_clk  FF     slices' clock pins            4    134.9     111.4    159.9     48.6
    lsq_top    ring_clk  SS     registers and memories      196     80.7      79.9     81.6      1.7
    lsq_top    ring_clk  FF     registers and memories      196     48.6      47.6     49.3      1.7

    pin                      SS registers at SS          FF registers at FF
    u_slice0/core_clk     179.0 501.2 to 543.0        111.4 298.5 to 324.5
    u_slice1/core_clk     218.6 540.8 to 582.6        132.5 319.6 to 345.6
    u_slice2/core_clk     206.6 528.8 to 570.6        135.9 323.0 to 349.0
    u_slice3/core_clk     250.1 572.3 to 614.1        159.9 347.0 to 373.0

    clock_report: 0 figures missing, 0 check lines failed

The four slices' clock pins lie within 72 ps of each other at SS, slice 0 earliest and slice 3
latest. At SS the slices' registers span 501.2 to 614.1 ps and the top's own registers 515.0 to
668.0 ps. The report states no limit on skew or insertion delay, and none is given in the
specification.

Other own checks
----------------

The scan, Vt and flat figures come from the own checks of both levels on the same layout (``make
checks-all THREADS=8``). The scan and Vt checks passed at both levels. The integration notes take
their chain lengths and threshold counts from these runs. The scan lines are the top's, then the
slice's::

    PASS  chain_0            length 7742, not inverting (expected not inverting), 0 of 2387 bits wrong
    PASS  chain_1            length 7743, inverting (expected inverting), 0 of 2386 bits wrong
    PASS  chain_2            length 7746, not inverting (expected not inverting), 0 of 2383 bits wrong
    PASS  chain_3            length 7743, inverting (expected inverting), 0 of 2386 bits wrong
    PASS  chain_4            length 7742, not inverting (expected not inverting), 0 of 2387 bits wrong
    PASS  chain_5            length 7747, inverting (expected inverting), 0 of 2382 bits wrong
    PASS  chain_6            length 7742, not inverting (expected not inverting), 0 of 2387 bits wrong
    PASS  chain_7            length 7747, inverting (expected inverting), 0 of 2382 bits wrong
    PASS  chain_8            length 196, not inverting (expected not inverting), 0 of 9933 bits wrong
    PASS  scan_flops         62148 flops on the chains, 62148 scan flops in the netlists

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
    PASS  slvt_share               12.9% SLVT (at most 32%): LVT 16152, RVT 100868, SLVT 17276

The same run of ``make checks-all`` failed on flat timing across the levels alone
(``make check-flat``), which reads both final netlists with their own SPEF, the slice's under each
copy. Its figures are below, with the worst path across the slice boundary that the check notes.

=====================  ===========  ====================================================================
figure                 slack        worst path
=====================  ===========  ====================================================================
setup at SS            -78.6 ps     ``u_west_port.offer_fire_q`` to the output
                                    ``dispatch_store_entry[6]``, 1,914 ps of negative slack in all
hold at SS             -1.4 ps
setup at FF            +120.6 ps
hold at FF             -5.0 ps      the input ``flush_thread[0]`` into ``u_west_port.report_pop``
setup across slices    -5.1 ps      ``u_port_stage.store_port[0].valid_q`` into slice 2's clock gate
                                    enable ``u_slice2/port[0].store_gate.u_icg/ENA`` at SS
hold across slices     +27.1 ps     ``u_slice1/store_queue.copy_e5[1].data_r[62]`` into
                                    ``u_csb.g_answer_column[1].g_port[1].answer_column_q[134]`` at FF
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
