Top: the second whole sign-off
==============================

The whole sign-off ran on the top built at commit 3c1abbc, both levels from their sources
(``signoff run signoff/lsq_top.toml -j 8 --record``), in both modes. After 3 hours 7 minutes, with
the audits of both modes done, the machine ran out of memory while grid trials ran beside it (run
records "Top: static drop at the buffer memories" and "Slice: stubs on the unread memory
outputs"), and the run was killed. ``routing``, ``ir`` (VDD had finished, VSS not), ``levels``,
``goals``, ``faults`` and ``record`` were not reached, so no figure was recorded.

Results
-------

===========  ======================================================================================
check        result
===========  ======================================================================================
slack        FAIL, listed: setup -79.3 ps at SS (320 of 42,945 endpoints, 6.272 ns in all), worst
             ``u_order_seq.order_line[29]`` to ``u_slice2/order_line[29]``; hold -0.3 ps at FF in
             shift mode, ``scan_in[6]`` to ``u_slice0/scan_in[6]``
electrical   FAIL, listed: slew over 120 ps at 1,786 pins at SS (592 at TT, 288 at FF), worst
             272 ps at the hop buffers' inputs ``hop_buffer37264/A`` and ``hop_buffer38096/A``; 151
             ports meet logic with no buffer
drc          FAIL, listed: the 4 markers of M4.W.5 at (316.29, 93.61) to (316.31, 93.71), the pin
             squares of the slices' unread memory outputs; 337 of 1,682 windows
ir           not judged: VDD read 9.52%, as in the earlier ``--only power,ir`` run
mutants      PASS: 28 of 30 and 18 of 20; survivors 7, 17, 91 and 98 as before (``runs/mutants.rst``)
gatesim      PASS: 24 of 24
crossings    PASS: 5 of 5
rtl, equiv   PASS: 7 of 7 and 6 of 6, functional mode; 3 of 63,427 compare points rest on 20,000
             random cycles
constrained  PASS: 19 of 19 and 3 of 3; the audit took 46 minutes a mode on one core
exceptions
others       PASS: lock, size, design, structure, bench, coverage, placement, lvs, grid,
             parasitics, corners, macros, power (71.3 mW), clocks and sdc
===========  ======================================================================================

This run is the first to pass ``gatesim``, ``crossings``, ``rtl`` and ``equiv`` at the top, the
faults that the first whole run found (run record "Top: the first whole sign-off").

Not run
-------

The top has still had no whole run to its end, and ``runs/signoff.csv`` holds no top figure
(``signoff/pending``, lsq_top:record).
