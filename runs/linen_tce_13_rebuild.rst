Run linen_tce_13: run 12 rebuilt from committed files
=====================================================

The build folder of runs 10 to 12 was lost with its machine. This run rebuilds everything on a new
machine from commit 3a5ff17, the slice first:

- ``make slice-abstract`` (slice variant ``base``, its ECO variant ``eco`` and the views) took
  about 1.5 hours. The views give the same mean clock arrival as run tce_slice_07: 234.7 ps at SS,
  148.6 ps at FF and 179.5 ps at TT.
- ``signoff run signoff/tce_slice.toml -j 6 --record`` on that slice: SIGNOFF PASS, 28 checks
  passed, setup +14.6 ps, hold +6.1 ps, power 25.59 mW (the figures of run tce_slice_07).
- ``make top-grt TOP_VARIANT=r13 TOP_CORES=8``, then ``make top-drt TOP_VARIANT=r13 TOP_CORES=12``.

Top stages
----------

==========================  ===================================  ===================================
stage                       run linen_tce_13                     run linen_tce_12
==========================  ===================================  ===================================
detailed placement          7 minutes 19 seconds
clock tree                  setup +8.00 ps, hold +2.87 ps,       setup +8.00 ps, hold +2.87 ps
                            7 minutes 41 seconds
mean clock arrival          561.4 ps SS, 358.5 ps FF             561.4 ps SS, 358.5 ps FF
before repair (GR RC)       setup -141.48, hold -19.66 ps,       the same
                            TNS -1,251.3 ps
repair at global route      577 hold buffers; slew: 319          577 hold buffers
                            resized, 117 buffers in 258 nets
after repair (GR RC)        setup +5.88 ps, hold +8.64 ps,       the same
                            6 slew pins (worst 488.2 ps on
                            ``u_crossbar/wire22736/A``)
global-route step           25 minutes                           43 minutes
==========================  ===================================  ===================================

Figures from the logs ``4_1_cts`` and ``5_1_grt`` of the run. Every figure that run 12 recorded
came out the same, so the flow repeats from committed files at a fixed thread count.

Detailed routing on twelve threads: 17,216 violations after the first pass (11 minutes), 4,781,
4,450, 870, 458, 338 and 306 after the seventh (about 46 minutes in all), 201 after the 34th,
38 after about two hours, and 27 after the 50th pass (3 hours in). The passes after the 48th
(the router's guide-tile passes) took about 8 minutes each, and the run was left going when the
session ended, with 14 passes to go; its routed database was not written. The next session
starts detailed routing again from the saved global route (``5_1_grt.odb``) where that survives.
