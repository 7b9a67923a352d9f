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

Excerpts of the sign-off run of ``r21_fill`` (worst setup and hold paths, check lines) are in ``runs/linen_tce_21_routed.txt``. The picture of this global route's placement density is ``doc/images/linen_tce_r21_global_route.png``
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

Views
-----

``make top-views TOP_VARIANT=r21 TOP_CORES=8 TOP_VIEWS_VARIANT=r21_post`` (flow/linen_tce/views.tcl,
first run on a routed top): ``linen_tce.lef`` (305.694 x 531.9 um, 2,122 pins) and
``linen_tce_slow.lib``, ``_fast.lib`` and ``_typical.lib``, each corner in a session of its own,
in 11 minutes. Mean clock arrival at the registers: ``clk_core`` 565.6 ps SS, 360.7 ps FF,
435.6 ps TT; ``clk_reg`` 144.8 ps SS, 94.2 ps FF, 111.6 ps TT. The fill below changes no cell
that these views time, so they serve ``r21_fill`` as they are.

Sign-off of ``r21_post``, and the fill
--------------------------------------

``signoff run signoff/linen_tce.toml -D top_variant=r21_post -j 12 --record`` at 34e9ec2 (stopped
in its DRC check, after 38 minutes, once the LVS result was known): every check that ended passed
but two. Slack passed in every mode and corner (45 of 45), electrical 19 of 19 (the 14 slew pins
of the ECO's preview mended by the round's repeaters), routing 5 of 5, IR 2 of 2, equivalence,
the RTL comparison, bench, gate simulation, coverage and mutants (the three known survivors).
Clocks failed only on the three pending rows ``linen_tce:clocks:slew/*/TT``, under which nothing
fails any more, so the rows are removed. LVS failed one item::

    FAIL  lvs          6 of 7 items passed, 1706 s
            fail wells: 1303 n-wells reach no tap (fill every row): 235.521,392.85 um, 299.511,527.31 um, ...

The wells listed lie between the 0.6 um keep-outs over the supply via columns (stack_keepout.tcl):
at (235.5, 392.9) um the fillers stop at 233.172 um and the keep-out starts at 233.218 um, so each
column cuts the row's n-well, and a segment between two columns that holds no tap is left
floating. The rows themselves run through the columns (``ROW_1951`` from 117.8 to 305.7 um at
y = 527.3 um). Run 19 had the same keep-outs over a shorter length and was never signed off; run
17, the last whole sign-off of the top before them, passed LVS.

Fix (5cca14c): the post-route round's last step (``fill.tcl``) removes the via-column keep-outs,
which only steer placement, and fills their rows with plain fillers (FILLER and FILLERxp5, rails
only). A first version set the keep-outs again over the fillers; sign-off's placement check then
failed (``placed in rows (58554)``), as a cell under a hard blockage counts as outside the rows.
``make top-refill TOP_VARIANT=r21`` applies the step to ``r21_post`` as the variant ``r21_fill``:
358 keep-outs removed, 58,554 fillers placed, no wire moved, the GDS streamed again.

Flat timing
-----------

``make flat-timing FLAT_JOBS=3 FLAT_OUT=build/flat_timing/r21_post`` at 34e9ec2, on the sign-off
netlist and parasitics of ``r21_post`` (the fill changes neither), 9 minutes a run. The slack
figures are estimates (est.): they take in the staging SRAM's paths, timed on its typical view
derated at SS and FF; the skew figures compare clock arrivals at registers:

=========  ==============  ====================  =================  ===================  ===================
mode       setup WNS, SS   hold WNS (TNS), FF    hold out of the    boundary skew, SS    boundary skew, FF
                                                 slices, FF
=========  ==============  ====================  =================  ===================  ===================
func       +5.6 ps         -1.4 ps (-2.7 ps)     -1.4 ps            42.3 ps              48.7 ps
shift      +697.9 ps       -1.4 ps (-2.7 ps)     -1.4 ps            42.3 ps              48.7 ps
capture    +697.9 ps       -1.4 ps (-2.7 ps)     -1.4 ps            42.3 ps              48.7 ps
=========  ==============  ====================  =================  ===================  ===================

Run 17's last database (``r17_post3``) had setup -20.7 ps, hold -14.3 ps (TNS -845.9 ps; both est.) and
89.2 ps / 67.1 ps of boundary skew. Hold at FF misses on four endpoints out of the slices, the
worst ``g_ports[0].u_port/word_data[51]`` D at -1.4 ps and ``word_data[39]`` at -1.1 ps. The
worst boundary pairs are ``u_dispatch/dis_data[896]`` into ``u_slice_7/u_input_buffer/beat_data[128]``
at SS and ``u_slice_3/u_realigner/done_tag[4]`` into ``g_ports[3].u_port/done_held_tag[4]`` at FF;
the runs' lists hold 346 pairs over 20 ps at SS and 252 at FF. The mean ``clk_core`` arrival is
565.6 ps at the spine's registers and 565.6 ps at the slices' at SS, 360.7 and 352.7 ps at FF.

Own checks on ``r21_post``, and on ``r21_fill`` where the layout differs: ``make scan-flush-top``
passes all 41 chain runs on the sign-off netlist (385 s); ``flow/check_vt.py`` gives 0% SLVT
(top 43,537 cells: 13,216 LVT, 30,321 RVT; 384,233 cells with the slices);
``flow/check_floorplan_top.py`` passes all 124 rows on both databases (channels 11.71 to
11.92 um).

Sign-off of ``r21_fill``
------------------------

``signoff run signoff/linen_tce.toml -D top_variant=r21_fill -j 12 --record`` at ce15851, 68
minutes (DRC 67 of them)::

    PASS  lvs          7 of 7 items passed, 1480 s
    PASS  routing      5 of 5 items passed, 2315 s
    PASS  drc          3 of 3 items passed, 4048 s
    SIGNOFF PASS linen_tce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==========================================
figure (sign-off)               r21_fill
==============================  ==========================================
setup, func SS                  +5.6 ps (TT +133.3 ps; shift SS +697.9 ps)
hold, func FF / SS / TT         +4.1 / +18.8 / +11.1 ps
port skew, clock slew           37.9 ps, 49.2 ps
mean clk_core arrival, SS       565.6 ps
static IR drop                  1.40%
utilization                     72.9% (slices counted as macros)
cells placed, at synthesis      43,537, 29,742
wire length                     1,102,185 um
DRC, router violations          0, 0
power (workload)                254.5 mW
==============================  ==========================================

Not run on this layout: ``make signoff`` from a clean checkout (the fill is now inside the
post-route round, so such a run would make ``r21_post`` with it and sign that off), and the
post-route round's flat-hold step.

The sign-off configuration of the top was later split so that revision B's shares its body
(``signoff/linen_tce.common.toml``). ``signoff run signoff/linen_tce.toml -D top_variant=r21_fill
-j 10 --record`` at 795d893 took 54 minutes and ended in ``SIGNOFF PASS linen_tce: 29 passed``,
every recorded figure unchanged. A try before it, beside a CI run, failed its routing check when
one tile's openroad was killed (exit -9, out of memory); nothing of the design was judged there.
