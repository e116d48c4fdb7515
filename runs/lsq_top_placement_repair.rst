Top placement: timing repair, fewer slice pins, and the middle channel
======================================================================

The first global route left the top at -762 ps and 68,750 tracks of overflow, 33,930 of them in
the north band (``runs/lsq_top_port_registers.rst``). Three changes moved it, and two floorplan
ideas were tried and dropped. Every figure is from the placed top at SS with the end-of-life
derates and ideal clocks, with the slices as trial views of their placed layout; overflow is the
global router's, in tracks over M2 to M7.

Timing repair at placement
--------------------------

The placement ran only the electrical repair, so the long wires were buffered for slew with small
buffers and nothing was sized for timing. Its worst paths spent 400 to 800 ps in buffers. The
placement now runs the timer-driven repair after the electrical one, at both levels. On the
unchanged netlist of the earlier record the top went from -762 ps to -249 ps (TNS -124 ns to
-20 ns), and 68 endpoints still failed::

    after: WNS -248.6 TNS -20138.1
    -248.6  u_slice3/core_clk -> u_slice2/scan_in[0]
    -168.9  u_port_stage.load_port[0].addr_q[6] -> scan_out[4]

The worst of these were scan paths, timed in functional mode. The wires between a slice's scan
pins and the next member of its chain now carry a false path in that mode, since the equivalence
check proves every netlist with ``scan_en`` at 0 equal to the RTL, which has no scan path. The top's
chains now walk their columns from south to north and each core chain's ``scan_out`` pin stands
on the north edge above its last flop, so the last flop to pin wire is short; the floorplan check
takes ``scan_out[0..7]`` on the north edge. The slice gained +18 ps from the same repair
(+5.3 to +23.9 ps).

One data half per memory copy
-----------------------------

The slice drove 136 bits of data and parity per load pipe and per transfer port (544 bits), but
its store-data memory has two copies with one read port each, and an access is at most eight
aligned bytes. It now drives the half that each copy's reader needs (68 bits a copy), and the
forwarding and transfer masks are folded to eight bits with a half flag. The slice went from 1,718
to 1,266 signal pins, and the band's overflow nearly vanished.

Runs
----

===  ============================================  ========  =========  =======  ==========
run  change                                        WNS (ps)  TNS (ns)   band     overflow
===  ============================================  ========  =========  =======  ==========
G    earlier record, port registers                -762      -124.1     33,930   68,750
H    timing repair, chains end at the north edge   -213      -1.6       35,117   71,570
J    slice pins 1,718 to 1,266                     -241      -7.8       436      19,588
K    J with the west port block (not committed)    -285      -6.4       514      19,878
L    K, relay registers held in boxes over the     -475      -75.8      201,614  210,900
     columns
M    K after the load-queue fix                    -353      -84.5      1,292    35,040
N    M with a 75 um band                           -463      -104.0     343      22,773
O    M with a 90 um band                           -386      -54.6      484      22,260
P    J after the load-queue fix, no west block     -400      -95.7      2,098    35,427
V1   M, column merge registers held over their     -5,528    -1,379.7   187,652  >= 381,887
     column (full band height)
V2   V1 and the answer registers                   -6,343    -1,411.0   331,249  >= 491,590
V3   the answer registers alone                    -3,354    -1,361.2   286,208  >= 455,156
W    the final RTL (commit 7a528bd)                -327      -47.7      1,162    23,065
X    W, no cell in the strip between the cluster   -52       -0.1       179      7,760
     and the notch below the band
Y    W, that strip held to 20% of its area         -160      -1.0       483      16,449
Z1   X, and a 30 x 40 um box of the NE block       -123      -0.1       99       1,466
     beside the strip kept free
Z2   X, and the NE block's first 30 um beside the  -56       -0.1       106      1,478
     strip kept free up to the band
AA   Z2, the repair run again on the legal         +52       0          96       1,487
     placement and on every failing endpoint
AB   AA, pin strip held to 10% instead of 20%      +34       0          97       1,458
AC   AA, pin strip 20 um tall instead of 15 um     +29       0          110      1,465
===  ============================================  ========  =========  =======  ==========

Runs K to O and V1 to V3 have every west-pin handshake in a port block at the west pins (committed
after these runs). In J the band's remaining overflow is 436 tracks, where the first route had
33,930. M and P differ from K and J only by the load-queue fix, which changed the slice's netlist
and so its views; the top's results move by 100 ps and 15,000 tracks with it, which shows how
little margin the south row's routes have.

What the runs show
------------------

- The north band is no longer what limits the top (DR-11): after J it holds a few hundred tracks of
  overflow, against tens of thousands before, at the plan's 60 um.
- The middle channel is. In J it holds 13,736 of the 19,588 tracks, at its east mouth and in the
  strip between the cluster and the notch. Tracing the congested nets back through their buffers
  shows them to be the south row's own traffic: the store data, chunks and commit heads bound for
  slice 3 (about 400 nets) and slice 3's data halves, freed masks and transfer answers going east
  (about 300). Each south-row net enters the channel at its pin and then runs along the channel's
  12 um to the mouth, instead of climbing on M7 over the north row.
