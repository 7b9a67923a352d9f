linen_tce 10: the tile-status register, through detailed routing
=================================================================

Variant ``r10``, from synthesis at 79e67c4 (the done report's third register), with the flow of
run 09 and its fixes: chains stitched again after the mouth moves, ``scan_mode`` buffered at
placement, and repair of slew, setup and hold on global-route parasitics. Eight threads to the
tree, thirteen from global routing on.

Results
-------

=============================================  ===========  ===========
figure (SS setup, FF hold)                     run 09       run 10
=============================================  ===========  ===========
cells at synthesis (design hierarchy)          29,586       29,749
scan chains on clk_core                        1,284        1,298 to 1,299
setup after repair, placed                     +2.3 ps      +0.5 ps
setup after legalization                       +5.0 ps      +2.6 ps
setup after the tree                           +6.0 ps      +6.2 ps
hold after the tree                            +3.5 ps      +4.2 ps
hold buffers at the tree                       1,878        1,895
global route overflow                          0            0
setup at global route, before repair           -101.1 ps    -62.2 ps
hold at global route, before repair            -16.6 ps     -5.9 ps
setup at global route, after repair            -3.9 ps      +5.2 ps
hold at global route, after repair             +9.1 ps      -11.5 ps (one endpoint)
slew misses at global route, after repair      0            2
=============================================  ===========  ===========

Stage times: synthesis 1 min, floorplan 2 min, global placement 23 min, resizing 6 min, detailed
placement 17 min, clock tree 17 min, global route step 75 min.

The global route step's hold repair took 93 minutes for 529 buffers, against 11 minutes for 593
in run 09. Both ran with the same script on global-route parasitics. The cause was not found.
After the last slew pass and incremental route, one hold endpoint and two slew pins were left:

::

    u_crossbar/g_mouths[0].gathered_word[101]$_DFF_P_/D  424.32  412.86  -11.45 (VIOLATED)
    u_crossbar/wire21388/A                320.00  481.37 -161.37 (VIOLATED)
    u_crossbar/_9777_/A2                  320.00  460.80 -140.80 (VIOLATED)

These go to the ECO stage on the routed database (``make top-eco``).

Detailed route
--------------

Pass 0 ended with 12,160 violations after 20 minutes (run 08: 17,285 after 27 minutes, with 220
tracks of global overflow).
