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

The same command from the floorplan's grid step at 02:49 UTC.
