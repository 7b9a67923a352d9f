linen_tce 09: chains stitched after the mouth moves
===================================================

Variant ``r9``, restarted from run 08's global placement (same RTL at 8e9e067, same slice views),
eight threads to the tree, four for global routing.

Cause
-----

Run 08's worst paths at global route were scan hops between mouth registers of different groups
(-1,262 ps, about 630 slew misses). The chains are stitched in global placement's order, and
``mouths.tcl`` then moves the mouth and gathered registers hundreds of microns to their pins. The
group-0 word chains had a second fault: their inverters stayed where global placement left them
until ``mouth_chains.tcl`` moved them before global routing, so placement and the tree repaired
a picture that routing never saw.

Fix
---

- ``mouths.tcl`` moves the chains' inverters beside their mouth registers itself
  (``chain_move.tcl``, which ``mouth_chains.tcl`` also sources before global routing), and then
  stitches the chains again in the order of the new places. The longest hop fell to 158 um.
- The global route step repairs setup and hold on global-route parasitics and routes the changed
  nets incrementally, with ``-allow_congestion`` throughout.

Results
-------

==========================================  ===========  ===========
figure (SS setup, FF hold)                  run 08       run 09
==========================================  ===========  ===========
buffers from placement repair               2,027        644
setup after repair, placed                  +0.9 ps      +2.3 ps
setup after legalization                    -57.7 ps     +5.0 ps
setup after the tree                        -85.3 ps     +6.0 ps
TNS after the tree                          -600         0
hold after the tree                         +2.2 ps      +3.5 ps
hold buffers at the tree                    1,804        1,878
global route overflow                       220          0
global route time                           46 min       3 min 42 s
setup at global route, before repair        -1,262.5 ps  -101.1 ps
hold at global route, before repair         -47.8 ps     -16.6 ps
setup at global route, after repair         not run      +5.0 ps
hold at global route, after repair          not run      +10.0 ps
==========================================  ===========  ===========

The route's congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1484809        234534           15.80%             0 /  0 /  0
    M3             1784866        710051           39.78%             0 /  0 /  0
    M4             1438517        294094           20.44%             0 /  0 /  0
    M5             1330964        419508           31.52%             0 /  0 /  0
    M6              980570        137951           14.07%             0 /  0 /  0
    M7              872584        103191           11.83%             0 /  0 /  0
    Total          7892310       1899329           24.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1159192 um

Repair on global-route parasitics took 172 setup endpoints and 569 hold endpoints (587 hold
buffers) in 11 minutes.

What was left
-------------

Slew still missed after the repair, because the step repaired timing only:

::

    u_reset/_064_/A                       320.00 1038.40 -718.40 (VIOLATED)
    u_crossbar/smem_valid[3]$_SDFF_PN0_/D  320.00  620.52 -300.52 (VIOLATED)
    scan_mode                             320.00  532.18 -212.18 (VIOLATED)
    u_crossbar/_7054_/A                   320.00  397.62  -77.62 (VIOLATED)

- ``scan_mode`` drives eleven reset and scan muxes straight from its port. The flow holds it low
  by case analysis, so neither ``buffer_ports`` nor repair touches it. ``repair.tcl`` now gives it
  a buffer beside its pin and repairs its net with the case lifted (615 ps before, none after, on
  this run's placement).
- The gathered registers' outputs run about 110 um to the inverters at the mouth and reach 343 ps
  of slew on routed wires. The global route step now runs ``repair_design`` on global-route
  parasitics ahead of timing repair.

The step was run twice more on the same tree database to try those changes:

==========================================  ==========  =================  ===================
after repair on global-route parasitics     first       slew repair ahead  and a second slew
                                                                           pass, 20 ps margin
==========================================  ==========  =================  ===================
setup (SS)                                  +5.0 ps     +5.1 ps            -3.9 ps (TNS -3.9)
hold (FF)                                   +10.0 ps    +10.0 ps           +9.1 ps
slew misses                                 382         27, up to 46 ps    0
==========================================  ==========  =================  ===================

The second pass fixed 530 pins and inserted 100 buffers. The flow keeps it, since the slew limit
holds at sign-off and a few picoseconds of setup usually come back in detailed routing.

This run's RTL was then changed (the done report's third register), so it was not routed further
or signed off.
