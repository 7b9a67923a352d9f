Run linen_tce_15: the leveled top routed, to GDS and through the whole sign-off
===============================================================================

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
- Placed next to the ``smem_valid`` register, the gate would leave ``port_enable`` as the one
  input that travels; the mouth step moves inverters to their mouth registers but not this gate.
  This is a reading of the path, not yet tried.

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

Whole sign-off
--------------

``signoff run signoff/linen_tce.toml -D top_variant=r15 -j 15 --record`` (about 35 minutes):
SIGNOFF FAIL, 23 checks passed; failed routing, lvs and clocks; open (listed in
``signoff/pending``) drc, slack and electrical. Passed: lock, size, placement, structure, equiv,
bench, design, crossings, coverage, grid, macros, parasitics, corners, gatesim (24 runs), power
(255.6 mW), exceptions, constrained, sdc, ir, mutants, rtl, levels and goals.

- slack: setup -56.8 ps at SS in func (74 endpoints, TNS -1.142 ns), the ``row_odd`` select;
  hold -25.2 ps at SS and -18.1 ps at FF in every mode on ``scan_in[34]`` to
  ``u_dispatch/dis_data[703]/SI``. Shift and capture meet setup. The ports meet their budgets
  (worst output ``scan_out[29]`` +45.9 ps at SS; run 10 after its ECO missed on ``tex_out`` by
  174.1 ps).
- electrical: 40 slew pins at SS, the worst ``u_crossbar/_7116_/A`` 383.7 ps against 320 ps
  (run 10 after its ECO: 50 pins, 1.055 ns), 32 at FF and 19 at TT; no load pin over.
  ``port_buffers``: ``scan_out[32]`` and ``scan_out[33]`` meet logic with no buffer between.
- clocks: port registers against the mean arrival 59.1 ps at SS against 45.45 ps (151 of 2,328),
  ``u_crossbar/smem_data[407]`` at 534 ps against 593 ps; clock slew 73.3 ps at TT on four
  ``u_dispatch`` pins against 60 ps. Run 10 passed this check: the leveling delays the spine's
  boundary buffers, which raised the spine's mean, and the mouth channels' trees were balanced
  before it to the earlier mean.
- ir: 1.27% on VDD (8.88 mV) and 1.16% on VSS, against 2%, with M7 every 5.12 um and the legal
  2.0 um M9 straps (run 10 after its ECO: 1.96% and 1.42% with 8.0 um straps).
- drc: M9.W.5 is gone. What is left lies at the east mouths of bank groups 1 and 2, where the
  router stopped: M4.S.2 (8), M5.S.2 (2), V4.S.1-2-3 (1), in the 335 of 1,674 windows that the
  deck ran. 670,111 markers lie in the 18 rules that stock blocks break too.
- routing and lvs: the router's 183 violations, 10 shorts among nets (for example
  ``smem_addr[37]`` to ``smem_data[451]``).

The figures written to ``runs/signoff.csv`` are this run's (setup -0.056778 ns, hold -0.025201 ns,
1,127,290 um of wire, 6,735.7 um2 of spine cells).

Own checks on the sign-off netlists
-----------------------------------

- ``make scan-flush-top``: 41 passed (seven spine chains, 7,984 scan flops, and the slice's four
  chains in eight copies).
- ``flow/check_vt.py``: SLVT 0% at each level and in all (43,043 spine cells: 12,403 LVT,
  30,640 RVT; 383,739 in all).
- ``flow/check_floorplan_top.py`` on ``6_final.odb``: all checks pass (M7, channels, scan rules).
- ``make flat-timing FLAT_JOBS=3 FLAT_OUT=build/flat_timing/r15``, every mode:

::

    run                  parasitics  setup WNS     setup TNS   hold WNS      hold TNS  boundary hold  boundary skew  spine insertion  slice insertion     s    GB  result
    func SS                    spef      -56.8       -1142.0      -25.2         -45.7           15.3          -39.2            593.0            600.2   262   4.5  FAIL
    func FF                    spef      176.5           0.0      -18.1       -1549.8          -13.8          -51.5            380.8            374.8   246   4.5  FAIL
    shift SS                   spef      720.8           0.0      -25.2         -45.7           15.3          -39.2            593.0            600.2   259   4.5  FAIL
    shift FF                   spef      815.5           0.0      -18.1       -1549.8          -13.8          -51.5            380.8            374.8   253   4.5  FAIL
    capture SS                 spef      720.8           0.0      -25.2         -45.7           15.3          -39.2            593.0            600.2   248   4.5  FAIL
    capture FF                 spef      815.5           0.0      -18.1       -1549.8          -13.8          -51.5            380.8            374.8   247   4.5  FAIL
    (ps; insertion is the mean clk_core arrival at the registers, skew the largest launch-capture difference)

