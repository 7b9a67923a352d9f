Runs
====

Each run that decided something has a record beside this table. Slack is in picoseconds at SS
(setup) and FF (hold), from the flow's own timing unless the stage says sign-off. Area is the
standard-cell area in um2.

Timing figures rest on models that make them estimates for some paths: the slice's SRAM has a
typical view only, derated at SS and FF, so slice figures are estimates on paths to and from its
pins; the top times each slice through its abstract and timing views, so top figures are
estimates on paths into and out of the slices. Flat timing times the slices' own netlists and
parasitics with the same SRAM view: it checks exactly the paths into and out of the slices that
touch no SRAM pin, and its slack figures, here and in the run records, are estimates.

The history that the README once carried is in ``history.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - commit
   * - tce_slice_01_cts_leaf
     - tce_slice
     - clock tree
     - +12.2
     - 0
     - +10.0
     -
     -
     -
     - 889dc63
   * - tce_slice_02_grt_scan_enable
     - tce_slice
     - global route, stopped in repair
     - -155.3
     - -45,854
     -
     - 0
     -
     - 5858
     - 889dc63
   * - tce_slice_03_route_sram_pins
     - tce_slice
     - detailed route, stopped (DRT-0255)
     - +10.4
     - 0
     - +10.0
     - 0
     -
     - 5867
     - 1fe2e4b
   * - tce_slice_04_route_on_track
     - tce_slice
     - detailed route, second pass done
     - +10.4
     - 0
     - +10.0
     - 0
     - 1,535 (second pass)
     - 5867
     - 1fe2e4b
   * - tce_slice_00_placement (record in the slice's placement commit)
     - tce_slice
     - detailed placement
     - +4.8
     - 0
     - +12.0
     -
     -
     - 6415 (with SRAMs)
     - 889dc63
   * - linen_tce_01_smem_outputs
     - linen_tce
     - detailed placement
     - -152
     - -2,090
     -
     - 0.1 (global placement)
     -
     - 3,713 (spine at synthesis)
     - 1f31d00
   * - linen_tce_02_mid_spine_register
     - linen_tce
     - detailed placement
     - -155.6
     - -2,103
     -
     -
     -
     - about 5,560 (spine, slices aside)
     - 1fe2e4b
   * - linen_tce_03_05_mouths_and_reset_bound (run 04)
     - linen_tce
     - detailed placement
     - -110.7
     - -204
     - +3.9
     -
     -
     - about 5,560 (spine, slices aside)
     - a502d62
   * - linen_tce_03_05_mouths_and_reset_bound (run 05)
     - linen_tce
     - detailed placement
     - +0.1
     - 0
     - +4.3
     -
     -
     - about 5,820 (spine, slices aside)
     - 0478619
   * - tce_slice_05_routed
     - tce_slice
     - GDS, whole sign-off run (25 of 29 checks pass)
     - +16.1
     - 0
     - +6.1
     - 0
     - 1 (router), 0 judged by the deck
     - 5821 (sign-off cell area)
     - 0e2a09b
   * - tce_slice_06_eco
     - tce_slice
     - ECO, GDS, whole sign-off run (27 of 28 checks pass)
     - +14.6 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 1 (router), 0 judged by the deck
     - 5822 (sign-off cell area)
     - 5a9e644
   * - tce_slice_07_sram_clearance
     - tce_slice
     - ECO, GDS, whole sign-off run (SIGNOFF PASS)
     - +14.6 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 5822 (sign-off cell area)
     - 14b2a28
   * - linen_tce_06_clock_tree
     - linen_tce
     - global route, not converged
     - -30.5 (after the tree)
     - -93
     - +4.7
     - 12,010 (10,293 gcells)
     -
     -
     - b4ee6db
   * - linen_tce_07_wide_spine
     - linen_tce
     - global route, not converged
     - -152.8 (after the tree)
     - -15,764
     - -3.1
     - 1,668
     -
     -
     - b458be9
   * - linen_tce_08_select_stage
     - linen_tce
     - detailed route, fifth pass under way
     - -85.3 (after the tree); -1262.5 at global route, on scan hops
     - -600 (after the tree)
     - +2.2 (after the tree)
     - 220 (28 in the lost first route)
     - 729 after the router's fourth pass
     -
     - 401b764
   * - linen_tce_09_restitch
     - linen_tce
     - global route (three tries of its repair), not routed: RTL changed
     - +6.0 (after the tree); -3.9 at global route, after repair
     - 0 (after the tree); -3.9 at global route
     - +3.5 (after the tree); +9.1 at global route
     - 0
     -
     -
     - 79b3cf3
   * - linen_tce_10_tile_status
     - linen_tce
     - routed with its GDS; sign-off checks in parts, slack, electrical, clocks and ir fail
     - -29.7 (sign-off, SS; -40.4 on tex_out outputs)
     - -573.9 (est.; flat timing, SS)
     - -12.4 (sign-off, FF)
     - 0
     - 0 (router)
     - 6,279
     - 79b3cf3
   * - linen_tce_10_eco
     - linen_tce
     - ECO on run 10's routed database, GDS, whole sign-off run: FAIL on slack, electrical, drc (M9 width) and gatesim (the bench, since mended)
     - -181.7 (sign-off, SS); +5.15 in the flow's view
     - -1,592.7 (est.; flat timing, SS)
     - -20.9 (sign-off, FF)
     - 0
     - 0 (router); 24 deck markers on M9.W.5
     - 6,311
     - ba730c1
   * - linen_tce_11_pass_through_and_lag
     - linen_tce
     - global route, stopped in repair
     - -236.5 (global route, before repair)
     - -8,261
     - -124.2 (global route, before repair)
     - 307
     -
     - 6,773 (after the tree)
     - 8a2da1b
   * - linen_tce_12_tex_out_only
     - linen_tce
     - global route, repaired; detailed routing lost with its machine (run 13 repeats it)
     - +5.9 (global route, after repair); -141.5 before
     - 0 (global route, after repair)
     - +8.6 (global route, after repair)
     - 0
     -
     - 6,510 (after the tree)
     - 08fe22c
   * - linen_tce_10_eco2
     - linen_tce
     - ECO on run 10's routed database: repaired, routed again in full to 0 violations, GDS; not signed off
     - +5.23 (global-route estimate, after repair)
     - 0 (same)
     - +10.0 (same)
     - 0
     - 0 (router)
     -
     - 5b5a1ad
   * - linen_tce_13_rebuild (run 12 rebuilt on a new machine)
     - linen_tce
     - detailed route, 27 violations after 50 of 64 passes, not finished in the session
     - +5.9 (global route, after repair); -141.5 before
     - 0 (global route, after repair)
     - +8.6 (global route, after repair)
     - 0
     - 27 (pass 50)
     - 6,510 (after the tree)
     - 3a5ff17
   * - linen_tce_14_boundary_leveling
     - linen_tce
     - global route, repaired
     - -41.4 (global route, after repair); -116.6 before
     - -52.3 (global route, after repair)
     - +8.1 (global route, after repair)
     - 3 (first route)
     -
     -
     - 051e71e
   * - linen_tce_15_routed
     - linen_tce
     - routed (40 passes), GDS, whole sign-off (SIGNOFF FAIL, 23 checks pass)
     - -56.8 (sign-off, SS); -41.4 at global route
     - -1,142 (sign-off, func SS)
     - -18.1 (sign-off, FF); -25.2 at SS
     - 3 (first route)
     - 183 (router, after 40 passes); 11 in sign-off DRC's sampled windows
     - 6,736 (spine cells, sign-off)
     - ba0b867
   * - linen_tce_15_eco_grid
     - linen_tce
     - ECO of run 15 with the east-edge M7 straps out, routed again in full (40 passes), GDS; no sign-off run
     - -56.4 (flow, routed, SS); +6.6 at the ECO's global route; -7.2 with the LVT swap trial
     - -1,018 (flow, routed)
     - -13.6 (flow, routed, FF); +10.0 at the ECO's global route
     - 0
     - 1 (router, after 40 passes: an M3 short of a clock leaf to a VDD via stack)
     - 118,447 (73%, slices counted as cells)
     - 36e1882 (flow), ba0b867 (run 15)
   * - linen_tce_16
     - linen_tce
     - global route, repaired (channels balanced after the leveling)
     - -12.7 (global route, after repair)
     -
     - -0.0 (global route, after repair)
     - 0
     -
     -
     - 8de4060
   * - linen_tce_16 (ECO, r16_eco)
     - linen_tce
     - ECO from run 16's global route, routed in full (25 passes), LVT swap, GDS, whole sign-off (SIGNOFF FAIL, 23 checks pass; drc and lvs fail only on their stale pending rows)
     - +5.1 (sign-off, func SS)
     - 0 (sign-off)
     - -21.1 (sign-off, FF, 20 endpoints); -10.9 at TT; +7.6 at SS
     - 0
     - 7 (router, after 25 passes); 0 in sign-off DRC's 335 sampled windows
     - 118,468 (73%, slices counted as cells)
     - 26718ca (flow), 8de4060 (run 16)
   * - linen_tce_17
     - linen_tce
     - global route, repaired (every spine leaf leveled)
     - -26.3 (global route, after repair)
     - -59.8 (global route, after repair)
     - -11.8 (global route, after repair)
     - 0
     -
     -
     - d02653f
   * - linen_tce_17 (ECO, r17_eco)
     - linen_tce
     - ECO from run 17's global route, routed in full (25 passes), LVT swap, GDS, whole sign-off (SIGNOFF FAIL, 24 checks pass; clocks fails only on its stale pending row)
     - +5.4 (sign-off, func SS)
     - 0 (sign-off)
     - -13.3 (sign-off, FF, 33 endpoints); -11.0 at TT; -5.3 at SS
     - 0
     - 14 (router, after 25 passes, all at one place); 0 in sign-off DRC's sampled windows
     - 118,615 (73%, slices counted as cells)
     - 400a908 (flow), d02653f (run 17)
   * - linen_tce_17 (post-route ECO, r17_post)
     - linen_tce
     - port buffer, 21 repeaters, 119 delay cells on the routed ECO; 253 nets routed again (25 passes); ``signoff --only slack,electrical`` passes on the design
     - +5.3 (sign-off, every mode)
     - 0 (sign-off)
     - +3.1 (sign-off)
     - 0
     - 7 (router, all at the via stacks beside slice 5)
     -
     - 8014155
   * - linen_tce_17 (post-route ECO, r17_post2)
     - linen_tce
     - 32 cells moved off 7 via-stack windows; 101 nets routed again
     - -39.5 (flow, routed)
     -
     - -1.3 (flow, routed)
     - 0
     - 0 (router)
     -
     - 7520edf
   * - linen_tce_17 (post-route ECO, r17_post3)
     - linen_tce
     - 6 repeaters, 2 delay cells; 16 nets routed again; whole sign-off (SIGNOFF FAIL, 24 checks pass; on the design only clock slew at TT misses, 10 pins, 63.8 ps)
     - +5.4 (sign-off, every mode)
     - 0 (sign-off)
     - +1.2 (sign-off)
     - 0
     - 0 (router and sign-off DRC)
     -
     - 1950cee (flow), 7a65fb6 (sign-off)
   * - linen_tce_17 (post-route ECO, r17_post4)
     - linen_tce
     - 10 clock pins moved to another leaf; router's first pass (30 violations); then lost with its machine
     -
     -
     -
     -
     -
     -
     - ab05ac0
   * - linen_tce_19 (ECO, r19_eco)
     - linen_tce
     - rebuilt with hold views, scan ports by mouth, via-column keep-outs, clock-pin leaf moves; routed, 39 router violations after 25 passes
     - +5.7 (flow, routed)
     - 0
     - -18.8 (flow, routed)
     - 0
     - 39 (router)
     -
     - 1240ac0
   * - linen_tce_19 (post-route round, r19_post)
     - linen_tce
     - 54 hold cells, 11 repeaters, 31 cells off via windows; router stayed at 400 violations
     - +5.9 (flow, routed)
     - 0
     - +2.8 (flow, routed)
     - 0
     - 400 (router)
     -
     - b434b50
   * - tce_slice rebuild (slice-abstract, then sign-off)
     - tce_slice
     - rebuilt from committed files; SIGNOFF PASS, 28 checks, every recorded figure as in tce_slice_07
     - +14.6 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 5822
     - 570c70e (flow), 4942971 (sign-off)
   * - linen_tce_20 (first try, r20)
     - linen_tce
     - detailed placement stopped: 164 row-end taps under the widened via-column keep-outs (DPL-0004)
     -
     -
     -
     -
     -
     -
     - 4942971
   * - linen_tce_20 (second try, r20)
     - linen_tce
     - placement, clock tree and global route with the register-reset fix; 69 gcells of overflow at the north-east corner; stopped before the ECO
     - -157.8 (GR RC, before repair)
     - -1,575
     - -74.5 (GR RC)
     - 69
     -
     -
     - a028c3d
   * - linen_tce_21 (r21, from run 20's global placement)
     - linen_tce
     - output chains without global placement's buffers; channel ends at 33 to 34% cell area; global route with no overflow and its repair; ECO not run
     - -24.5 (GR RC, after repair)
     - -47
     - -16.0 (GR RC)
     - 0
     -
     -
     - f3441e9
   * - linen_tce_21 (ECO, r21_eco)
     - linen_tce
     - routed from run 21's global route; 5 router violations after 25 passes (run 19: 39)
     - +5.9 (flow, routed)
     - 0
     - -9.7 (flow, routed)
     - 0
     - 5 (router)
     - 118336
     - 312c208
   * - linen_tce_21 (post-route round, r21_post)
     - linen_tce
     - 76 hold cells, 21 repeaters, 10 cells off via windows; router ended with no violation; sign-off stopped in DRC after LVS failed on 1,303 n-wells cut by the via-column keep-outs
     - +5.6 (flow, routed)
     - 0
     - +4.1 (flow, routed)
     - 0
     - 0 (router)
     -
     - 312c208
   * - linen_tce_21 (fill, r21_fill)
     - linen_tce
     - r21_post with the via-column keep-outs removed and their rows filled (make top-refill); SIGNOFF PASS, 29 checks; flat timing of r21_post fails (hold -1.4 ps FF est., boundary skew 42.3/48.7 ps)
     - +5.6 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 6684
     - 5cca14c (flow), ce15851 (sign-off)
   * - tce_slice_b_01 (patch routed, before the swap)
     - tce_slice (revision B)
     - functional patch on revision A's routed slice (160 gates, 2 tie cells, 8 removed, none moved), routed in 6 passes to no violation
     - -35.1 (flow, routed); loop -8.9
     -
     - +6.1 (flow, routed)
     - 0
     - 0 (router)
     -
     - 51cb09a
   * - tce_slice_b_01
     - tce_slice (revision B)
     - 35 gates swapped to LVT, views; SIGNOFF PASS, 29 checks (eco_cells 162 of 400)
     - +15.7 (sign-off); loop +23.3
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 5838 (sign-off cell area)
     - 51cb09a (flow), e8867f7 (sign-off)
   * - linen_tce_21 (revision B top, r21_fill_b)
     - linen_tce (revision B)
     - r21_fill streamed with revision B's slice; SIGNOFF PASS, 29 checks; flat timing fails (hold -1.2 ps FF est., boundary skew 42.4/48.4 ps)
     - +5.6 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 6684
     - 808265a (sign-off)
   * - linen_tce_22 (slice and revision B from a clean checkout)
     - tce_slice, both revisions
     - make slice-abstract and make revision-b-layout from a clean checkout; SIGNOFF PASS, 28 and 29 checks, every recorded figure unchanged
     - +14.6 / +15.7 (sign-off)
     - 0
     - +6.1 / +6.1 (sign-off)
     - 0
     - 0
     - 5822 / 5838 (sign-off cell area)
     - 5bc45d0
   * - linen_tce_22 (top from a clean checkout, base to base_post)
     - linen_tce
     - make top-grt, top-eco and top-post-eco from a clean checkout; ECO router clean after 20 passes; post-route round's fill and placement check pass; views written
     - +5.3 (flow, routed)
     - 0
     - +2.8 (flow, routed)
     - 0
     - 0 (router)
     - 118336 (ECO)
     - 5bc45d0, d42941f (post-route round)
   * - linen_tce_22 (sign-off, base_post)
     - linen_tce
     - make signoff's top, signed off: SIGNOFF PASS, 29 checks; scan flush, SLVT and floorplan checks pass; flat timing fails (hold -0.7 ps FF est., boundary skew 39.3/49.1 ps)
     - +5.3 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 6683
     - d42941f (flow), 16cf49f (sign-off)
   * - linen_tce_22 (revision B top, base_post_b)
     - linen_tce (revision B)
     - base_post streamed with revision B's slice (make top-revision-b); SIGNOFF PASS, 29 checks; flat timing fails (hold -0.5 ps FF est., boundary skew 39.4/48.9 ps)
     - +5.3 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 6683
     - 16cf49f
