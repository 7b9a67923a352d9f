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
