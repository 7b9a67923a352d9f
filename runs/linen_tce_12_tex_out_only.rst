Run linen_tce_12: tex_out registers at their pins, no slice lag
================================================================

Variant ``r12`` (``make top-grt TOP_VARIANT=r12 TOP_CORES=8``), from synthesis at 08fe22c. Against
run linen_tce_10 it has M7 every 5.12 um, the grid above M7 with three 2.0 um M9 straps for each
bump column, and the ``tex_out`` registers moved beside their south pins before repair. Against
run linen_tce_11 it leaves the first pass-through stage where global placement puts it, and
balances the slice branches with no lag (``runs/linen_tce_11_pass_through_and_lag.rst``).

Stages
------

==========================  ===================================  ===================================  ===================================
stage                       run linen_tce_12                     run linen_tce_11                     run linen_tce_10
==========================  ===================================  ===================================  ===================================
cells moved to their pins   5,284                                6,808                                2,915                     
resize (slew repair)        818 nets, 1,938 buffers, 136 s       1,298 nets, 2,917 buffers, 1,597 s   280 nets, 615 buffers, 178 s
clock tree                  setup +8.00 ps, hold +2.87 ps        setup +5.76 ps, hold -6.40 ps        setup +6.21 ps, hold +4.19 ps
mean clock arrival          561.4 ps SS, 358.5 ps FF             585.9 ps SS, 373.2 ps FF             558.9 ps SS, 356.5 ps FF
standard-cell area (tree)   6,510 um2                            6,773 um2                            6,152 um2
global route                0 overflow, 4 min 54 s               307 overflow, 24 min                 0 overflow, 3 min 59 s
wirelength                  1,189,577 um                         1,255,478 um                         1,145,319 um
before repair (GR RC)       setup -141.48, hold -19.66 ps,       setup -236.47, hold -124.22 ps       setup -62.18, hold -5.89 ps
                            TNS -1,251.3 ps
repair at global route      71 resized, 577 hold buffers         stopped                              529 hold buffers (5,601 s)
                            (1,289 s)
after repair (GR RC)        setup +5.88 ps, hold +8.64 ps,                                            setup +5.23 ps, hold -11.45 ps
                            6 slew pins (worst 488.2 ps on
                            ``u_crossbar/wire22736/A``)
global-route step           43 minutes                                                                about 75 minutes
==========================  ===================================  ===================================  ===================================

Figures from the logs of the runs (``3_4_place_resized``, ``4_1_cts``, ``5_1_grt`` and their
metrics files).

The ``tex_out`` move costs the resize step 538 more slew nets than run 10 (the repeaters of the
520 wires from the first stage down to the south edge); the route has no overflow. Setup before
repair is worse than run 10's and hold is far better than run 11's.

Next
----

Detailed routing (``make top-drt TOP_VARIANT=r12``, which now writes back the router's guides),
the ECO (``make top-eco TOP_VARIANT=r12``), the whole sign-off run of ``r12_eco``, flat timing,
scan shift and the SLVT share. Detailed routing was not finished when this record was written.
