Run linen_tce_22: make signoff from a clean checkout, to its end
================================================================

The steps of ``make signoff`` from a clean checkout (an empty build folder), in its order: the
slice and revision B with their sign-off runs, then the top in the variant ``base``, the top of
revision B, the top's two sign-off runs and the own checks. The build ran at 5bc45d0 (the post-route
round at d42941f); the steps after the top's views ran on that build at 16cf49f, whose changes
since d42941f are to documents only. Each step was started by a driver outside the repository
with the arguments that ``make signoff`` gives it. ``make signoff`` at 0babcb3 had stopped in the
top's post-route round, in its last ``check_placement`` (DPL-0033); that round's fill is mended at
5bc45d0. The result: every step passes but flat timing, which fails in both revisions (below), so
the target's exit would be non-zero for that step alone; ``base_post`` and ``base_post_b`` are the
delivered tops.

=======================  ==========================================  =====================
step of make signoff     result                                      commit
=======================  ==========================================  =====================
slice-abstract           built, 1 h 24 min                           5bc45d0
revision-b-layout        built                                       5bc45d0
tce_slice                SIGNOFF PASS, 28 checks                     5bc45d0, 16cf49f
tce_slice_b              SIGNOFF PASS, 29 checks                     5bc45d0, 16cf49f
signoff-top-build        built: top-grt 49 min, top-eco 1 h 51 min,  5bc45d0, d42941f
                         top-post-eco 1 h 04 min, top-views 7 min
top-revision-b           built, 3 min                                16cf49f
linen_tce                SIGNOFF PASS, 29 checks, 56 min             16cf49f
linen_tce_b              SIGNOFF PASS, 29 checks, 57 min             16cf49f
scan-flush-slice         pass, 5 of 5                                16cf49f
scan-flush-top           pass, 41 of 41                              16cf49f
scan-flush-slice-b       pass, 5 of 5                                16cf49f
flat-timing              fail: hold -0.7 ps FF, skew 39.3/49.1 ps    16cf49f
flat-timing-b            fail: hold -0.5 ps FF, skew 39.4/48.9 ps    16cf49f
reset-x                  pass, 5 of 5 in each revision               16cf49f
check-vt, check-vt-b     pass, 0% SLVT                               16cf49f
check-floorplan          pass                                        16cf49f
check-floorplan-top      pass, 124 rows                              16cf49f
=======================  ==========================================  =====================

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
``doc/images/linen_tce_routed.png`` (``flow/common/save_image.tcl`` with ``IMAGE_ROUTING`` on
``base_post/6_final.odb``).

Views and the top of revision B
-------------------------------

``make top-views TOP_CORES=8 TOP_VIEWS_VARIANT=base_post`` wrote the LEF abstract and the SS, FF
and TT views in 7 minutes (mean ``clk_core`` arrival 564.7 ps SS, 360.1 ps FF, 434.8 ps TT;
``clk_reg`` 144.6, 94.0, 111.5 ps). ``make top-revision-b TOP_REVISION_B_SOURCE=base_post`` at
16cf49f copied ``base_post``'s final files to ``base_post_b``, streamed its GDS again with revision
B's slice (20 s) and wrote its views (the same mean arrivals) in 3 minutes.

Sign-off runs
-------------

The slice's two sign-off runs were made again at 16cf49f, by ``make -n -p signoff`` (make runs
the recipe's commands in spite of ``-n``, since the recipe calls make, as the README says): its
recursive makes only printed the build steps, whose results were in place, and the
``signoff run signoff/tce_slice.toml -j 8 --record`` and ``signoff/tce_slice_b.toml`` runs ran in
full (12 and 10 minutes): ``SIGNOFF PASS``, 28 and 29 checks, setup +14.6 and +15.7 ps, hold +6.1
ps, ``runs/signoff.csv`` unchanged. It was stopped in the top's sign-off run, which was then
started again from the driver.

``signoff run signoff/linen_tce.toml -D top_variant=base_post -j 8 --record`` (03:50 to 04:47
UTC, DRC 56 of its minutes)::

    PASS  lvs          7 of 7 items passed, 800 s
    PASS  routing      5 of 5 items passed, 1407 s
    PASS  mutants      2 of 2 items passed, 2180 s
    PASS  drc          3 of 3 items passed, 3382 s
    SIGNOFF PASS linen_tce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/linen_tce_b.toml -D top_variant=base_post_b -j 8 --record`` (04:47 to
05:44): ``SIGNOFF PASS linen_tce_b: 29 passed``, every figure below the same but power (254.46 mW).
Both runs changed their rows of ``runs/signoff.csv`` (setup, hold, power, cell area, wire length).
The five worst setup paths at SS and hold paths at FF of ``base_post``'s run (all inside the
crossbar, but one hold path from ``in_data[206]``) and flat timing's summaries are in
``runs/linen_tce_22_signoff.txt``.

