Equivalence of the placed netlists with the RTL
===============================================

Each level now ends its flow with a proof that the netlist of its last stage does what the RTL
does. For now that is the placed netlist, with the scan flops swapped in and the chains stitched,
which the placement writes beside its database (``build/LEVEL/place/LEVEL.v``). ``make
equiv-slice`` and ``make equiv-top`` run the check in ``build/LEVEL/equiv``, and CI runs both
after the placement. The target passes only on a proof: a difference and an undecided proof both
fail it. The settings are in ``tools/README.rst``.

What is compared
----------------

- The functional mode. ``scan_en`` is held at 0, and ``scan_mode`` too at the top, as the case
  analysis of the functional constraints holds them. The clocks are those of the constraints.
- Every output port but ``scan_out``, which the RTL ties low and the stitch drives from the chains.
  ``scan_in`` stays an input of both designs, so the proof also shows that no output depends on it
  in this mode.
- The inputs of every memory (``fakeregfile_32x46``, ``fakeregfile_64x64``), compared at their
  pins. Their outputs are free inputs on both sides.
- At the top, the four slices are black boxes on both sides and are compared at their pins. The
  stitch chains their scan inputs through the slices, so the copy of the netlist wires them as the
  RTL does (``scan_in[7:0]``). The slice's own proof shows them unread while ``scan_en`` is low.
- Clock gates are the same ICGx1 cells in RTL and netlist and are compared as cells.
- Registers need not pair one to one, and no reset is assumed: each power-up state of the netlist
  must behave as some state of the RTL from the first cycle on. The synchronous resets and the
  reset synchronizers of the top are checked as ordinary logic.

Runs
----

Every run used 4 threads. The RTL is the one in the work tree when each run started.

=====  ==============================================================  ====================  ======
level  netlist                                                         result                check
=====  ==============================================================  ====================  ======
slice  placed, ``make equiv-slice`` (85,068 cells, 11,015 scan flops)  proved                61 s
slice  the same, one gate changed                                      not equivalent        37 s
top    synthesized from the RTL of the time                            proved                24 s
top    synthesized before the last change of ``lsq_violation.sv``      not equivalent        27 s
top    placed, ``make equiv-top`` in a scratch build (120,136 cells)   proved                99 s
top    the same, two bits of a slice's ``data_data`` pin swapped       not equivalent        38 s
=====  ==============================================================  ====================  ======

``make equiv-slice`` took 1 min 44 s in all, because the new ``write_verilog`` line made the
placement run again (it gave the same database, byte for byte). The placed top came from the
project's own flow in a scratch build (``make BUILD=... equiv-top``, with the slice's trial views
taken from the shared slice placement), 6 min 7 s from views to proof, since the shared build had
no placed top yet.

For the failing case we copied the placed slice netlist into a scratch build folder and changed
cell ``_115854_`` from OAI22x1 to AOI22x1, which exchanges its AND and OR. The cell is the
write-queue multiplexer of bit 35 of store-data slot 1. The same target was run on that folder,
without placing again::

    make BUILD=SCRATCH -o SCRATCH/lsq_slice/place/lsq_slice.odb equiv-slice

It failed with make's exit 2 and named bit 35 of the write data of memory
``store_data.copy[0].bank[0]`` as the first difference. At the top, the swapped pins were found
the same way (``u_slice2.data_data[255]``), which shows that the slices' pins are compared. The
older synthesized top differed at ``violation_valid``, because its netlist predated a change of
the violation unit.

Notes
-----

- The checker's wall budget matters beyond its length. At 1,200 s the proof of the placed slice
  ended after 823 s without an answer, while 2,400, 3,600 and 7,200 s each gave the proof in
  about 60 s. The flow sets 3,600 s.
- At the top the RTL leaves some values open, so the check lets the netlist hold any value where
  the RTL has an unknown. In the runs above these were reads past the end of the 9-entry arrays
  ``buffer`` and ``buffer_live`` of ``lsq_forward_merge`` (rewritten since), the choice of each
  pipe's head valid bit there, which leaves open the case where neither of its two conditions
  holds, and one array index. Without that allowance the synthesized top had no answer after
  8 min 49 s.

Not covered
-----------

- Scan shift and test mode, and the chains themselves. The scan shift simulation covers them.
- At the top, glitches on clocks and resets and the crossings between ``ring_clk`` and
  ``core_clk``: with two clocks the checker's guard against them is off. The crossings are left to
  the crossing check of sign-off. At the slice the guard is on, but it is no crossing sign-off.
- The inside of the memories and, at the top, of the slices; timing of any kind.
- The shared build's placed top. Its first ``make equiv-top`` will come with the next top
  placement there.
- Stages after placement. When the clock tree and routing stages exist, they must write their
  netlist the same way and the check must move to the last of them (``EQUIV_STAGE``).
