Run linen_tce_14: the buffers of each slice boundary leveled
============================================================

Variant ``r14``: the placement of run linen_tce_13 (copied, so that only the clock tree and what
follows run again), then ``make top-grt TOP_VARIANT=r14 TOP_CORES=3`` at 525703d with the
change to ``global_route.tcl`` described below.

Why
---

Flat timing of run linen_tce_10 after its ECO found 76.4 ps between the worst launch and capture
registers across a slice boundary, against 20 ps. The spine registers of one boundary spread over
59.6 ps at FF, because the tree builder's leaves reach them at different times, and the clock tree
step balanced only each slice's mean. Two further offsets were found in this session:

- The tree step compared the late (derated) arrival of the spine's registers with the slice's
  insertion delay, which is a midpoint of early and late. At SS the 5% derate on about 560 ps of
  tree put the slices about 12 ps behind.
- The slice's boundary registers, those facing its data ports, clock 3.1 ps later on average than
  all its registers (237.8 against 234.7 ps at SS, 472 registers from 229.8 to 250.0 ps; views of
  tce_slice_07 written again, ``FLW-0942``). Their spread, 20.2 ps, is the slice's share of the
  20 ps and is not changed here.

What changed
------------

- ``flow/tce_slice/views.tcl`` writes ``tce_slice_<corner>.boundary``, the mean midpoint arrival
  of the slice's boundary registers; the Liberty views and the LEF came out byte for byte the same.
- ``clock_branches.tcl`` measures every arrival at the midpoint at SS, balances each slice to its
  boundary mean, and levels the spine side: every buffer that clocks spine boundary registers gets
  BUFx2 delay stages in front of its input until the mean of its boundary registers is within half
  a stage (8 ps) of the latest such buffer; then the slices are balanced again.

A first trial gave each slice its own target (its latest buffer). A buffer that serves several
slices was then raised to the latest of them, and the registers of one boundary still spread 18 to
40 ps. The run uses one target for all boundaries.

Clock tree
----------

=====================================  ====================================  ==============================
figure (SS, midpoint, placement RC)    before leveling                       after leveling
=====================================  ====================================  ==============================
buffers on the boundaries              46 to 59 a slice                      322 delay stages added
their arrival                          571.5 to 611.5 ps                     -14.0 to +7.9 ps from the
                                                                             611.5 ps target
spine boundary registers, a slice      570.8 to 612.3 ps (18.7 to 40.1 ps    601.5 to 635.4 ps; 16.5 to
                                       a slice)                              22.7 ps a slice, 32.6 ps on
                                                                             slice 6
mean clock arrival                     561.4 ps SS (run 13)                  600.4 ps SS, 379.6 ps FF
after the step's repair                setup +8.00, hold +2.87 ps (run 13)   setup -4.79, hold -5.13 ps
=====================================  ====================================  ==============================

Figures from ``FLW-0972`` to ``FLW-0974`` and ``FLW-0966`` in the run's ``4_1_cts`` log. Each
slice's branch ends within 8.6 ps of its spine boundary registers' mean. The
stages are 20 to 28 ps each, so the spread left is mostly the last stage's step; a finer last
step (a smaller cell or a sized leaf) is the next refinement. The leveled registers are not yet
measured in flat timing, which needs a routed run.

Global route
------------

The first route ended with 3 tracks of overflow (2 on M4, 1 on M6; run 13 had none) and
1,202,464 um of wire (1,189,577 um in run 13). Setup was -116.56 ps and hold -28.07 ps before
repair (run 13: -141.48 and -19.66 ps), TNS -1,750.7 ps.

The step then stopped in its first slew repair: ``[ERROR GRT-0232] Routing congestion too high``.
Every ``global_route`` call sets ``-allow_congestion`` anew, and ``global_route
-start_incremental`` without it cleared the flag for the resizer's incremental routes, which then
met the three tracks of overflow. ``global_route.tcl`` and the ECO stage now pass
``-allow_congestion`` with ``-start_incremental``, and the step was run again.

Run again with the flag, the step finished (about 50 minutes on three threads beside another
run's detailed routing). Timing repair found 123 setup and 573 hold endpoints and inserted 565 hold
buffers. After repair, on global-route parasitics:

- setup -41.36 ps, TNS -52.25 ps, three endpoints: ``u_crossbar/smem_valid[3]`` (-41.36 ps),
  ``g_mouths[3].selected_word[77]`` (-8.92 ps) and ``g_mouths[1].selected_word[80]`` (-1.96 ps);
- hold +8.06 ps (scan inputs in the scoreboard and the crossbar);
- two slew pins, the worst ``u_crossbar/_9777_/A2`` at 476.6 ps against 320 ps.

Run 13 ended this step at +5.88 ps and +8.64 ps with six slew pins. The later tree (600.4 against
561.4 ps mean at SS) leaves the crossbar's ``smem_valid`` output register 41 ps short; the path
is not yet read in full. Detailed routing of this variant is not started.
