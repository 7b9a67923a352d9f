Run linen_tce_19: the top rebuilt with the post-route rounds' causes folded in
==============================================================================

Variant ``r19``. The top is rebuilt from synthesis, on the slice of run tce_slice_07 (its
database unchanged) with new timing views, to move the causes that run 17's four post-route rounds
mended into the stages where they arise. Stages as in ``make signoff-build`` at 0f946dd: the top's
placement to global route at 3 threads (``make top-grt``, from 1b74525), the ECO at 10 threads with
25 router passes (``make top-eco TOP_ECO_SOURCE=5_1_grt``, from 1240ac0), one post-route round at
8 threads (``make top-post-eco``, from 23ef0a6).

What changed, and why
---------------------

============================================  ====================================================
change                                        cause (run) and what was seen before the run
============================================  ====================================================
slice hold views (``views.tcl``): the fast    ``write_timing_model`` takes each output's arc from
and typical views move each output's          its latest path; flat timing of ``r17_post3`` found
clock-to-output arcs to its earliest path     hold -14.3 ps at FF out of the slices that the top
                                              passed. A second timing group on the same pin is no
                                              fix: in a two-cell test OpenSTA timed min paths at
                                              the longer group's delay.
slice scan ports at the mouth on the          ``scan_in[28]`` crossed the west channel and the
slice's side nearest its scan pins            spine on a 309 ps port wire (flat setup -20.7 ps,
(``pins.tcl``)                                run 17)
placement blockages over the supply via       the routers of runs 15 to 17 left their last
columns at the four bank-group mouths         violations under the via stacks at (187.4, 137.8) um;
(``stack_keepout.tcl``, POST_PDN_TCL): 8      run 17's second post-route round moved 32 cells off
columns each, 32 in all                       them
ECO: a clock pin over 50 ps at SS moves to    the ECO's clock sink buffer on
the nearest other leaf, after legalization    ``g_ports[0].u_port/word_data[58]`` gave 89.2 ps of
(no clock sink buffer)                        skew across a slice boundary; run 17's fourth round
                                              moved pins so instead
ECO: long-wire repeaters from 240 ps (not     run 17's ECO left 11 pins over 320 ps at sign-off on
320) and 60 um (not 100), port-driven nets    single-load wires of 129 to 240 um
included, placed off the slices
============================================  ====================================================

Trials on run 18's databases before the run (variant ``r18t_eco``, the ECO stage on run 18's
global route, 4 threads): pins moved by odb calls before the ECO's first repair stopped it with
EST-0104 (twice: before, and after, a fresh global route and estimate), so the moves come after
legalization; with three long-wire repeaters midway (one over a slice) the ``repair_design`` that
followed them was still making buffers through incremental global routes after 25 minutes (gdb:
``RepairDesign::makeRepeater`` in ``GlobalRouter::updateDirtyRoutes``) and was stopped, so no
repair follows the repeaters now. The third trial ran to the end of the stage in 26 minutes: 166
hold buffers with the new views (RSZ-0032, against 11 in run 18's ECO), hold met at the 3 ps
margin, 7 clock pins moved. The new fast view on ``r18_eco``'s routed database read hold -19.3 ps
at FF, TNS -601.4 ps, where the old view read -18.5 and -320.6 ps. A post-route round on
``r18_eco`` with a made-up list of 40 flat-hold endpoints (``TOP_POST_FLAT_HOLD``) read every
name, gave 44 delay cells and left none under its target; it was stopped in its router (32 GB at
4 threads beside two other runs), so that step has run on a routed database up to the routing.

The floorplan check (``flow/check_floorplan_top.py``) holds the new scan-port rule; on run 18's
placement it failed 56 rows, on ``r19_eco``'s final database it passes all 124.

Slice views
-----------

``make slice-views`` (2.5 minutes): the fast view's 330 output arcs moved by -13.1 to -6.9 ps
(median -11.1 ps), the typical view's by -17.4 to -8.7 ps (median -14.9 ps); the slow view and
the LEF are byte for byte those of run 18.

Top
---

================================  ==================================  ==========================
stage                             run linen_tce_19                    run linen_tce_18
================================  ==================================  ==========================
spine leaves before leveling      324 at 530.1 to 591.0 ps, median    328 at 551.2 to 611.3 ps,
                                  559.4 ps; target 591.0 ps           target 611.3 ps
mean clock arrival after the      591.1 ps SS, 372.4 ps FF            611.9 ps SS, 384.7 ps FF
tree (placement parasitics)
hold buffers at the tree          2,587 (2,286 endpoints)             2,217 (1,961 endpoints)
global route                      1,199,572 um, no overflow           1,183,453 um
before repair (GR RC)             setup -97.54 ps (TNS -1,905.04),    -79.40 (-907.90), -27.50
                                  hold -17.44 ps
after repair (GR RC)              setup -363.14 ps (TNS -539.49 ps),  -26.33 (-59.81), -11.83
                                  hold -15.15 ps
ECO repair (GR RC)                1,157 slew buffers in 589 nets, 10  1,097 in 563 nets, 11 hold
                                  scan-input buffers, 7 hold          buffers, setup +15.70,
                                  buffers; setup -19.77 ps after the  hold +3.41
                                  setup repair; -569.16 ps and hold
                                  +3.26 ps at the end of the stage
clock pins moved to another leaf  17 (one left: no leaf under the
                                  bound near it)
router violations by pass         16,989, 4,704, 3,872, 470, 154,     15,848, 4,310, 3,971, 565,
                                  113, 76, 66, 61, 57, ... 39 after   ... 14 after 25
                                  25 (peak 46.2 GB at 10 threads)
LVT swap                          45 drivers, 356 cells on setup      85 drivers, 274 cells
                                  paths (worst -65.7 ps before)
routed (flow report, SPEF)        setup +5.7 ps SS; hold -16.7 ps SS  +5.4; -11.8 SS, -18.5 FF
                                  (TNS -31.7), -18.8 ps FF (TNS       (TNS -320.6 ps, old view)
                                  -88.2 ps)
mean clock arrival, routed        571.7 ps SS, 364.8 ps FF            595.4 ps SS, 380.8 ps FF
================================  ==================================  ==========================

The setup figures on global-route parasitics after repair are those of a few crossbar wires that
cross from an east channel into the spine around a slice: ``wire18548/A`` at 1,307 ps and
``wire18526/A`` at 1,543 ps of slew on global-route parasitics, both BUFx16f in the spine 100 um
north of the east mouth 3, driven from the channel's far end. The estimate of the same database
at placement read the path through ``wire18526`` at +117.4 ps, and the routed report met setup
by +5.7 ps after the LVT swap, so the detour was the global route's. The ECO's long-wire step had
left ``wire18526/A`` alone because midway between its ends lay over slice 5; the repeater now
goes to the corner of the way around the slice (23ef0a6).

The router's 39 violations after 25 passes lie mostly at the east end of the north channel (31
markers near (295, 525) um, M2 to M4, beside the VSS stacks); the hotspot beside slice 5 at
(187.4, 137.8) um of runs 15 to 18 has none.

