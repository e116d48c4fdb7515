Top: violation mends
====================

Two mends in ``lsq_violation`` (commit 4cb07e3) change the top only. An ordering hit that reaches
the record after a commit has passed its load is now compared with the head after the commit of
the last edge, at the ordering stage and at the record, and moved to it. A commit hold keeps a flag
that its counted searches have reported, so that the 8-bit distance to ``order_reported`` no
longer reads busy again after 128 further searches. The bench's violation and hold runs have a
directed phase for each, which fails on the RTL before the mend (``doc/verification.rst``,
Directed phases). The slice is unchanged, and its whole run was made again on this commit.

Port budgets in the route and ECO stages
----------------------------------------

The first layout of the mends read -16.8 ps of setup at SS in the ECO stage and -40.9 ps in the
final stage on the same path, ``u_west_port.offer_fire_q`` to ``dispatch_store_entry[6]``, with
the same data arrival (936.9 ps). The port budgets count from the register whose clock arrival is
nearest the mean, chosen when the constraints are read. The route stage read them on placement
estimates and the ECO stage before its extraction, and both chose a register clocked 12 ps later
than the one the final stage and sign-off choose::

    ECO stage    reference u_csb.g_answer_column[3].g_port[0].answer_column_q[104]/CLK  1367.7 ps
    final stage  reference u_port_stage.store_port[0].mask_q[9]/CLK                    1355.4 ps

With the uncertainty and the reconvergence credit, the port paths read 24 ps better in the ECO
stage than in the final stage, on setup at the outputs and on hold at the inputs (FF hold +3.8
against -8.5 ps). Both stages now read the constraints again once the routes are extracted
(commit e5ec692). The ECO and final stages then agree, and the route stage's repair rounds mend
the FF hold of the input ports.

Layouts
-------

Figures are the flow's at SS after the route stage's repair rounds, the ECO stage and the final
stage, eight threads, from synthesis.

===  ========================================  ======  ======  ======  ======  =======================================
#    change                                    placed  global  routed  final   worst class at the final stage
===  ========================================  ======  ======  ======  ======  =======================================
M1   violation mends (4cb07e3)                 +17.0   -180.4  -16.4   -40.9   ``offer_fire_q`` to dispatch outputs
M2   M3 and slice 2's scan outputs hopped      +2.4    -232.4  -165.9  -106.6  port stage to slice 2
M3   M1, constraints read after extraction     +17.0   -180.4  -40.8   -40.8   ``offer_fire_q`` to dispatch outputs
M4   M3, fire and step registers per slot      +28.4   -285.6  -136.6  -99.6   port stage to slice 2
===  ========================================  ======  ======  ======  ======  =======================================

- M2 added a buffer in the band above each of slice 2's eight scan outputs, where the chains leave
  the cluster. On M1 those nets ran 250 um along the middle channel to repair buffers at its east
  mouth, whose inputs read up to 0.32 ns of slew. The buffers changed the placement, and the
  layout lost 65 ps, so the change is not in the flow. Its script is
  ``flow/trials/scan_output_hops.tcl``.
- M4 gave each slot of the west port's entry choice its own fire and step registers, since the
  shared fire register fans out over all sixteen dispatch outputs and its own input has only
  11 ps left, which rules out clock skew. Synthesis gave 2,226 more cells, and the layout lost
  59 ps elsewhere (slice 2's broadcast, the dispatch thread into the store allocation), with the
  dispatch outputs at -85 ps. It was reverted (commit 0a443db).
- M1's routed figure was read against the budgets chosen on the placement estimate. M1 and M3 have
  the same placement, and M3's route stage, which repairs against the final stage's budgets,
  ended with FF hold met at the input ports (+6.4 ps against -8.5 ps on M1).
- M3 is the layout of this commit. Its ECO stage swapped 3,011 cells to SLVT, but every cell of
  the worst paths already had that flavour, and the final stage read the same -40.8 ps.

Sign-off
--------

The slice's whole run was made again on this commit (``signoff run signoff/lsq_slice.toml -j 4
--record``, 37 minutes): SIGNOFF PASS, 28 checks, +22.6 ps of setup and +8.4 ps of hold, 63.67 mW,
the same figures as before. The top's whole run on M3 followed it in the same build, so that
levels, power and drop read the slice's own report (``signoff run signoff/lsq_top.toml -j 4
--record``, 144 minutes). It ended SIGNOFF OPEN: 26 checks passed, levels, power (330.07 mW for the whole block at TT), ir (1.93% VDD, 1.92% VSS), drc and lvs among them, and slack, electrical and goals stayed open, each under its pending row.

::

    fail setup/func/SS: -0.01849 ns (at least 0), flush_valid to u_west_port.report_valid$_DFF_P_/D;
         5 of 43275 endpoints miss, by 0.03146 ns in all
    fail slew/func/SS: 1221 pins over; worst wire80363/A 0.3586 ns (at most 0.12),
         scan_enable_l3_0_7_r1/A 0.2854 ns (at most 0.12)
    fail port_buffers: 13 ports meet logic with no buffer or pad between: ring_in_data[10],
         ring_in_data[11], ring_in_data[12], ring_in_data[13], ring_in_data[2] and 8 more

The sign-off command reads the dispatch outputs met: it counts the output budget from its own
reference register, while the final stage read -40.8 ps there. Its worst paths are the inputs
``flush_valid`` and ``store_addr_lsn[2]`` through logic into their registers, and the port
stage's and slice 2's paths across the slice boundary, each under 19 ps. Hold at FF is met by
7.3 ps.

======================================  ===================  ===================
figure                                  layout before        M3
======================================  ===================  ===================
setup at SS, sign-off                   +4.3 ps              -18.5 ps
hold at FF, sign-off                    +5.8 ps              +7.3 ps
setup at SS, flat (own check)           -23.6 ps             -78.6 ps
hold at FF, flat (own check)            +1.9 ps              -5.0 ps
slew pins over 120 ps at SS             1,088                1,221
worst slew at SS                        0.35 ns              0.36 ns
ports without a buffer                  16                   13
static drop, VDD and VSS                not judged           1.93%, 1.92%
power (whole block)                     not judged           330.07 mW
======================================  ===================  ===================

Every figure that the mends were to keep is worse on M3 but the hold and the ports without a
buffer. The worst slew moved from a south-row slice's input pin to a scan chain out of slice 2.
Not run: a layout that ends the scan chains' run along the channel without moving the placement,
and any closure of the west port's fire register beyond the register per slot.
