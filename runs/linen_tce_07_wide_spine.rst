linen_tce 07: a 70 um spine and the gathered registers at their mouths
=======================================================================

Variant ``r6``, from synthesis, eight threads, with the routed slice's views (variant ``eco``).
Two changes against run 06, both aimed at the overflow of its global route:

- the spine is 70 um wide instead of 56 (``TOP_SPINE_WIDTH``), so the die is 305.7 × 531.9 um,
- ``mouths.tcl`` moves each bank group's gathered register into the spine at the height of its
  mouth, after global placement, as it already did with the mouth registers.

Placement
---------

Moving the gathered registers costs setup. The north group's register now sits at the north end
of the spine, up to about 450 um from the slices of the southern row that feed it:

::

    [INFO FLW-0960] Mouths: 3030 cells moved beside their east pins.
    [INFO RSZ-0094] Found 531 endpoints with setup violations.
       0* | ... | -313.257 | -39177.4 | -53699.9 | 531 | u_crossbar/g_mouths\[0\].gathered_word\[127\]...
    final | ... | -172.768 | -37101.7 |  -6571.4 | 185 | u_crossbar/g_mouths\[0\].gathered_word\[66\]$_DFF_P_/D

After legalization and its own setup pass, placement ends at -147.7 ps (TNS -3,603 ps).

==============================  ==========  ==========
figure (SS, placement)          run 06      run 07
==============================  ==========  ==========
setup WNS after repair          -30.4 ps    -172.8 ps
setup WNS after legalization    -162.6 ps   -147.7 ps
==============================  ==========  ==========

Run 06's figure after legalization was the ``smem_empty`` register, which its tree's pre-hook
then moved. Run 07's misses are the north group's gathered words, which need either more time or
a register stage on the way.

Global route
------------

The clock tree of this run was still being built when the session ended, so its global route was
not reached. A global route of the placed database in a session of its own, meant as an early
look at the congestion, stopped in pin access before routing:

::

    [ERROR DRT-0073] No access point for u_scoreboard/tile_error$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R).
    Error: grt_probe.tcl, 5 DRT-0073

Run 06's global route started from the clock-tree database, after another detailed placement,
and passed pin access. The cause is not diagnosed yet. Whether the wider spine and the moved
gathered registers remove the overflow is open, and so is the setup cost above.

