Run linen_tce_20: the top laid out again with the register-reset fix
=====================================================================

Variant ``r20``. The RTL is 29b8e05's, whose spine raises its port enables only once both stages
of each reset pipeline are high. The flow changes since run linen_tce_19: the M2-to-M3 supply
via columns of the four bank-group channels are kept free of cells from 16 um inside the spine to
the die's east edge (8f90da6; run 19's ECO router left 31 of its 39 violations at the north
channel's far east end, outside the old windows), the blockages are cut around the tap cells
(a028c3d), and every stage of the top runs at 8 threads (562251f, 4942971). The stages are those
of ``make signoff-build``, each started by hand with ``TOP_VARIANT=r20``.

Slice
-----

``make slice-abstract`` at 570c70e (the slice's flow has not changed since) took 2 h 29 min, with
the top bench's Verilator builds and the function checks running beside it: the base variant's
router ended with 1 violation after 64 passes and its ECO routed clean, as in run tce_slice_07. The
views give that run's clock arrivals (mean 234.7 ps at SS, 148.6 ps at FF, 179.5 ps at TT; the 472
boundary registers at 229.8 to 250.0 ps at SS, mean 237.8 ps) and the same hold-view shifts (FF
-13.1 to -6.9 ps, TT -17.4 to -8.7 ps). ``signoff run signoff/tce_slice.toml -j 6 --record`` at
4942971: SIGNOFF PASS, 28 checks passed, setup +14.6 ps, hold +6.1 ps, power 25.59 mW, wire length
211,700 um, 41,751 cells at synthesis; ``runs/signoff.csv`` did not change.
``flow/check_floorplan.py --routed`` on the delivered database (``eco/6_final.odb``) passes every
rule (SRAMs 0.048 um apart, no cell in either keep-out, chains of 1,607 to 1,608 flops, decoder
density 42% against the slice's 64%), and fails on a copy with the upper SRAM moved onto the
lower one.

Top, first try
--------------

``make top-grt TOP_VARIANT=r20 TOP_CORES=8`` from 01:50 UTC: synthesis and floorplan took 12
minutes (204 blockages over 51 supply via columns at each of the four mouths), and detailed
placement stopped at 02:35 on DPL-0004 (placed-in-rows check failed for 164 cells), all of them
row-end tap cells of the bank-group channels, which the widened windows now covered. The
blockages are now cut around every placed tap (a028c3d): 358 blockages, and no tap under one on
this run's floorplan.

Top, second try
---------------

The same command from the floorplan's grid step at 02:49 UTC. Detailed placement passed (358
blockages, 0 taps under one); after placement repair setup +2.12 ps, after detailed placement
+29.57 ps (ideal clocks); ``flow/check_floorplan_top.py`` passes on ``3_place.odb``.

==================================  ===================================================
stage                               run linen_tce_20 (run linen_tce_19)
==================================  ===================================================
placement repair                    1,863 buffers in 806 nets, 772 cells resized
clock tree                          mean arrival 591.6 ps SS, 373.3 ps FF (591.1, 372.4);
                                    2,248 hold buffers (2,587)
global route                        1,190,071 um; 69 gcells of overflow after 30 extra
                                    iterations (none)
before repair (GR RC)               setup -157.75 ps (TNS -1,574.79 ps), hold -74.47 ps
                                    (-97.54, -1,905.04, -17.44)
==================================  ===================================================

Every overflowing gcell but one lies at the north-east corner, x 290 to 305 um and y 520 to 531
um (``congestion.rpt``: 40 of 41 regions, M2, M4 and M6, horizontal), the far east end of the
north bank-group channel where run 19's ECO router left 31 of its 39 violations; the other is at
(300, 0) um. The nets there are group 0's ``smem_data`` output registers, their input inverters and
the buffers to the pins. Read on ``3_place.odb``: the cells in the channel's last 20 um cover 51%
of its area at mouth 0 against 36% at mouths 1, 3 and 4, and there 288 repair buffers (``place*``)
and 62 long-wire repeaters (``wire*``) stand where each other mouth has about 145 output port
buffers (``output*``) at the die's edge: ``smem_data[20]``'s pin is driven by a BUFx3 at x =
292.7 um, 13 um from the edge, where group 1's ``smem_data[148]`` is driven by a BUFx2 at 305.0
um. The blockages and the rows of the four channels' far ends are alike (the same eight columns
over x 283 to 300 um, 41 to 44 rows), so the windows alone do not explain the difference. Traced on
``3_3_place_gp.odb``: timing-driven global placement had left group 0's output chains by mouth 1
(``smem_data[100]``'s inverter at (273.2, 398.0) um, 130 um south of its pin) and buffered those
wires, with BUFx12f and BUFx16f port buffers; mouths.tcl then moved every cell of each chain,
those buffers too, beside the pins. The run was stopped after its global route, before the ECO:
with overflow at that corner its router would meet run 19's hotspot again. Run linen_tce_21 starts
again from this run's global placement with the chains' extra buffers removed.
