Clock report of layout K
========================

We ran the clock report (``make clock-report THREADS=4``, one layout session at a time) on the
routed databases of layout K with the ECO stage, of the run record "Top: closure by class, second
round", both levels at their final stage. The report read a read-only copy of that build, named by
``CHECK_BUILD``, and built nothing. It took 21 s. Both levels pass the clock-layer share, and every
figure was read.

Clock layers
------------

::

    level      clocks                nets leaves routed   length um layers    share   limit verdict
    lsq_slice  core_clk               431    719 all        14437.1 M5-M6     96.4%     90% PASS
    lsq_top    core_clk, ring_clk     797   1431 all        38970.0 M6-M7     96.4%     90% PASS

    Length by layer, um
    lsq_slice  M2 65.0, M3 157.1, M4 298.4, M5 6038.4, M6 7878.3
    lsq_top    M2 88.4, M3 196.9, M4 347.5, M5 780.9, M6 19433.3, M7 18123.0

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
    lsq_top    core_clk  SS     registers and memories    19553    545.8     530.0    672.1    142.0
    lsq_top    core_clk  SS     slices' clock pins            4    215.5     200.7    231.6     30.9
    lsq_top    core_clk  FF     registers and memories    19553    339.0     326.6    404.1     77.6
    lsq_top    core_clk  FF     slices' clock pins            4    140.6     127.4    154.9     27.5
    lsq_top    ring_clk  SS     registers and memories      196     76.2      75.1     77.6      2.6
    lsq_top    ring_clk  FF     registers and memories      196     46.1      45.1     47.5      2.4

    pin                      SS registers at SS          FF registers at FF
    u_slice0/core_clk     205.7 527.9 to 569.7        132.1 319.2 to 345.2
    u_slice1/core_clk     200.7 522.9 to 564.7        127.4 314.5 to 340.5
    u_slice2/core_clk     231.6 553.8 to 595.6        154.9 342.0 to 368.0
    u_slice3/core_clk     223.8 546.0 to 587.8        147.8 334.9 to 360.9

    clock_report: 0 figures missing, 0 check lines failed

The four slices' clock pins now lie within 31 ps of each other at SS, slice 1 earliest and slice 2
latest. On layout J, slice 0 was reached about 100 ps before the other three. At SS the slices'
registers now span 522.9 to 595.6 ps and the top's own registers 530.0 to 672.1 ps. The report states no limit on skew or insertion delay, and
none is given in the specification.

Other own checks
----------------

The scan and Vt figures of layout K come from the own checks of both levels on the same build
(``make checks-all``). We ran the scan shift check (``make check-scan``) and the Vt check (``make
check-vt``) of both levels again on the same copy, with four threads, and they gave the same
lines. The scan and Vt checks passed at both levels. The integration notes take their chain
lengths and threshold counts from these runs. The scan lines are the top's, then the slice's::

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

    PASS  chain_0            length 1318, not inverting (expected not inverting), 0 of 859 bits wrong
    PASS  chain_1            length 1318, not inverting (expected not inverting), 0 of 859 bits wrong
    PASS  chain_2            length 1319, inverting (expected inverting), 0 of 858 bits wrong
    PASS  chain_3            length 1318, not inverting (expected not inverting), 0 of 859 bits wrong
    PASS  chain_4            length 1318, not inverting (expected not inverting), 0 of 859 bits wrong
    PASS  chain_5            length 1319, inverting (expected inverting), 0 of 858 bits wrong
    PASS  chain_6            length 1318, not inverting (expected not inverting), 0 of 859 bits wrong
    PASS  chain_7            length 1319, inverting (expected inverting), 0 of 858 bits wrong
    PASS  scan_flops         10547 flops on the chains, 10547 scan flops in the netlists

The top's chain lengths and polarities are those of layout J. The Vt lines are the slice's, then
the top's::

    PASS  slvt_share               9.1% SLVT (at most 32%): LVT 13130, RVT 70027, SLVT 8336
    PASS  slvt_share               9.4% SLVT (at most 32%): LVT 17545, RVT 100619, SLVT 12245

The same run of ``make checks-all`` failed on flat timing across the levels alone
(``make check-flat``), which reads both final netlists with their own SPEF, the slice's under each
copy. Its figures are below, with the worst path across the slice boundary that the check notes.

=====================  ===========  ====================================================================
figure                 slack        worst path
=====================  ===========  ====================================================================
setup at SS            -27.7 ps     ``store_addr_ssn[9]`` into ``u_port_stage.retry_q[0]``,
                                    562.3 ps in all
hold at SS             +18.7 ps
setup at FF            +195.0 ps
hold at FF             -2.5 ps      ``store_data_thread[0]`` into ``u_port_stage.data_port[0].valid_q``
setup across slices    -12.5 ps     ``u_slice2/store_queue.copy_e5[1].data_r[10]`` into
                                    ``u_forward_merge.pipe[1].column_first[0]`` at SS
hold across slices     +19.8 ps     ``u_alloc.alloc_load_lsn_q[5]`` into slice 0 at FF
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