Cells of the routed ECO (the flow's final report): 44,806 standard cells beside the eight slices,
fillers and taps, of which 15,444 timing-repair buffers, 783 other buffers, 7,072 inverters, 418
clock buffers and 213 clock inverters, 7,998 registers and 12,877 other logic cells; synthesis
gave 29,741. Added by stage (RSZ-0038, RSZ-0032): 1,947 slew and fanout buffers at placement,
2,587 hold buffers at the tree, 333 slew and 3 hold buffers at global route, 1,181 slew, 17 hold
and 7 port buffers in the ECO. Design area 118,628 um2 (73%, slices counted as cells).

Post-route round (``r19_post``)
-------------------------------

``make top-post-eco TOP_CORES=8 TOP_DRT_END_ITER=25`` on ``r19_eco``: 1 port buffer
(``scan_in[38]``), 11 slew repeaters, 54 hold delay cells, 1 clock pin moved, and 31 cells
(``smem_addr`` and ``smem_data`` mouth registers among them) moved off six via-stack windows under
the ECO router's markers; 212 nets routed again. The first try stopped four minutes into the
router's first pass on DRT-1231 (``u_scoreboard/error_count[13]`` SE, a net the round had not
touched); the round now retries with that pin's net rerouted (b434b50), and the
second try did so once and went on. The router then went from 1,703 violations after its first
pass to 629, 577, 467, and stayed at 400 to 403 from its 9th pass to its 25th: 101 markers near
(295, 525) um and 26 near (295, 135) um, the far east ends of the north and middle-south east
channels beside the bank-group ports, where the round had moved the mouth registers off the via
columns, and the rest in the spine by the east mouths. The round made the routing worse (39
violations after the ECO, 400 after it). Its timing in the flow's routed report after the LVT swap
(5 drivers, 10 cells): setup +5.9 ps at SS, hold +9.7 ps at SS and +2.8 ps at FF, every endpoint
met; 21 pins over 320 ps on the report with a design-wide slew bound, among them output ports and
slice pins that sign-off has not judged over before; mean clock arrival 571.8 ps at SS, 364.9 ps
at FF.

Not run
-------

The whole sign-off of ``r19_eco`` or ``r19_post``, flat timing of either, and the scan, SLVT and
IR checks of this run: the session's time ran out after the post-route round. ``r19_post`` cannot
pass sign-off's routing and DRC checks with 400 router violations. The keep-out windows stop 4 um
into the east channels; the violations of both the ECO (31 of 39) and the round sit at the
channels' far ends by the ports, which the windows do not cover, and the round's own via-window
moves there pushed the mouth registers together.
