Run linen_tce_11: pass-through registers at both edges, slice branches early
============================================================================

Variant ``r11`` (``make top-grt TOP_VARIANT=r11 TOP_CORES=10``), started from synthesis at
8a2da1b. It differed from run linen_tce_10 in four ways:

- M7 straps every 5.12 um (10.24 um in run 10), for the IR drop;
- the grid above M7 with three 2.0 um M9 straps for each bump column (the deck's M9 width);
- each slice's clock branch balanced 39.5 ps early (``TOP_SLICE_ROUTE_LAG``), the lag that flat
  timing of run 10 found between the slices' registers and the spine's;
- both pass-through stages moved beside their pins before repair (``mouths.tcl``): the
  ``tex_out`` registers beside the south pins, the first stage (``north_stage``) beside the
  ``tex_in`` pins at the north edge.

It was stopped in the repair of its global-route step. It decided two flow changes (below).

Stages
------

==========================  =====================================  ===================================
stage                       run linen_tce_11                       run linen_tce_10
==========================  =====================================  ===================================
resize (slew repair)        1,298 nets, 2,917 buffers, 1,597 s     280 nets, 615 buffers, 178 s
clock tree                  setup +5.76 ps, hold -6.40 ps          setup +6.21 ps, hold +4.19 ps
standard-cell area (tree)   6,773 um2                              6,152 um2
global route                307 overflow after 30 iterations,      0 overflow after 10 iterations,
                            24 minutes                             4 minutes
wirelength (global route)   1,255,478 um, 46,787 nets              1,145,319 um, 41,387 nets
before repair (GR RC)       setup -236.47 ps, hold -124.22 ps,     setup -62.18 ps, hold -5.89 ps,
                            TNS -8,261.4 ps                        TNS -133.8 ps
==========================  =====================================  ===================================

Figures from the logs of the two runs (``3_4_place_resized``, ``4_1_cts``, ``5_1_grt``).

What the paths showed
---------------------

A second global route of the same clock-tree database with five congestion iterations
(``estimate_parasitics -global_routing``, a script outside the flow) gave setup -106.6 ps and hold
-54.5 ps, and its congestion report listed 673 overflowing gcells:

- 262 of them lie at the north edge of the spine (x 110 to 190 um, y above 500 um), where the
  520 first-stage pass-through registers and their input buffers had been moved; their nets
  (``tex_in[*]``) are named in 222 of the 673 entries. The move also left the whole die height
  (532 um) to the second stage.
- Hold: the ten worst hold endpoints are port registers that capture a slice's outputs, such as
  ``u_slice_3/done_code[2]`` into ``g_ports[3].u_port/done_held_code[2]`` at FF: the slice's clock
  pin at 208.5 ps, the port register's clock at 487.9 ps, -54.5 ps. With the branches 39.5 ps
  early, the top's timing, which sees each slice through its timing model, finds the slices early
  at the boundary. The lag came from flat timing with the slices' own parasitics; the gap is
  between the slice's model and its flat timing, and balancing the top's tree against it moves
  the misses into the top's own view, where sign-off reads them.
- Setup: the worst path, ``u_crossbar/row_odd[1]`` to ``g_mouths[1].selected_word[23]``, is the
  same kind as run 10's worst after its ECO: a row phase bit with a fanout of 37 driving 48 loads
  through an INVx8, launched at 658.5 ps and captured at 576.2 ps (82 ps of skew against it).

Decisions
---------

- The first pass-through stage stays where global placement puts it; only the ``tex_out``
  registers go beside their pins (``mouths.tcl``).
- The slice branches are balanced with no lag (``TOP_SLICE_ROUTE_LAG`` default 0) until the gap
  between the slice's timing model and its flat timing is found.
- M7 every 5.12 um and the M9 grid stay. Run linen_tce_12 starts from synthesis with these.