==============================  ===========================  ===========================
figure (sign-off)               base_post, base_post_b       r21_fill (run 21)
==============================  ===========================  ===========================
setup, func SS                  +5.3 ps (est.)               +5.6 ps
setup, func TT; shift SS        +120.3 ps; +698.3 ps         +133.3 ps; +697.9 ps
hold, FF / SS / TT              +2.8 / +17.7 / +10.3 ps      +4.1 / +18.8 / +11.1 ps
port skew, clock slew           39.4 ps, 49.1 ps             37.9 ps, 49.2 ps
mean clk_core arrival, SS       564.7 ps                     565.6 ps
static IR drop                  1.40%                        1.40%
utilization                     72.9% (slices as macros)     72.9%
cells placed, at synthesis      43,518, 29,742               43,537, 29,742
cell area                       6,683 um2                    6,684 um2
wire length                     1,102,063 um                 1,102,185 um
DRC, router violations          0, 0                         0, 0
power (workload)                254.4 mW                     254.5 mW
==============================  ===========================  ===========================

Own checks
----------

On the sign-off folders above, at 16cf49f:

- ``make scan-flush-slice``: 5 passed on each revision's slice netlist (4 chains of the slice's
  6,431 scan flops, 79 and 81 s); ``make scan-flush-top``: 41 passed (7,984 scan flops of the
  spine in 7 chains, with eight slice copies; 279 s).
- ``make reset-x reset-x-revision-b``: 5 passed in each.
- ``flow/check_vt.py``: 0% SLVT; ``base_post`` 43,518 cells (13,211 LVT, 30,307 RVT), 384,214 in
  all with revision A's slices and 385,446 with revision B's.
- ``flow/check_floorplan.py --routed`` on the slice: pass. ``flow/check_floorplan_top.py`` on
  ``base_post``: all 124 rows pass, channels 11.71 to 11.92 um.

Flat timing
-----------

``make flat-timing`` (``FLAT_JOBS`` 2, 6 minutes a run) on the sign-off folders of ``linen_tce`` and
``tce_slice``, and with ``FLAT_TOP_RUN=build/signoff/linen_tce_b FLAT_SLICE_RUN=build/signoff/tce_slice_b
FLAT_OUT=build/flat_timing/revision_b`` on revision B's: 0 passed, 6 failed in each. The slack
figures are estimates (est.), as they take in the SRAM's paths on its derated typical view:

===========  ==============  ===================  =================  =================  =================
top          setup WNS, SS   hold WNS (TNS), FF   hold out of the    boundary skew, SS  boundary skew, FF
                                                  slices, FF
===========  ==============  ===================  =================  =================  =================
base_post    +5.3 ps         -0.7 ps (-1.1 ps)    -0.7 ps            39.3 ps            49.1 ps
base_post_b  +5.3 ps         -0.5 ps (-0.6 ps)    -0.5 ps            39.4 ps            48.9 ps
r21_post     +5.6 ps         -1.4 ps (-2.7 ps)    -1.4 ps            42.3 ps            48.7 ps
===========  ==============  ===================  =================  =================  =================

Every mode gives the same hold and skew; setup in shift and capture is +698.3 ps. Hold at FF misses
on two endpoints out of the slices, ``g_ports[0].u_port/word_data[51]`` D at -0.7 ps and
``word_data[39]`` at -0.4 ps (-0.5 and -0.1 ps with revision B); the next, ``g_ports[1].u_port/
done_held_tag[2]``, has +0.3 ps. The worst boundary pairs are those of run 21:
``u_dispatch/dis_data[896]`` into ``u_slice_7/u_input_buffer/beat_data[128]`` at SS and
``u_slice_3/u_realigner/done_tag[4]`` into ``g_ports[3].u_port/done_held_tag[4]`` at FF; 319 pairs
are over 20 ps at SS and 204 at FF (317 and 200 with revision B; run 21: 346 and 252). The mean
``clk_core`` arrival is 564.7 ps at the spine's registers and 564.9 ps at the slices' at SS, 360.1
and 352.3 ps at FF. The miss stays in ``signoff/pending`` (row ``flat_timing``) with these figures;
the post-route round's flat-hold step (``TOP_POST_FLAT_HOLD``) was not run on this build.
