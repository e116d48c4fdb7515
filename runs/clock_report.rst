Clock report of the final layouts
=================================

We ran the clock report (``make clock-report THREADS=4``, one layout session at a time) on the
routed databases of the layout of the port mends (run record "Top: port mends"), both levels at
their final stage. The report read a copy of that build, named by ``CHECK_BUILD``, and built
nothing. Both levels pass the clock-layer share, and every
figure was read.

Clock layers
------------

::

    level      clocks                nets leaves routed   length um layers    share   limit verdict
    lsq_slice  core_clk               431    719 all        14437.1 M5-M6     96.4%     90% PASS
    lsq_top    core_clk, ring_clk     468   1062 all        27251.7 M6-M7     96.2%     90% PASS

    Length by layer, um
    lsq_slice  M2 65.0, M3 157.1, M4 298.4, M5 6038.4, M6 7878.3
    lsq_top    M2 75.6, M3 173.6, M4 265.4, M5 511.2, M6 12524.6, M7 13701.3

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
    lsq_top    core_clk  SS     registers and memories    19669    528.9     510.3    653.4    143.1
    lsq_top    core_clk  SS     slices' clock pins            4    193.1     170.1    214.5     44.4
    lsq_top    core_clk  FF     registers and memories    19669    335.9     317.0    402.5     85.6
    lsq_top    core_clk  FF     slices' clock pins            4    133.1     112.5    152.2     39.7
    lsq_top    ring_clk  SS     registers and memories      196     78.4      76.9     79.9      2.9
    lsq_top    ring_clk  FF     registers and memories      196     46.8      44.3     48.0      3.7

    pin                      SS registers at SS          FF registers at FF
    u_slice0/core_clk     170.1 492.3 to 534.1        112.5 299.6 to 325.6
    u_slice1/core_clk     183.5 505.7 to 547.5        124.9 312.0 to 338.0
    u_slice2/core_clk     204.4 526.6 to 568.4        142.9 330.0 to 356.0
    u_slice3/core_clk     214.5 536.7 to 578.5        152.2 339.3 to 365.3

    clock_report: 0 figures missing, 0 check lines failed

The four slices' clock pins lie within 45 ps of each other at SS, slice 0 earliest and slice 3
latest. At SS the slices' registers span 492.3 to 578.5 ps and the top's own registers 510.3 to
653.4 ps. The report states no limit on skew or insertion delay, and
none is given in the specification.

Other own checks
----------------

The scan and Vt figures come from the own checks of both levels on the same copy (``make
checks-all CHECK_BUILD=... THREADS=4``). The scan and Vt checks passed at both levels. The integration notes take their chain
lengths and threshold counts from these runs. The scan lines are the top's, then the slice's::

    PASS  chain_0            length 7730, not inverting (expected not inverting), 0 of 2399 bits wrong
    PASS  chain_1            length 7730, not inverting (expected not inverting), 0 of 2399 bits wrong
    PASS  chain_2            length 7735, inverting (expected inverting), 0 of 2394 bits wrong
    PASS  chain_3            length 7730, not inverting (expected not inverting), 0 of 2399 bits wrong
    PASS  chain_4            length 7730, not inverting (expected not inverting), 0 of 2399 bits wrong
    PASS  chain_5            length 7735, inverting (expected inverting), 0 of 2394 bits wrong
    PASS  chain_6            length 7730, not inverting (expected not inverting), 0 of 2399 bits wrong
    PASS  chain_7            length 7735, inverting (expected inverting), 0 of 2394 bits wrong
    PASS  chain_8            length 196, not inverting (expected not inverting), 0 of 9933 bits wrong
    PASS  scan_flops         62051 flops on the chains, 62051 scan flops in the netlists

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
    PASS  slvt_share               10.7% SLVT (at most 32%): LVT 15683, RVT 100136, SLVT 13869

The same run of ``make checks-all`` failed on flat timing across the levels alone
(``make check-flat``), which reads both final netlists with their own SPEF, the slice's under each
copy. Its figures are below, with the worst path across the slice boundary that the check notes.

=====================  ===========  ====================================================================
figure                 slack        worst path
=====================  ===========  ====================================================================
setup at SS            -43.2 ps     ``u_west_port.store_entry_q[23]`` to the output
                                    ``dispatch_store_entry[23]``, 454.7 ps in all; the sign-off
                                    command's output setup on the same layout reads +69.7 ps
hold at SS             +8.1 ps
setup at FF            +172.4 ps
hold at FF             -9.4 ps      ``store_data_thread[3]`` into ``u_port_stage.data_port[1].valid_q``,
                                    89.1 ps in all on ten input ports
setup across slices    -4.2 ps      ``u_slice2/store_queue.copy_e5[0].data_r[19]`` into
                                    ``u_forward_merge.pipe[0].column_first[0]`` at SS
hold across slices     +10.9 ps     ``u_slice1/store_queue.pipe_e5[1].ssn_r[8]`` into
                                    ``u_forward_merge.pipe[1].column_second_wins`` at FF
=====================  ===========  ====================================================================

Failing inputs
--------------

The target was also run where it cannot read its figures. On layout J, with a build folder that
does not exist, it listed 34 missing figures and 8 failed check lines and failed. With the
clock-layer check's bad input from ``tests/cases`` for both levels
(``CHECK_INPUT=tests/cases/clock_low_layers.def``), it reported ``clock_layer_share 15.4% of
11.4 um on M5-M6 (at least 90%)``, the missing SPEF and the top's unreadable layout, and failed.

We ran both again with this report. With a build folder that does not exist, it again listed 34
missing figures and 8 failed check lines and failed. With the same bad input it reported the same
share at the slice, ``clock_ports no net on ring_clk`` and a share of 0.0% at the top, and no
ring clock registers reached, 15 missing figures and 11 failed check lines in all, and failed. The
skew at the slices' pins and the estimate behind them were not compared with a flat timing run of
both levels.
