Top routing: hops over the north row and repair on extracted wires
==================================================================

The first routed top (commit 2174a4b, ``make final-top``) missed setup at SS by 122.9 ps, with
23.6 ns of total negative slack, and hold at FF by 5.2 ps. The flow then repaired nothing after the
clock tree. All runs below start from the same slice views and differ only in the top's placement
and routing scripts. Figures are from each run's final stage (extracted, SS with every derate; hold
also at FF).

Cause
-----

The worst paths ran between the band and the south row's slices, and more than half of their
delay was buffers along a detour. A path from the store-data port registers at the band's west end
to slice 3 ran east along the band to the NE block, south through the NE block, and back west
through the middle channel to the pin, about 550 um for a straight distance of about 350 um::

    -122.9  u_port_stage.data_port[0].data_q[122] -> u_slice3/data_data[122]
            buffers at (69,247) (109,248) ... (366,228) (414,229) (416,181) (415,134) (421,116)

At the placement, 457 of slice 3's pins were wired to cells in the NE block, although tracing
through the repeaters put the logic of 251 of them in the band. The middle channel and the strip
beside the cluster have no rows, so the repair's buffers over the north row were legalized into the
NE block beside the channel's east mouth, and the nets followed them.

Fix
---

- Each south-row pin whose logic lies in the band gets one buffer in the band's bottom row
  straight above it (``flow/lsq_top/hops.tcl``, 1,744 buffers), and the wire between is left to the
  router, which takes it over the north row. Pins whose logic lies in the NE block keep the way
  through the channel.
- After detailed routing, rounds of setup and hold repair on extracted wires, each routed and
  extracted again.

A repair on the global routes was tried too. Its estimate read the top far worse than the
extraction later did (-369 ps against -123 ps), and the buffers that it added left the routed top
worse.

===========================================  ===========  ==========  ==========  ============
run                                          setup, SS    TNS         hold, FF    band at the
                                                                                  first route
===========================================  ===========  ==========  ==========  ============
no repair after the tree (2174a4b)           -122.9 ps    -23.6 ns    -5.2 ps     26 tracks
repair on extracted wires                    -122.2 ps    -23.9 ns    +2.3 ps     26 tracks
hops and repair on extracted wires           -71.9 ps     -7.4 ns     0.0 ps      78 tracks
hops, repair on global routes and extracted  -153.7 ps    -27.3 ns    +5.3 ps     78 tracks
hops, tree with 60 ps of useful skew         -107.6 ps    -8.0 ns     -0.8 ps     78 tracks
===========================================  ===========  ==========  ==========  ============

The hops doubled the band's overflow at the first global route (26 to 78 tracks), as their
buffers crowd the band's bottom rows. The later routes still end with no router violation.

Two more runs were stopped or set aside. Holding the hop nets to M7 alone left 637 tracks of
overflow at global route and 1,784 router violations after five passes, so the run was stopped.
A run that also let timing-driven placement copy registers made no copy, yet its placement came
out slightly different and it ended at -47.4 ps (-3.6 ns) with hold at -4.9 ps. We take that as
the spread between placements of equal quality, about 25 ps, and did not adopt the setting.

Buffers on every port were tried last, since sign-off had found 172 ports wired straight to logic.
They took setup to -19.2 ps (0.27 ns in total), but hold at FF then failed by 27.0 ps at the
store-data parity registers. Those paths have no room either way: at SS their setup slack lies
between -6 and +19 ps, and the 27 ps of delay that hold needs at FF would cost about four times as
much at SS. The port buffers are therefore not in, and the ports stay open in ``signoff/pending``.

What is left
------------

The worst paths now run from the NE block's port stage and ordering sequencer to slice 2, the far
corner of the cluster (about 530 um), from the store-data inputs through the parity trees at the
band's west end, and from the forwarding merge's flush register to its slot registers in the NE
block. The slice pins' hop wires do not all run on M7: some climb the vertical channel on M3 and
M2, and a few hop buffers see over 200 ps of transition. These are listed in ``signoff/pending``.
