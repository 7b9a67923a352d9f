Run linen_tce_15: the leveled top routed, to GDS and through the whole sign-off
==============================================================================

Variant ``r15`` at ba0b867, built on a new machine from committed files, the slice first:

- ``make slice-abstract`` (slice variant ``base``, its ECO variant ``eco`` and the views): 1 hour
  13 minutes. The views give the same boundary arrival as before (237.8 ps at SS).
- ``signoff run signoff/tce_slice.toml -j 6 --record`` on that slice: SIGNOFF PASS, 28 checks
  passed, setup +14.6 ps, hold +6.1 ps, power 25.59 mW, 41,751 cells at synthesis; the figures
  written to ``runs/signoff.csv`` are those already committed.
- ``make top-place TOP_VARIANT=r15 TOP_CORES=8`` (23 minutes from synthesis), ``make top-grt
  TOP_VARIANT=r15 TOP_CORES=8`` (clock tree and global route, 57 minutes), then ``make top-drt
  TOP_VARIANT=r15 TOP_CORES=12 TOP_DRT_END_ITER=40``: detailed routing bounded at 40 passes so
  that the session could end with a routed database, a GDS and a whole sign-off run.

Placement to global route
-------------------------

The flow repeated run linen_tce_14 (the same code but the pass-count variable) figure for figure:

==================================  ==========================================================
stage                               run linen_tce_15 (the same in run 14)
==================================  ==========================================================
placement (ideal clocks, SS)        setup +19.72 ps, TNS 0, hold +0.28 ps
clock tree, boundary leveling       322 stages in 2 rounds; spine boundary registers 601.5 to
                                    635.4 ps, 16.5 to 22.7 ps a slice, 32.6 ps on slice 6
after the tree step's repair        setup -4.79 ps, hold -5.13 ps, TNS -9.27 ps
global route, first route           3 tracks of overflow (2 on M4, 1 on M6)
before repair (GR RC)               setup -116.56 ps, hold -28.07 ps, TNS -1,750.7 ps
after repair (GR RC)                setup -41.36 ps, TNS -52.25 ps, hold +8.06 ps, two slew
                                    pins (``u_crossbar/_9777_/A2`` 476.6 ps against 320 ps)
==================================  ==========================================================

The worst path, read on the clock tree's database (``4_cts.odb``, placement RC, propagated
clocks; +41.1 ps there):

- ``u_crossbar/g_mouths[3].gathered_valid`` launches at 803.4 ps from a general spine leaf
  (``clkbuf_leaf_239``), and its output runs through two wire buffers west to the gate that ANDs
  it with ``port_enable`` (``_9821_``, NOR2x2 at x = 172 um, pulled towards the reset block at
  x = 118 to 154 um), then through four BUFx10 wire buffers back east to ``smem_valid[3]`` at its
  pin, which clocks at 670.1 ps from its mouth channel's tree. The data path is 707 ps, and the
  capture clock is 133 ps earlier than the launch.
- The gate belongs next to the ``smem_valid`` register, where ``port_enable`` is the one input
  that has to travel; the mouth step moves inverters to their mouth registers but not this gate.

The slew pin is the end of a wire-buffer chain from ``u_crossbar/memory_empty[3]`` to
``_9777_`` (the ``empty_seen[3]`` update), whose last BUFx12 drives 44.8 fF of wire.

Detailed routing
----------------

Twelve threads, 40 passes: 17,907 violations after the first pass, 4,881 after the second, 248
after the 12th, 204 after the 14th and 171 after the 22nd (1 hour 30 minutes in); peak memory
about 33 GB.
The passes after the 20th took 4 to 8 minutes each: 206 violations after the 32nd, 1,554 after
the 33rd (a pass that rips up whole windows again), 210 after the 36th and 183 after the 40th and
last, 3 hours 7 minutes in (peak 34.2 GB). The routed database keeps those 183 violations:

::

    Viol/Layer          M2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      2      0      5      0
    EOL                  3      2      0      4      0      1
    Metal Spacing        2     33      0      0      0      2
    Recheck              2      0      0      0      0      0
    Short                3     76      0      2      0      4
    eolKeepOut          12      6      0     18      0      6

1,127,291 um of wire (M3 387,971 um, M5 251,977 um, M7 78,209 um) and 487,098 vias. Run 13's
router, on the placement without the leveling stages, was at 201 violations after its 34th pass and
38 after about two hours; the leveled tree's 322 extra stages and 565 hold buffers sit in the
same spine rows, and this run's passes were slower and ended higher.

Fill, the final report and the GDS followed (``6_final.gds``, about 7 minutes). The flow's own
final timing (``6_timing``, routed parasitics from ``6_final.spef``):

==================================  ==========================================================
figure                              run linen_tce_15, routed
==================================  ==========================================================
setup, SS                           -56.78 ps, TNS -1,148.8 ps: ``u_crossbar/row_odd[2]``
                                    (44 loads, then an INVx11 with 17 and a BUFx3 with 21) to
                                    ``g_mouths[1].selected_word[140]``
hold, SS / FF                       -4.1 ps / -16.1 ps (``g_mouths[3].gathered_word[80]/SI``
                                    and ``gathered_word[76]/D``; TNS -69.1 ps at FF)
setup, FF                           +162.9 ps
mean clock arrival                  593.0 ps SS, 380.8 ps FF
slew                                42 pins over 320 ps, the worst ``u_crossbar/_7116_/A`` at
                                    383.7 ps; no load or fanout violation
area                                118,395 um2, 73% (slices counted as cells)
==================================  ==========================================================

The global route's worst path (``smem_valid[3]``) is no longer among the five worst: the
``row_odd`` select fan-out, the chronic path of the crossbar, is back at the top after routing.