- Cutting the channel's horizontal capacity in the global router by 50%, 95% and 100% (on J's
  placement) did not move these wires out: overflow rose to 55,734, 82,370 and 41,055 tracks.
- Holding the column's relay registers in boxes over the columns (L, V1 to V3) pulled the south
  row's traffic up into the band, which then overflowed by 190,000 to 330,000 tracks; with the
  boxes as tall as the band the placement came apart altogether (-3.4 to -6.3 ns).
- A taller band (N, O) lowers the total a little but not the channel's 15,000 tracks, and the
  larger die costs timing.
- The failing paths that remain are the same group in every run: slice 2 and slice 3 to the
  forwarding merge and to the buffer's answer registers, and the store-data registers to slice 3,
  each routed one and a half to three times its distance through the channel. Run J, worst first::

      -240.7  u_port_stage.data_port[1].data_q[102] -> u_slice3/data_parity[14]   349 um
      -205.9  u_alloc.flush_done_threads[1] -> u_slice3/data_valid[0]            247 um
      -192.8  u_slice2/core_clk -> u_csb...answer_column_q[178]                  333 um

The strip between the cluster and the notch
-------------------------------------------

The middle channel opens at its east end into a strip 32 um wide between the cluster and the
notch, below the band, and every south-row wire that leaves by the channel crosses it to reach the
NE block. The placer had filled that strip with the port stage's registers for the TLB addresses,
since it lies between the notch pins and the slices. With no cell allowed there (X) the port stage
moves into the NE block, the strip's tracks go to the wires, and the overflow falls to 7,760
tracks (5,796 of them at the channel's mouth). Only three endpoints then fail::

    -51.7  u_slice2/core_clk -> u_csb.g_answer_column[2].g_port[1].answer_column_q[169]   289 um
    -37.3  u_slice2/core_clk -> u_csb.g_answer_column[2].g_port[0].answer_column_q[200]   299 um
    -36.1  u_order_seq.order_line[9] -> u_slice3/order_line[9]                            191 um

Holding the strip to 20% instead (Y) keeps enough cells there to undo most of the gain. The wires
that leave the strip then fan out into the NE block's west edge, which held the port stage's next
cells; keeping the first 30 um of the NE block free as well, up to the band (Z2), empties the
channel's overflow (1 track left) and leaves 1,478 tracks in all, nearly all of them where the
south row's wires climb on M7 over the north row's top edge. Two endpoints still fail::

    -55.9  u_port_stage.store_port[0].mask_q[12] -> u_slice3/store_mask[12]      185 um, routed 618
    -30.7  u_csb.transfer_ssn[16] -> u_slice3/transfer_ssn[16]                  247 um, routed 411

A smaller free box (Z1) clears the channel as well, but its worst path, from slice 2 to the
buffer, is routed two and a half times its distance (-123 ps).

Repair on the legal placement
-----------------------------

In Z2 the timing repair ended with +32 ps and no failing endpoint, yet the placed top read
-55.9 ps after legalizing: the repair had put buffers into the strips kept free for wires, and
legalizing moved them out. Running the repair once more on the legal placement, on every failing
endpoint rather than the worst ones, and legalizing again (AA) gives +52.2 ps with no failing
endpoint; legalizing after the second repair moves little. From the placement's log::

    final |    4815 |   88375 |     1006 |      0 |    57 |    -0.4% |   31.977 |        0.0 |      0 |
    final |    1420 |   64881 |     1359 |      0 |    20 |    +0.1% |   52.218 |        0.0 |      0 |

    setup WNS 52.2 ps, TNS 0.0 ps, hold WNS -21.5 ps (SS with derates, placed, ideal clocks)
    setup WNS -115.6 ps with global-route parasitics
    threshold mix: LVT 13212, RVT 84211, SLVT 13757 (12.4% SLVT)

With the global route's parasitics the top still reads -115.6 ps, so the routed top will need
the repair again after the clock tree and routing.

Decision
--------

The band stays at 60 um, and the strip between the cluster and the notch and the NE block's first
30 um beside it stay free of cells (Z2, AA). Both levels now meet the placement target. The
outline stays open while the band still shows 96 tracks of overflow, one to four tracks on each
of 80 gcell edges, most of them in a few gcell columns over slice 1 (near x = 303 and 314 um)
that fall on the M5 straps' pitch, so the straps' via stacks are the likely cause (not yet
checked), and the south row's wires overflow M7 over the north row's top edge by about 1,400. A
sparser or taller pin strip (AB, AC) leaves the band's overflow where it is, so the cells in the
strip are not its cause. The next step is to merge each column inside the
cluster, so that the south slice's results go up on M7 into the north slice beside it and only
merged results enter the band, and to cut the broadcast inputs further (one store-data port per
slice, commit heads as a per-cycle update).

Not checked
-----------

No clock tree, detailed route or hold repair. Hold is reported with ideal clocks only. The global
route of each run stands for the detailed one.
