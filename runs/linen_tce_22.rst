Run linen_tce_22: make signoff's build from a clean checkout
=============================================================

The stages of ``make signoff`` from a clean checkout (an empty build folder) at 5bc45d0, in its
order since that commit: the slice and revision B with their sign-off runs, then the top in the
variant ``base``. Each stage was started by a driver outside the repository with the arguments
that ``make signoff`` gives it (the slice's sign-offs at ``-j 4``). ``make signoff`` at 0babcb3
had stopped in the top's post-route round, in its last ``check_placement`` (DPL-0033);
that round's fill is mended at 5bc45d0.

Slice and revision B
--------------------

``make slice-abstract`` took 1 h 24 min (20:40 to 22:04 UTC). The base variant's router and the
ECO's ended as in run tce_slice_07, and the views give its clock arrivals: mean 234.7 ps at SS,
148.6 ps at FF, 179.5 ps at TT; the 472 boundary registers at 229.8 to 250.0 ps at SS.
``signoff run signoff/tce_slice.toml -j 4 --record``: ``SIGNOFF PASS tce_slice: 28 passed`` in
15 minutes, setup +14.6 ps, hold +6.1 ps, power 25.59 mW, wire length 211,700 um, 41,751 cells at
synthesis; ``runs/signoff.csv`` did not change.

``make revision-b-layout`` (its first run as one target, beside the top's placement) made the
patch, route and swap of run tce_slice_b_01: 162 cells added, 8 removed, none moved, 265 nets
routed again (violations by pass 686, 93, 53, 4, 4, 0), setup -35.1 ps before the swap, 35 cells
to LVT in three rounds. ``signoff run signoff/tce_slice_b.toml -j 4 --record``:
``SIGNOFF PASS tce_slice_b: 29 passed`` ([frozen] 4 of 4), setup +15.7 ps, hold +6.1 ps,
eco_cells 162; ``runs/signoff.csv`` did not change.

Top to its global route
-----------------------

``make top-grt TOP_CORES=8`` took 49 minutes from synthesis (22:04 to 22:53). Every figure that
run 21 recorded up to the clock tree came out the same: 1,146 chain buffers removed and 674 port
buffers set back to BUFx2 (FLW-1004), 1,871 buffers in 806 nets in placement repair with setup
+2.12 ps, mean clock arrival 595.0 ps SS and 375.2 ps FF, 2,305 hold buffers, setup +8.62 ps and
hold +6.86 ps after the tree's repair, and a global route of 1,171,177 um with no overflow
(before repair: setup -75.89 ps, TNS -380.28 ps, hold -32.50 ps). After the global route's
repair: setup -26.07 ps (TNS -48.79 ps), hold -15.30 ps, where run 21 had -24.48 ps, -47.20 ps
and -16.01 ps.

ECO
---

``make top-eco TOP_CORES=8 TOP_ECO_SOURCE=5_1_grt TOP_DRT_END_ITER=25`` took 1 h 51 min (23:11
to 01:02), the router 1 h 12 min at a peak of 42.8 GB, with nothing else running.

==================================  ===================================================
step                                run linen_tce_22 (run linen_tce_21)
==================================  ===================================================
repair_design                       1,258 buffers in 601 nets, 284 resized (the same)
hold repair                         6 hold buffers; 7 scan-input hold buffers
long-wire repeaters                 1, ``u_slice_1/dis_valid``, 109 um (the same)
clock pins moved to another leaf    4 (4)
router violations by pass           15,350, 3,587, 3,345, 205, 41, 32, 25, 25, 5, 5, 5, 2,
                                    2, 1, 1, 1, 1, 1, 1, then 0 from the 20th (run 21: 5
                                    after 25)
LVT swap                            54 drivers, 259 cells on setup paths, worst -124.1 ps
                                    before it (52, 266, -127.1)
routed (flow report, SPEF)          setup +5.0 ps SS, hold +7.4 ps SS, -8.1 ps FF (TNS
                                    -61.9 ps) (+5.9, +7.0, -9.7 with TNS -124.6)
design area                         118,336 um2, 73% (the same)
==================================  ===================================================

Fill check on the ECO's database
--------------------------------

``make fill-check-top`` (``flow/common/fill_check.tcl`` on ``base_eco/6_final.odb``: its 159,074
fillers removed and detailed placement run, as the post-route round starts, then the fill): the
top's ``fill.tcl`` passes, with the database's own 358 via-column keep-outs removed, 217,628
fillers and all 1,966 rows covered; the fill of 5cca14c, whose second ``filler_placement`` works
from the placer's copy of the database taken before the first fill, fails with DPL-0033 (1,137,125
overlapping fillers), the failure of ``make signoff`` at 0babcb3.

Post-route round (``base_post``)
--------------------------------

``make top-post-eco TOP_CORES=8 TOP_DRT_END_ITER=25 TOP_POST_SOURCE=base_eco
TOP_POST_VARIANT=base_post`` at d42941f: 0 port buffers, 21 slew repeaters, 57 hold delay cells,
no via-stack window (the ECO's router left no violation), 146 nets routed again. The router stopped
once on DRT-1231 (``u_dispatch/dis_data[10]`` SE, as in run 21) and the retry took that net's
wires too; its violations by pass: 595, 46, 33, 1, 1, 0 (36 minutes, peak 34.6 GB). The fill
then removed the 358 via-column keep-outs and placed 159,144 fillers and 58,554 plain fillers in
the columns, and the round's last ``check_placement`` passed. The stage took 1 h 04 min (01:21 to
02:25) with the final report, the LVT swap (nothing left to swap), the GDS and the routed report.
A first start of the stage at 01:02 was killed by the out-of-memory killer in its router's first
pass, with a CI run (two Yosys processes of 7.4 GB each) beside it; nothing of the design was
judged there.

================================  ======================================================
routed (flow report, SPEF)        base_post (r21_post)
================================  ======================================================
setup, SS                         +5.3 ps (+5.6)
hold, SS                          +17.0 ps (+16.2)
hold, FF                          +2.8 ps (+4.1)
router violations                 0 (0)
mean clock arrival                564.7 ps SS, 360.1 ps FF (565.6, 360.7)
pins over the flow's 320 ps       17, the slice scan-enable and scan-mode pins among them (20)
================================  ======================================================

The round's counts, router and fill lines and the flow report's worst endpoints and paths are in
``runs/linen_tce_22_routed.txt``; the picture of the routed top is
``doc/images/linen_tce_22_routed.png`` (``flow/common/save_image.tcl`` with ``IMAGE_ROUTING`` on
``base_post/6_final.odb``).

Not run in this session
-----------------------

``make top-views TOP_CORES=8 TOP_VIEWS_VARIANT=base_post`` wrote the LEF abstract and the SS, FF
and TT views in 7 minutes (mean ``clk_core`` arrival 564.7 ps SS, 360.1 ps FF, 434.8 ps TT;
``clk_reg`` 144.6, 94.0, 111.5 ps). ``make top-revision-b``,
the sign-off runs of ``linen_tce`` and ``linen_tce_b`` on this build, and the own checks that
read their sign-off folders (scan flush of the top, flat timing, SLVT share, the top's floorplan
rules) were not run. The delivered top figures remain run 21's (``r21_fill``).
