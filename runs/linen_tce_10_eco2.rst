ECO of run linen_tce_10, second version (variant r10_eco2)
==========================================================

Variant ``r10_eco2``: the ECO stage again on the routed database of run linen_tce_10
(``make top-eco TOP_VARIANT=r10 TOP_ECO_VARIANT=r10_eco2`` with ``TOP_M7_PITCH=10.24``, so that
the rebuilt grid keeps that run's M7), after the first ECO (``runs/linen_tce_10_eco.rst``) failed
sign-off on slack and electrical checks with repairs made of unusable cells and sized on
wire-load models.

What changed in the stage
-------------------------

- The unusable cells are set (``set_dont_use``), as in the stock steps.
- Repairs use global-route parasitics (``estimate_parasitics -global_routing``). With the routed
  SPEF read, the resizer has no estimate of its own and falls back to wire-load models for every
  net that it changes (``EST-0027``); reading the SPEF after the estimate stops it
  (``EST-0104``). On the first ECO's database the estimate gave 1.024 ns of slew on
  ``u_crossbar/wire21388/A`` against 1.055 ns from the SPEF, and -115.2 ps of setup against
  -181.7 ps. On run 10's routed database it gives setup +5.23 ps and hold -11.45 ps, against
  -29.7 ps and -12.4 ps at sign-off: it is optimistic, and the slew margin is 25% (14 pins within
  10% of the limit on the estimate, against 102 on the SPEF).
- The fillers are removed before the estimate, and ``check_placement`` builds the legalizer's
  grid before the clock sink buffers: without these the stage stopped with ``EST-0104`` and with
  a floating point exception in ``pointOffMacro``.
- New and resized cells get one site of padding on each side before they are legalized.
- The stage saves its repaired, globally routed database (``6_eco_grt.odb``), and detailed
  routing is a step of its own (``make top-eco-route``, ``eco_route.tcl``).

Repairs
-------

Four clock sinks over 50 ps of slew at SS got their own buffer (``g_ports[0]``: ``finish_code[0]``,
``finish_error``, ``finish_tag[4]``; ``g_ports[6]``: ``finish_tag[0]``). Slew repair found 295
violations with the 25% margin and inserted 97 buffers in 227 nets and resized 68 cells; timing
repair found no setup endpoint and 26 hold endpoints, and inserted 29 hold buffers; the second
slew pass inserted 3. On the estimate: setup +5.23 ps, hold +10.00 ps, no slew or load pin over
its limit with the margin. 201 cells were new or resized, and 853 nets lost their wires.

Routing
-------

Incremental routing of the 853 nets stopped three times, each time near 40% of its first pass,
on the same pin: ``[ERROR DRT-1231] Pin u_dispatch/stage_data[142]$_DFF_P_/SE does not have access
point``. The cell and its neighbours are unchanged from run 10; its scan-enable net keeps its
wires. The padding (second try) and dropping the stored guides of every net that keeps its wires
(third try, 390,859 guides) made no difference. The router raises this error when none of a
pin's access points lies in the routing window that holds the pin; the likeliest cause, not
confirmed, is that pin access computed again for the new cells' classes gives this cell's class
access points away from where its old wires end. ``make top-drt`` now also writes back the
router's patched guides (``-save_guide_updates``) in new runs, as a trial.

The fourth try cleared every signal wire and routed the block again from a new global route
(``TOP_ECO_FULL_ROUTE=1``, now the default of ``make top-eco``): the global route ended with no
overflow in 1 minute 32 seconds, and detailed routing passed the point where the incremental runs
had stopped.
Its detailed routing went from 12,400 violations after the first pass to 301 after the fourth,
37 after the eleventh, 2 after the thirty-first and 0 at the end (12 threads, peak 37.5 GB
resident, about 3 hours). The final report, the LVT swap and the GDS followed (``make
top-eco-route``); the routed-timing report and sign-off of this variant are not done.

The flow's final report of the variant (``6_finish.rpt``, extracted parasitics, before the LVT
swap) lists 37 slew pins at its slow corner, the worst 352.5 ps against 320 (against 1.055 ns and
50 pins at sign-off after the first ECO), no load or fanout pin over its limit, and 248 LVT swaps
followed (``6_vt_swap.log``). Its setup figure (-71.84 ps) is not judged: that report times the
ports without the clock tree's latency. Excerpt of the slew list::

    wire6450/A                                  320.00  352.50  -32.50 (VIOLATED)
    wire3769/A                                  320.00  346.46  -26.46 (VIOLATED)
    place12883/A                                320.00  344.19  -24.19 (VIOLATED)
    u_dispatch/_05751_/Y                        320.00  343.27  -23.27 (VIOLATED)
    u_passthrough/north_stage[131]$_DFF_P_/SE   320.00  334.48  -14.48 (VIOLATED)

The scan-enable pins of the pass-through registers are among them: the 25% margin on the
global-route estimate did not cover them.

Next
----

- Run the routed-timing report on ``r10_eco2`` and ``signoff run --only slack,electrical,drc,ir`` on it, each
  with its own ``--out``, to judge the new stage. Its VDD drop stays over 2% with run 10's M7.
- Run the stage on run linen_tce_12 once that run is routed.
- Find the cause of ``DRT-1231`` under incremental routing; until then the ECO routes in full.
