Run linen_tce_21: the output chains without global placement's buffers
========================================================================

Variant ``r21``, started from run linen_tce_20's global placement (``3_3_place_gp.odb``, the same
RTL and flow up to that stage), with mouths.tcl at 395a9cf and f3441e9: before each east or south
output chain moves beside its pin, the buffers that timing-driven global placement left in it are
removed, except the one that drives the pin, and that port buffer goes back to BUFx2. The stages
are those of ``make top-grt TOP_VARIANT=r21 TOP_CORES=8`` from placement repair on.

Placement
---------

mouths.tcl removed 1,146 chain buffers and set 674 port buffers back to BUFx2 (FLW-1004); the
repair that follows inserted 1,871 buffers in 806 nets (run 20: 1,863) and left setup at +2.12 ps
on placement parasitics, as in run 20. Read on ``3_4_place_resized.odb`` (before detailed
placement), the cells in the last 20 um of each bank-group channel now cover 34%, 33%, 33% and
34% of the area at mouths 0, 1, 3 and 4, where run 20 had 51% at mouth 0 and 35 to 36% at the
others; the first of the two changes alone gave 40% at mouth 0.

Clock tree and global route
---------------------------

==================================  ===================================================
stage                               run linen_tce_21 (run linen_tce_20)
==================================  ===================================================
detailed placement                  setup +20.38 ps, ideal clocks (+29.57)
clock tree                          mean arrival 595.0 ps SS, 375.2 ps FF (591.6, 373.3);
                                    2,305 hold buffers (2,248); setup +8.62 ps, hold
                                    +6.86 ps after the tree's repair
global route                        1,171,177 um, no overflow (1,190,071 um, 69 gcells)
before repair (GR RC)               setup -75.89 ps (TNS -380.28 ps), hold -32.50 ps
                                    (-157.75, -1,574.79, -74.47)
after repair (GR RC)                setup -24.48 ps (TNS -47.20 ps), hold -16.01 ps
                                    (run 18: -26.33, -59.81, -11.83; run 19: -363.14,
                                    -539.49, -15.15)
==================================  ===================================================

The global route converges with no overflow on any layer (congestion report after 30 extra
iterations: 0 / 0 / 0), so the cause of run 20's overflow is mended at its stage, and the stage
ended (``5_1_grt.odb``, about 1 h 30 min from placement repair at 8 threads) with setup and hold
close to run 18's at the same point, whose ECO then met setup on global-route parasitics. The
ECO, the post-route round, the views and the sign-off of this layout were not run: the ECO takes
about 100 minutes and would not have ended within the session.

The picture of this global route's placement density is ``doc/images/linen_tce_r21_global_route.png``
(``flow/common/save_image.tcl`` with ``IMAGE_DENSITY``), and the log's congestion and repair lines
are in ``runs/linen_tce_21_global_route.txt``.

ECO
---

``make top-eco TOP_VARIANT=r21 TOP_CORES=8 TOP_ECO_SOURCE=5_1_grt TOP_DRT_END_ITER=25`` at
312c208 (flow scripts as at f3441e9), from the saved global route. The stage took 2 h 39 min, of
which the router 2 h 1 min, and peaked at 42.9 GB.

==================================  ===================================================
step                                run linen_tce_21 (run linen_tce_19)
==================================  ===================================================
start (GR RC)                       setup -41.30 ps, hold -16.17 ps
repair_design                       1,258 buffers in 601 nets, 284 resized (1,157 in 589)
setup and hold repair (GR RC)       6 buffers, 24 resized; 7 scan-input hold buffers, 6
                                    hold buffers; setup +15.01 ps, hold +3.17 ps at the
                                    end of the stage
long-wire repeaters                 1 (``u_slice_1/dis_valid``, 109 um)
clock pins moved to another leaf    4 (17)
router violations by pass           15,162, 3,794, 3,353, 196, 42, 32, 31, 31, 5, ... 5
                                    after 25 (16,989, 4,704, 3,872, 470, ... 39)
LVT swap                            52 drivers, 266 cells on setup paths (worst -127.1 ps
                                    on the routed parasitics before it)
routed (flow report, SPEF)          setup +5.9 ps SS; hold +7.0 ps SS, -9.7 ps FF (TNS
                                    -124.6 ps); mean clock arrival 565.5 ps SS, 360.6 ps
                                    FF (+5.7; -16.7 SS, -18.8 FF)
design area                         118,336 um2, 73% (118,628 um2)
==================================  ===================================================

The five violations left by the router lie in the spine at (130 to 135, 263 to 275) um, beside
the register block: two M3 spacing markers against VSS (``net25744``, ``net25724``) and three M2
end-of-line markers between ``snapshot_data[3]`` and ``u_registers/_0627_``. None lies at the far
east ends of the bank-group channels, where run 19's ECO left 31 of its 39, so the keep-outs that
now run to the die edge (8f90da6) cleared that hotspot. The flow's routed report lists 34 pins
over its design-wide 320 ps slew bound after the swap, among them slice scan-enable and scan-mode
pins, which the sign-off command judges by mode.

A timing preview of ``r21_eco`` by the sign-off command (``--only timing`` at 2 jobs, beside the
post-route round, stopped after its corners check) had setup met in every mode, hold -9.7 ps at
FF on 32 endpoints (``u_passthrough/tex_out[347]`` QN into ``tex_out[2]`` SI, a scan path) and
-0.8 ps at TT (``scan_in[34]`` into ``u_dispatch/dis_data[863]`` SI), and slew over 320 ps on 14
pins at SS, the worst ``wire6463/A`` at 378.8 ps on a ``tex_in`` wire of 143 um. These are the
post-route round's targets.

Post-route round (``r21_post``)
-------------------------------

``make top-post-eco TOP_VARIANT=r21 TOP_CORES=8 TOP_DRT_END_ITER=25 TOP_POST_SOURCE=r21_eco
TOP_POST_VARIANT=r21_post`` at 312c208: no port buffer, 21 slew repeaters (the ``tex_in`` wires
of 127 to 143 um, midway), 76 hold delay cells (the worst ``u_passthrough/north_stage[146]`` D at
-19.6 ps, then the scan-input paths of the preview), no clock pin moved, and 10 cells moved off
the two via-stack windows under the ECO router's five markers; 206 nets routed again. The router
stopped once on DRT-1231 (``u_dispatch/dis_data[10]`` SE, a net that the round had not touched),
and the retry took that net's wires too. Its violations by pass: 725, 63, 55, 4, 4, 0 (run 19's
round: 1,703, 629, 577, 467, then 400 from the 9th pass on). The router took 1 h 2 min and
peaked at 35.5 GB; the stage took 1 h 48 min.

================================  ======================================================
routed (flow report, SPEF)        r21_post (r21_eco)
================================  ======================================================
setup, SS                         +5.6 ps (+5.9)
hold, SS                          +16.2 ps (+7.0)
hold, FF                          +4.1 ps, every endpoint met (-9.7 ps, TNS -124.6 ps)
router violations                 0 (5)
mean clock arrival                565.6 ps SS, 360.7 ps FF
LVT swap                          nothing left to swap (0 drivers, 0 cells)
pins over the flow's 320 ps       20, the slice scan-enable and scan-mode pins among them
================================  ======================================================
