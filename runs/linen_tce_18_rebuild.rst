Run linen_tce_18: the whole block rebuilt from committed files
==============================================================

Variant ``r18``. The build folder of run 17 and its post-route rounds was lost with its machine,
before the fourth round (``r17_post4``) had finished. This run rebuilds both levels on a new
machine (15 cores, 47 GB) from committed files: the slice at 8b69753, the top from f10c4b0 on
(the commits between touch neither the slice's nor the top's flow up to the post-route ECO,
whose new flat-timing step stays off unless ``TOP_POST_FLAT_HOLD`` is given). The stages are
those of ``make signoff-build``, with run 17's thread counts and router bound (the top's
placement at 3 threads, the ECO's full route at 10, the post-route rounds at 8, 25 router
passes), each started by hand.

Slice
-----

``make slice-abstract`` (fixed at 8 threads) took 78 minutes to the views: the base variant's
router ended with 1 violation after 64 passes, and its ECO moved the upper SRAM and routed clean,
as in run tce_slice_07. The views give the same clock arrivals as that run: mean 234.7 ps at SS,
148.6 ps at FF and 179.5 ps at TT; the 472 boundary registers at 229.8 to 250.0 ps at SS (mean
237.8 ps). ``signoff run signoff/tce_slice.toml -j 6 --record`` on it: SIGNOFF PASS, 28 checks
passed, setup +14.6 ps, hold +6.1 ps, power 25.59 mW, wire length 211,700 um; every recorded
figure is the same as run tce_slice_07's, so ``runs/signoff.csv`` did not change.

A second ``make slice-abstract`` (the first step of ``make signoff-build``) started the slice's
ECO again, since its step is a flow ``run`` that make does not see as done; it was stopped in its
router's first pass and the top started by hand from the finished slice. Its log
``6_eco.log`` was overwritten by the stopped run.

Top
---

``make top-grt TOP_VARIANT=r18 TOP_CORES=3`` took 88 minutes from synthesis (01:13 to 02:41
UTC). Every figure of the clock tree and the global route that run 17 recorded came out the same
(logs ``4_1_cts`` and ``5_1_grt``):

==================================  ===================================================
stage                               run linen_tce_18, the same in run linen_tce_17
==================================  ===================================================
spine leaves before leveling        328 (195 clock boundary registers) at 551.2 to
                                    611.3 ps, median 584.5 ps; target 611.3 ps
leaf leveling                       580 stages in 5 rounds; leaves -9.5 to +8.0 ps
                                    before the target, 18 of 328 more than 8 ps after
slices' spine boundary registers    601.1 to 632.4 ps at SS
global route                        1,183,453 um
before repair (GR RC)               setup -79.40 ps (TNS -907.90 ps), hold -27.50 ps
after repair (GR RC)                setup -26.33 ps (TNS -59.81 ps), hold -11.83 ps
                                    (RSZ-0064, 8 hold buffers)
==================================  ===================================================

ECO, first try (stopped)
------------------------

``make top-eco TOP_VARIANT=r18 TOP_CORES=10 TOP_ECO_SOURCE=5_1_grt TOP_DRT_END_ITER=25`` at
02:41, with the ECO stage as committed since a9d5e26, which run 17's ECO (at 400a908) did not
have: the registers that capture from an input port took 20 ps more hold uncertainty during the
repair. The port list took in every data input but the clocks, scan enable and reset among them,
so 7,986 registers took 28 ps (FLW-0956), more than 1,000 scan inputs got a buffer of their own
(FLW-0953, message limit reached), and the hold repair found 2,251 endpoints (RSZ-0046). It
stayed at -16.1 ps on ``g_ports[0].u_port/word_data[127]`` from its 10th round to its 310th,
with TNS going from -5,628 to -2,781 ps at about 7 ps a round, slower each round; it was stopped
48 minutes in. The change is taken out again (the stage is then 400a908's), since the post-route
rounds mend the input-port hold that it was meant for (run 17: 119 delay cells in the first round,
sign-off hold +1.2 ps after the third).

ECO
---

The same command again at 03:30, with the ECO stage of 400a908. Its repair repeated run 17's
ECO figure for figure (log ``6_eco``): 1,097 buffers in 563 nets for slew and fanout, 11 hold
buffers, 21 buffers in 201 nets in the last slew round, setup +15.70 ps and hold +3.41 ps on
global-route parasitics, 1,474 new or resized cells padded. The full reroute (log
``6_eco_route``, 10 threads) started at about 03:55, and its violations after each of the 25
passes were run 17's: 15,848, 4,310, 3,971, 565, 267, 159, 92, 70, 66, 66, 60, 54, 63, 57, 57,
44, 44, 61, 31, 31, 31, then 14 in the last four, at 05:04. The final report, LVT swap (85
drivers, and 274 cells on setup paths), GDS and routed report followed by 05:18; the flow's routed
timing (log ``6_timing``) is run 17's ECO's: setup +5.4 ps at SS, hold -11.8 ps at SS and -18.5
ps at FF (TNS -320.6 ps). So ``r18_eco`` repeats ``r17_eco`` to the routed report. The four
post-route rounds (``make top-post-eco`` with ``TOP_CORES=8 TOP_DRT_END_ITER=25``, ``r18_post``
to ``r18_post4``) and the whole sign-off were not run: the first round was stopped as it started,
at the end of the session. The routed picture of ``r18_eco`` was not committed; the README keeps
``r17_post3``'s.
