linen_tce 06: the top's clock tree and first global route
==========================================================

The top was built again from synthesis in variant ``r5`` with real slice timing views, six
threads through the tree and eight for global route. The views came from the slice's global-route
database first (mean arrival 260.6 ps at SS), and were replaced by the routed slice's (234.3 ps)
before the tree was built, so the tree and its repair saw the routed slice.

Placement
---------

With the slice's real arcs and ideal clocks, placement ended at -30.4 ps after repair and at
-162.6 ps after legalization, both on one path. Global placement had left the register of
``smem_empty[0]`` in the spine, behind 600 ps of buffered wire:

::

    Startpoint: smem_empty[0] (input port clocked by clk_core)
    Endpoint: u_crossbar/memory_empty[0]$_DFF_P_
      400.0  400.0 v input external delay
      212.7  790.1 v wire19533/Y (BUFx12f_ASAP7_75t_L)
      182.7  972.8 v wire19532/Y (BUFx12f_ASAP7_75t_L)
            1011.3   data arrival time
            -162.6   slack (VIOLATED)

``mouths.tcl`` now also moves each register that captures an east input, with the buffers in
front of it, beside its pin. In this run the tree's pre-hook sourced it once more before the tree,
so the run got the fix without a new placement. Later runs get it at placement, and the pre-hook
no longer does this.

Clock tree
----------

The stock tree reached the spine's registers at 450 to 520 ps and the mouth registers in the east
channels at 550 to 558 ps, so the smem port registers were about 80 ps later than the mean. Its
root stood at the sinks' centroid, 172 um from the port, with a 206 ps slew at its input. The
slices' pins were on a macro tree of its own. We now build three kinds of branch from one entry
buffer at the spine's west edge (``clock_branches.tcl``):

- the stock tree, for the spine's own registers only,
- one driver a row of slices in the middle of the spine, and one buffer beside each slice pin,
- a driver and leaves of at most 24 registers for each east channel.

The first trunk had a repeater every 60 um and reached the slice pins at 330 to 340 ps. The
spine's root then needed ten delay stages (about 240 ps), and the spine's mean arrival was
623 ps. With repeaters every 110 um and the row drivers fed straight from the entry, the pins
are reached at 207 to 301 ps and five stages do.

==========  ============================  ==============  ===========================
branch      lead before balancing (ps)    delay stages    lead after (ps)
==========  ============================  ==============  ===========================
u_slice_0   +94.6                         2               -0.5
u_slice_1   +106.0                        2               +10.3
u_slice_2   +26.3                         6               +6.4
u_slice_3   +38.4                         5               -1.8
u_slice_4   +29.4                         6               +7.9
u_slice_5   +37.7                         5               -2.6
u_slice_6   +118.7                        1               +4.5
u_slice_7   +127.9                        0               -4.6
channel_0   -3.4                          7               +9.6
channel_1   -89.7                         11              -2.1
channel_2   -86.5                         11              +1.0
channel_3   -30.6                         8               +0.7
==========  ============================  ==============  ===========================

The table's leads are taken before the spine's five stages, so a slice that led by more than
those stages' delay needed none of its own. A slice's lead is its pin's arrival plus the slice's
mean arrival, less the mean of the spine registers on its boundary, and a channel's is its
registers' mean less the spine's mean. The mean arrival at the registers is 554.7 ps at SS and
357.5 ps at FF (placement parasitics).

Two attempts stopped early. In the first, ``repair_timing`` stopped with EST-0104 (inconsistent
parasitics state) after the new clock nets, and the parasitics are now estimated again before the
repair. In the second, 401 endpoints failed by up to 513 ps on ``scan_en`` into the ``SE`` pins
of clk_reg registers. The crossing bound of one clk_core period counted the port's input delay
from the clk_core tree's mean arrival. The flow now gives ``scan_en`` its eleven-cycle allowance
into clk_reg as well, as it already had in clk_core. Sign-off holds ``scan_en`` low in func.

===============================  ==========  =========
figure (SS setup, FF hold)       before      after
                                 repair      repair
===============================  ==========  =========
setup WNS (ps)                   -432.8      -30.5
setup TNS (ps)                   -8,500      -93
hold WNS (ps)                    -38.0       +4.7
===============================  ==========  =========

Global route
------------

The first global route did not converge. 10,293 gcells overflowed after 15 extra passes (total
overflow 12,010), almost all vertical and at x = 240 to 280 um over the east slices, from
y = 180 to 520 um. The nets in them are the bank groups' words (``gathered_word`` and their
repair buffers), which run from the middle of the spine to the north and south mouths, at the
east edge. Over a slice only M7 is free, and the top's straps take a third of it.

We tried taking most of M7's capacity away over the slices with
``set_global_routing_region_adjustment`` (0.8, then 0.5). Both times the router reported M7's
derated resources as 113,973,461 against 1,124,157 available (a reduction of -10,038%), and then
went on with the same overflow, so the adjustment was dropped. M7 obstructions over each slice
(``odb::dbObstruction_create``, 1 um inside its edges) left M7's derated resources where they were
(759,930 against 760,746), and the overflow stayed as well. Neither change is kept in the flow.

The spine's vertical demand has to be reduced or spread, for example by moving the north and
south bank groups' mid-spine registers toward their mouths, so that their words run along the
spine instead of across the east slices. That is the next top run.

Not done in this run: detailed routing, GDS and the sign-off of the top.
