Own checks
==========

Sign-off does not measure some of the targets, so we check them with our own
scripts. These scripts also run the scan shift and reset simulations and time
both levels flat. Each check prints a PASS or FAIL line that gives the figure
and the limit, and exits with an error if any line fails. A missing input, a
tool error or a log without the check's closing "0 failed" line counts as a
failure. The checks only read a layout and never build one. By default they
read the final stage (``CHECK_STAGE=final``) of the build folder
(``CHECK_BUILD=build``), and logs go to ``build/checks/LEVEL/STAGE``.

.. code-block:: sh

   make checks LEVEL=lsq_slice                    # every check of the slice
   make checks LEVEL=lsq_top                      # the top's, with flat timing and reset
   make check-scan LEVEL=lsq_top CHECK_STAGE=place
   make check-reset RESET_SOURCE=netlist
   make check-cases                               # every check on its bad input

Checks and limits
-----------------

============  ==========================  ========================================================================  =================================
check         target                      limit                                                                     script
============  ==========================  ========================================================================  =================================
Vt mix        ``check-vt``                SLVT at most 32% of the level's cells                                     ``flow/checks/vt_mix.tcl``
clock layers  ``check-clock-layers``      90% of clock length above the leaf level on M5-M6 (slice) or M6-M7 (top)  ``flow/checks/clock_layers.tcl``
skew          ``check-skew``              figures only, see below                                                   ``flow/checks/clock_skew.tcl``
flat timing   ``check-flat``              setup and hold slack at least 0, SS and FF                                ``flow/checks/flat_timing.tcl``
scan shift    ``check-scan``              every chain shifts, length and polarity                                   ``tb/scan_shift_tb.sv``
reset         ``check-reset``             no control output unknown                                                 ``tb/reset_known_tb.sv``
channels      ``check-floorplan-layout``  at most 12 um between slices                                              ``flow/check_floorplan.tcl``
utilization   ``check-floorplan-layout``  56% setting, at most 75% placed                                           ``flow/check_floorplan.tcl``
============  ==========================  ========================================================================  =================================

The floorplan check already covers the slices' channels and utilization, so
``check-floorplan-layout`` runs it on any stage's layout without building it.
Note that ``make check-floorplan`` builds the placed layout first.

Vt mix
~~~~~~

We count standard cells by their flavour (``_L``, ``_R``, ``_SL``), at each
level alone. Tap, fill and decap cells are physical only and are not counted,
and neither are macros or hardened blocks. A cell of no known flavour fails.

Clock layers
~~~~~~~~~~~~

We trace the clock network from ``core_clk`` (and ``ring_clk`` at the top)
through buffers, inverters and clock gates. A net is above the leaf level when
it drives a buffer, an inverter, a clock gate or a slice's clock pin, where the
slice's own tree goes on. A net that drives only flops and memories is a leaf
net and is not counted. We add up the routed length of the nets above the leaf
level by layer, vias aside. The layers and the share are read from the grade
set-up. The check fails when none of these nets has wires ("no routed clock"),
and also when only some of them do.

Skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives no limit on skew or insertion delay, so the check
reports figures only. For each clock and corner (SS and FF, in one session
each), it gives the late arrival of the rising edge at every register clock pin
with propagated clocks and the grade's derates: the mean and range, and the
skew as the range. At the top it also gives the arrival at each slice's clock
pin. The check fails when no tree is built, when there are no parasitics, or
when a register clock pin has no arrival.

Parasitics come from the stage's own SPEF if it wrote one. Otherwise they are
extracted from the routed wires (``flow/checks/parasitics.tcl``). A layout
without wires gets no SPEF. We do not write an estimated SPEF from the
placement, because the layout tool's ``estimate_parasitics -spef_file`` writes
values about 1e9 off the units in the file's header.

Flat timing
~~~~~~~~~~~

The slice's netlist is read, then the top's. ``lsq_top`` is linked with the
slice netlist under every copy and timed with the top's functional constraints.
The top's SPEF is read first, and then the slice's once for each copy, with
``-path``. Loaded drivers without parasitics fail the check. The constraints are
read after the parasitics, because the port budgets count from the register
nearest the mean clock arrival, which the constraints pick when they are read. Clocks are
propagated once the netlists contain a tree and ideal before. Setup and hold
must both be at least 0 at each corner. The top's constraints end the paths
into the slices' scan inputs at the slice pins. In the flat netlist those pins
are hierarchical, so the script cuts the same paths through them. The worst
paths are written to ``flat_CORNER_setup.rpt`` and ``flat_CORNER_hold.rpt``.
The worst path through a slice's pins is printed as a note, because the top's
own run times it against the slice's views.

