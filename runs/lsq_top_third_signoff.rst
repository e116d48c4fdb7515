Top: the third whole sign-off
=============================

The layout of commit 7b67b75, rebuilt from its committed files on a new machine (the flow's final
stage reads -94.8 ps of setup at SS and +2.4 ps of hold at FF, as before), had two whole sign-off
runs, both modes, with 8 threads:

- The slice's whole run, to its default folder, where the top's check ``levels`` reads it
  (``signoff run signoff/lsq_slice.toml -j 4``): SIGNOFF PASS, 28 checks passed; record passed,
  20 of 20 figures within 2% of ``runs/signoff.csv``.
- The top's whole run (``signoff run signoff/lsq_top.toml -j 8 --out`` a folder of its own),
  started beside it. It reached its end: SIGNOFF FAIL, 24 checks passed; ir and drc failed; slack,
  electrical, goals and record open.

An earlier whole run of the top on the same layout, made before the slice's run stood in its
folder, also reached its end and wrote the top's figures to ``runs/signoff.csv`` (``--record``);
its log was lost with its machine, and only the figures that it recorded remain. Without the
slice's run, levels failed there and the power counted the top alone.

Results of the top's run
------------------------

Passed: lock, size, design, structure, bench, equiv, coverage, gatesim, placement, crossings,
grid, rtl, lvs, mutants, power, macros, parasitics, corners, exceptions, clocks, constrained, sdc,
routing, levels. Not applicable: frozen, rebuilt, antenna (the kit has none), faults (none
listed). Excerpts of the misses::

    FAIL  drc          3 of 4 items passed, 2262 s
            fail pending/*: nothing fails under the pending row lsq_top:drc: remove the row
            note: the deck ran on 337 of the die's 1682 windows; --seed draws others
    FAIL  ir           0 of 2 items passed, 2852 s
            fail drop/VDD: 5.2139 % (at most 2), 36.5 mV at u_slice3 (268.839, 54.273)
            fail drop/VSS: 5.4976 % (at most 2), 38.5 mV at u_slice3 (268.839, 53.889)
    OPEN  electrical   6 of 13 items passed, 3117 s
            fail slew/func/SS: 2096 pins over; worst load_slew69818/A 0.4104 ns (at most 0.12)
            fail slew/func/FF: 351 pins over; worst u_slice2/flush_thread[0] 0.2484 ns (at most 0.1196)
            fail port_buffers: 151 ports meet logic with no buffer or pad between
    OPEN  slack        35 of 36 items passed, 3120 s
            fail setup/func/SS: -0.094909 ns (at least 0), u_slice2/copy_data[118] to
                 u_forward_merge.pipe[1].column_first[0]$_DFF_P_/D; 426 of 42945 endpoints miss, by 8.031 ns in all
    OPEN  goals        2 of 6 items passed
            fail bench_ordering_searches_per_cycle: 0.784 (at least 0.98)
    OPEN  record       20 of 21 items passed
            fail power_mw: 329.01, recorded as 72.684 (within 1.45)

The deck's four markers on the slices' unread memory outputs are gone with the slice's pin stubs
(run record "Slice: stubs on the unread memory outputs"), so the row ``lsq_top:drc`` was taken off
the pending list. The deck ran on 337 of the die's 1,682 windows, as the check draws them.

Power and the record
--------------------

With the slice's run in place, each slice counts with its own run's power: 64.08 mW each, and the
top reads 329.01 mW in all, of which 72.68 mW is its own. ``runs/signoff.csv`` holds 72.684 mW, from
the earlier run that had no slice run to read. Every other figure agrees with the record. The row
``lsq_top:record`` says so; the figures have not been recorded again from this run.

Static drop at the slices
-------------------------

The earlier run, with no slice power, read the top's drop at 1.50% on VDD; with 64.1 mW in each
slice it reads 5.21% on VDD and 5.50% on VSS, and the worst node is each slice's (0.6635 V at
slice 3, 0.6647 V at slice 1, 0.6652 V at slice 2, 0.6669 V at slice 0). The top's own cells read
at most 12.4 mV (1.77%), near slice 2's clock buffer in the north band.

The analysis's current file shows how each slice's current enters. It is fed in at the middle of
each of the slice's 20 VDD pins on M6 (0.288 um wide, 170 um long; x = 268.839 um in slice 3), and
runs along the pin to the nearest of the top's M7 straps, which stand 21.6 um apart over the slices
(x = 263.368 um and 284.968 um over slice 3)::

    M6 263.368 -> 268.839, y 19.173    3.888 mA
    M6 268.839 -> 284.968, y 19.173    1.287 mA
    M6 263.368 -> 268.839, y 56.973    2.966 mA
    M6 268.839 -> 284.968, y 56.973    1.311 mA

At 0.38 ohm a square, the 5.5 um to the western strap is about 7.2 ohm, and 3 mA on it is about
22 mV of the 36.5 mV. The rest lies in the M8/M9 mesh and its vias from the bumps, where the
largest currents of the run are (12.7 mA next to a bump at x 95 um, y 20.7 um).

Not yet tried: M7 straps over the slices at a pitch of a few microns (a grid of their own, as the
buffer memories have), which shortens the run along each pin; and with them the mesh drop from the
bumps. The grid trial script (``flow/trials/grid_drop.tcl``) reads the instance powers of a run's
drop analysis, so it now takes the slices' power too; it has not been run on such a grid.