The leveled tree halves the boundary skew of run 10 after its ECO (76.4 ps at SS, 61.0 ps at FF)
and brings the slices to within 7.2 ps of the spine's mean (38.7 ps). The worst pair is a
slice's done report into its port unit, ``u_slice_3/u_realigner/done_code[2]`` to
``g_ports[3].u_port/done_held_code[2]``. Hold out of the slices misses at FF (-13.8 ps,
``u_slice_2/u_realigner/wr_addr[5]`` to ``g_ports[2].u_port/word_addr[5]``): the top's sign-off,
which reads the slice's fast Liberty view, does not see it.

The ECO stage on this database
------------------------------

Its first step was run by hand as ``make top-eco`` runs it (``6_eco_source.*`` copied into
variant ``r15_eco``, then ``flow/linen_tce/eco.tcl`` at d2be531 on eight threads, beside the
clean-clone CI). It rebuilt the grid above M7 (226,206 shapes up to M7 unchanged), and then
``global_route -allow_congestion`` printed no congestion report; the parasitic estimate warned
1,001 times ``EST-0026 Missing route to pin`` (scan inputs of the port units and ``u_ingress``,
dispatch and scoreboard pins), timing on those estimates read setup +87.75 ps and hold -78.75 ps,
and the first ``repair_design`` stopped:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_dispatch/_07392_/Y' and
    net 'u_dispatch/_03412_' at grid (133095, 299535): found route to 1 pins, expected 3

This database is the first to come from detailed routing with ``-save_guide_updates`` (run
linen_tce_10's ECO started from the global route's own guides). That the written-back guides
leave the ECO's global route with pins it does not reach is the likely cause, not yet confirmed.

A probe on the same database confirmed the guides as the cause: with every signal net's guides
cleared (44,961 nets) the global route routed no net at all (the nets keep their wires), and with
wires and guides cleared it routed the block in full, with no ``EST-0026`` warning, setup
-33.2 ps and hold -0.62 ps on its parasitics. ``eco.tcl`` (4b964b8) now clears every signal wire
and guide before its global route when the block is to be routed again in full
(``TOP_ECO_FULL_ROUTE``, the default, now passed to the step as well).

``make top-eco TOP_VARIANT=r15 TOP_CORES=8`` at 4b964b8 then ran the stage through its repair
(about 8 minutes): six clock sinks got their own buffers (the worst
``u_dispatch/dis_data[913]/CLK`` at 79.9 ps), slew repair found 352 violations (77 resized, 142
buffers in 277 nets), timing repair inserted 212 hold buffers, and the last slew pass found 175
nets within its 25% margin and added one buffer. After repair, on global-route parasitics: setup
+5.14 ps, hold +10.01 ps. 456 new or resized cells were padded and legalized (at most 60.3 um of
displacement), 1,010 nets were marked for rerouting, and the repaired database was saved
(``6_eco_grt.odb``). Its full detailed reroute (about three hours) was started and did not end in
the session; the ECO variant has no routed database, GDS or sign-off run.

Next
----

- Route the ECO variant (``make top-eco-route TOP_VARIANT=r15`` from its saved
  ``6_eco_grt.odb``, or ``make top-eco`` from the routed database) and sign it off.

- Whether the ECO's full reroute clears the 183 violations at the east mouths, and whether its
  repairs hold on routed parasitics: the routed run missed by -56.8 ps where the global route of
  the placement had shown -41.4 ps.
- Balance the mouth channels' trees to the leveled spine mean (port skew 59.1 ps), and level the
  port units' registers that face a slice with the other spine boundary registers.
- Find the step that takes the port buffers of ``scan_out[32]`` and ``scan_out[33]`` away: in
  the routed database each port sits on the QN net of its chain's last flop
  (``u_passthrough/tex_out[103]`` and ``u_dispatch/dis_data[982]``, SDFHx4), which also feeds a
  ``load_slew`` BUFx2 of the resizer; ``scan_out[34]`` keeps its BUFx24.
- Move the gate in front of each ``smem_valid`` register next to it (the global route's worst
  path).
