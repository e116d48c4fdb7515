Floorplan check on a faulty layout
==================================

The floorplan check (``flow/check_floorplan.tcl``, ``make check-floorplan LEVEL=...``) holds a
placed level and its flow settings to the plan's floorplan and scan targets. To show that it can
fail, we moved one pin of the placed top (run G of the first global route) in its DEF and ran the
check on that DEF. ``snoop_valid`` went from the north edge over the NE block (408.492, 290.208 um)
to the west edge (0.012, 260.010 um).

The check exited with 1 and named the pin::

    FAIL  pin_sides              1 of 1395 pins misplaced, such as snoop_valid on west, not north
    check_floorplan: lsq_top, 1 failed

Every other item passed, as on the unchanged layout, where all pass:

==============  ====================================================  =========  =========
item            target                                                unchanged  moved pin
==============  ====================================================  =========  =========
pin_sides       each port on its interface's edge                     pass       fail
channels_empty  no cell in the slice cluster                          pass       pass
notch_empty     no cell or row in the notch                           pass       pass
scan_chains     9 chains from scan_in to scan_out, slices spliced in  pass       pass
==============  ====================================================  =========  =========

The same check, run on the placed layout of run B, failed with 13,332 cells in the cluster's
channels, the fault that had filled the middle channel in the first runs.

The slice passes it too (eight chains, 11,015 scan flops, 1,718 pins on the north edge, six
macros in one row, 69.1% of the core after placement).

Not checked here: the check reads a placed design, so it does not see routed wires, only the
global routes when the database has them.
