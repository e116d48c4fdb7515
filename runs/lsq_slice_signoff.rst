Slice: the whole sign-off passes
================================

The whole sign-off ran on the slice built from its sources at commit 0d198cd, with the testbench of
commit 604221f (``signoff run signoff/lsq_slice.toml -j 4 --record``, both modes, 61 minutes). It
passed, and its main figures are in ``runs/signoff.csv``::

    SIGNOFF PASS lsq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It ran whole again on the slice with the stubs on its unread memory outputs (commit 877f485, the
same build as this commit's, 69 minutes beside other runs), passed the same 27 checks, and renewed
the figures: setup +25.7 ps at SS, hold +10.0 ps at FF, 64.1 mW (run record "Slice: stubs on the
unread memory outputs").

Against the first whole run (run record "Slice: clock tree, routing, GDS and the first whole
sign-off") four checks had failed. The memory grid fixed the drop, the RTL's checks that wait for a
first reset fixed the gate-level runs, and the new directed phases fixed the slice's mutant draw.
The record check had no figures to compare, and this run wrote them.

=========================  ===================================  ====================================
check                      first whole run (cb45a44)            this run
=========================  ===================================  ====================================
ir                         3.31% VDD, 3.54% VSS (limit 1%)      0.81% VDD, 0.91% VSS
gatesim                    fails from one random start          24 of 24
mutants                    22 of 30, 14 of 20                   29 of 30, 20 of 20
slack                      setup +20.9 ps, hold +10.8 ps (FF)   setup +25.7 ps, hold +9.9 ps (FF)
clocks                     port skew 16.1 ps                    port skew 15.1 ps (limit 45.7 ps)
power                      64.1 mW                              64.1 mW
=========================  ===================================  ====================================

The deck ran 258 rules on sampled windows and found nothing. The top's deck found 4 markers on the
pin squares of two unused outputs of one of the slice's memories (run record "Top: the first whole
sign-off"); this run's windows did not cover them, and the slice's row for them is not in
``signoff/pending``, since nothing fails under it at this level.
