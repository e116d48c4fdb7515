Port registers on every input of the top
========================================

In the placed top of the first global route, the worst paths started at input
ports. After the 460 ps of the port budget, ``dispatch_*``, ``flush_*`` and
``commit_thread`` still drove allocation, the forwarding merge and the
violation unit at the far end of the die. We now capture every input of
``lsq_top`` in a port register before any logic, so dispatch, commit and flush
take effect one cycle later. The buffer gained relay registers: the slices'
transfer answers are registered beside the slice columns, its 64 entries are
clock-gated and the drain handshake is registered.

Each stage was run on the changed RTL (synthesis, floorplan, placement, then a
global route on the placed top), with the slices as trial views. The placed
top was timed at SS with the end-of-life derates and ideal clocks. The numbers
come from the placed database's reports::

    setup WNS -762.2 ps, TNS -124076.3 ps, hold WNS -18.0 ps (SS with derates, placed, ideal clocks)
    setup WNS -1024.0 ps with global-route parasitics
    cells 123138 (taps and blocks aside), cell area 17651.8 um2
    global route overflow 68750 tracks over 16511 congested gcell edges (band above y 228.96 and west of x 387.02)
      band         9060 gcell edges,   33930 tracks over

==========================  ============  ============
figure                      before        after
==========================  ============  ============
setup WNS                   -897.6 ps     -762.2 ps
setup TNS                   -484,134 ps   -124,076 ps
WNS after global route      -1,633 ps     -1,024 ps
placed cells                120,117       123,138
route overflow (tracks)     53,684        68,750
==========================  ============  ============

Paths by group
--------------

========================================  ===========  ==========
group                                     before (ps)  after (ps)
========================================  ===========  ==========
``dispatch_*`` to ``u_alloc``             -893         -121
``flush_lsn`` to ``u_forward_merge``      -599         gone
``flush_thread`` to ``u_port_stage``      -534         gone
``commit_thread`` to ``u_violation``      -528         -341
``forward_ready`` to ``u_forward_merge``  -233         gone
inside ``u_forward_merge``                -634         -90
``u_alloc`` to ``u_violation``            -548         -113
``u_forward_merge`` to ``u_csb``          -503         gone
========================================  ===========  ==========

The worst paths that remain:

* ``u_slice2`` to ``u_csb``, -762 ps. This is the wire of the transfer answers
  from the south-west slice, 1,136 um of route for 233 um of distance. The new
  column registers are not yet placed beside the slices.
* ``u_slice3`` to ``u_slice2``, -495 ps, the scan hop between the slices.
* ``u_port_stage`` to the slices, -410 ps. The broadcast wires carry the
  masks and the epoch logic between the port register and the slices.
* ``flush_valid`` to ``u_forward_merge``, -352 ps, and ``commit_thread`` to
  ``u_violation``, -341 ps. West pins drive logic at the east end, which
  needs relay registers or placement regions.

Not checked
-----------

No clock tree, detailed route or hold repair was run, and hold is reported
with ideal clocks only. The route overflow grew by about 15,000 tracks, and
the band is still open (DR-11). The placed top's electrical report was not
judged.
