Top: the first whole sign-off
=============================

The whole sign-off ran once on the top built at commit 2174a4b, both levels from their sources
(``signoff run signoff/lsq_top.toml -j 4 --record``), in both modes. It judged the layout before the
hops over the north row and the repair on extracted wires (run record "Top routing: hops over the
north row and repair on extracted wires"). It was stopped after 3.5 hours, to free memory for the
slice's whole run, with ``routing``, ``ir``, ``levels``, ``goals``, ``faults`` and ``record`` not
reached. The deck (``drc``) alone took about 70 minutes.

Results
-------

===========  ======================================================================================
check        result
===========  ======================================================================================
equiv        FAIL: 24 of 3,480 slice inputs differ from the synthesized netlist, the slices' scan
             inputs, which the stitch chains through the slices
gatesim      FAIL: 0 of 24; every run stops at its first edge on ``transfer_unique``, an assertion of
             the slice's RTL, from every random start
crossings    FAIL: the configuration's inject bits had no crossing entry, and the shift-mode reset
             entry matched nothing, as shift mode is not searched
rtl          FAIL: the slices' scan inputs as in equiv, and 12 of 19,763 registers undecided
electrical   FAIL: slew over 120 ps at 1,548 pins at SS (worst 355 ps), and 172 ports wired to logic
             with no buffer
slack        FAIL: setup -131.3 ps at SS (960 of 42,945 endpoints, 24.0 ns in all), hold -4.2 ps at FF
             at the commit inputs (4 endpoints)
mutants      PASS: 28 of 30 and 18 of 20
drc          FAIL: 4 markers of M4.W.5 (minimum width 44 nm) at (316.29, 93.6 to 93.72), inside
             slice 3. They are the 24 nm pin squares of ``rdata_out[44]`` and ``rdata_out[45]`` of
             the copy's third memory, the two unused bits of the store-data word, which no wire
             covers; the kit has no layout for the memory, so the GDS holds its LEF pins. The deck
             ran on 337 of the die's 1,682 windows, and 178,486 markers of 15 rules that stock
             blocks break too are not judged
others       PASS: placement, lvs, grid, macros, parasitics, corners, clocks, constrained,
             exceptions, sdc and power
===========  ======================================================================================

Fixes
-----

- The RTL's assertions now wait for a first reset in their module (commit a7eb91c). Both levels'
  gate-level runs then pass 24 of 24.
- The inject bits join the held, qualified crossing of the configuration; the shift-mode reset
  entry is gone; the slices' scan inputs are held at 0 in the functional comparison (commit
  e7a24e9). ``crossings`` then passed 5 of 5, ``rtl`` 7 of 7 and ``equiv`` 6 of 6 on the same
  layout (``--only crossings,rtl`` and ``--only equiv``). ``rtl`` still rests 2 of 63,427 compare
  points on random cycles, which it notes.
- Slack, the electrical limits and the deck's markers are listed in ``signoff/pending``.

Not run
-------

The present layout has not had a whole run. CI runs the sign-off command's placement, macro, grid
and slack checks on it; a dry run of CI with the constraint and exception audits too took them
past an hour and a half, so at the top these two run in ``make signoff``. ``--only power,ir`` ran
on it once: 71.3 mW, and a static drop of 9.52% on VDD and 8.95% on VSS against 2%, at the two
memories of the committed-store buffer::

    fail drop/VDD: 9.5174 % (at most 2), 66.6 mV at u_csb.g_memory[0].u_memory.u_macro (470.47, 201.264)
    fail drop/VSS: 8.9504 % (at most 2), 62.7 mV at u_csb.g_memory[1].u_memory.u_macro (489.64, 201.264)

M5 straps every 1.44 um over both memories, joined to the M6 straps as in the slice, took the drop
only to 8.35% and 7.86%, and the routed top then missed setup by 109.7 ps in the flow (against
71.9 ps). The memories' own rails are therefore not the main resistance; the path from the bumps
down to the NE block has not been traced, and the straps are not in.