Scan shift
~~~~~~~~~~

The level's netlist is simulated in four states from X, using the kit's cell
models (one renamed copy for each flavour) and the macros' models. At the top,
the slice's netlist stands under each copy. Only the clocks, resets and scan
ports are driven, with ``scan_en`` and ``scan_mode`` high and both clocks at
100 MHz. Every chain first receives zeros for a whole bound (2,048 edges in the
slice and 10,000 at the top), then a single one and then its own pseudo-random
bits. The value that comes out after the flush gives the chain's polarity. The
marker's first change at the output gives the chain's length, and every later
bit must equal the bit sent that many edges earlier. Every stage is a scan flop
with only QN, so a chain of odd length must invert. Together the chains must
hold every scan flop of the netlists.

Reset
~~~~~

``lsq_top`` is held in reset for 60 core edges and then run for 200. Both reset
pins are low at the start, both clocks run, ``scan_en`` and ``scan_mode`` are
low, every valid input is 0 and every ready input is 1. Every data input is
left open, so it reads as X. From edge 40 on, the control outputs are read at
every falling edge, in reset and after it. Edge 40 comes after the
synchronizers and the ready registers and after three edges of the ring clock.
The check runs on the RTL by default, or on the stage's netlists.

The control outputs are the handshakes and the dispatch slot flags:
``dispatch_ready``, ``dispatch_load_free``, ``dispatch_store_free``,
``load_addr_ready``, ``store_addr_ready``, ``store_data_ready``,
``forward_valid``, ``commit_ready``, ``flush_ready``, ``violation_valid``,
``drain_valid``, ``snoop_ready`` and ``ring_out_valid``. The remaining outputs
carry data that their valid qualifies (``forward_retry`` included), and
``scan_out`` carries test data.

Bad inputs
----------

``make check-cases`` runs each check on a small bad input from ``tests/cases``.
It passes only if every check fails there with the expected FAIL line.

============  ================================================================  =========================================================================================
check         bad input                                                         seen failing
============  ================================================================  =========================================================================================
Vt mix        ``vt_mix_slvt.def``: 3 of 6 cells SLVT                            ``FAIL slvt_share 50.0% SLVT (at most 32%)``
clock layers  ``clock_low_layers.def``: clock trunk on M3                       ``FAIL clock_layer_share 15.4% of 11.4 um on M5-M6``
skew          ``clock_no_tree.def``: port drives the flops                      ``FAIL clock_tree no clock tree``
flat timing   ``flat_slow_*.v``: 48 buffers in a slice path                     ``FAIL setup_SS worst -437.7 ps``
scan shift    ``scan_broken_slice.v``: inverter, skipped flop, open scan input  ``FAIL chain_3 length 2, inverting (expected not inverting)``, chain 6 and the flop count
reset         ``reset_unknown_top.sv``: drain_valid never reset                 ``FAIL after_reset.drain_valid unknown at core edge 61``
channels      ``channels_wide_top.def``: 20 um channels                         ``FAIL channels 20.000 um between columns``
utilization   ``utilization_full_slice.def``: rows 84% full                     ``FAIL utilization 84.0% of the core after placement``
============  ================================================================  =========================================================================================

The placed layouts are bad inputs for the checks that need a tree or wires.
They fail the clock layer check with "no routed clock" and the skew check with
"no clock tree".

At the placed stage
-------------------

Before the clock tree and routing, we ran every check on the placed layouts.
The layouts had no parasitics, and the clocks were ideal in flat timing.

============  =========================================  =====================================================
check         lsq_slice                                  lsq_top
============  =========================================  =====================================================
Vt mix        4.5% SLVT of 80,892 cells                  12.4% SLVT of 111,180 cells
clock layers  fails, no routed clock                     fails, no routed clock
skew          fails, no clock tree                       fails, no clock tree
scan shift    8 chains of 1,320 and 1,321, 10,563 flops  9 chains of 7,725 to 7,730 and 196, 62,015 flops
reset         not applicable                             13 control outputs known, RTL and netlists
flat timing   not applicable                             setup 90.9 ps (SS), hold -13.2 ps (SS), -13.3 ps (FF)
channels      not applicable                             11.988 um and 11.880 um
utilization   68.0% placed, 56% setting                  63.4% outside the notch (no limit)
============  =========================================  =====================================================

Hold is not yet repaired at the placed stage, so the flat hold failure is
expected there.
