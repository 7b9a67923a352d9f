tce_slice_b 01: revision B by functional ECO
============================================

Revision B (the escape token) is applied to revision A's delivered slice database
(``build/orfs/results/asap7/tce_slice/eco/6_final.odb``, run tce_slice_07) in the variant
``revision_b``, by ``make revision-b-layout``: synthesis of the patched RTL, the functional patch,
the ECO placement and route, the final report, an LVT swap on the routed database, the GDS and
the three timing views. The router ran at four threads.

Patch
-----

Revision B's synthesis (41,766 cells by sign-off's count) differs from the delivered netlist at 77
compare points, all in ``u_zero_run`` and its assembly buffer. Their revision B cones hold 48 to
595 cells each, so copying them would take more than the 400 cells that the ECO may add or move.
The patch is written instead as recipes in ``flow/revision_b/functional_patch.py``: each keeps
revision A's value of a net or register input and selects revision B's on an escape. The script
finds, by simulating both netlists on 16,384 patterns, the routed nets that carry each operand, and
stops if the patched netlist differs from revision B's at any compare point. The two flops of
error code 3 keep their places with their inputs tied low.

::

    changed compare points: 77
    cells added: 160 (+ 2 TIELO)
    [INFO FLW-1013] Removed 8 dead cells.
    [INFO FLW-1015] Cells added 162, removed 8, moved 0.
    [INFO FLW-1016] Rerouting 265 nets.

The new cells are placed at the centre of the cells on their nets and legalised with every other
cell locked, so no cell of revision A moved. The router took 29 minutes and peaked at 13.8 GB, with
686, 93, 53, 4, 4 and 0 violations after its six passes.

Setup
-----

The final report of the routed patch gave setup -35.1 ps at SS (7 endpoints) and hold +6.1 ps at
FF. The worst path runs from ``field_pointer[5]`` through the rotation and revision A's fill-end
adder into the patch's select of ``fill_end[5]`` and on to ``write_end_row[2]``. The pointer loop
(``pointer[0]`` to ``field_pointer[5]`` through the escape's code select and the pointer + 8 leg)
came to -8.9 ps, against +58.4 ps in revision A. Both paths were full of RVT gates of revision A.
``flow/revision_b/timing.tcl`` swaps every RVT gate on a path under 15 ps to its LVT twin, in
rounds. The two have the same footprint and pins, so no cell moves and no wire changes::

    [INFO FLW-1010] Round 0: 39 paths under 15.0 ps, the worst -35.1 ps; 20 cells to LVT.
    [INFO FLW-1010] Round 1: 15 paths under 15.0 ps, the worst -4.6 ps; 9 cells to LVT.
    [INFO FLW-1010] Round 2: 6 paths under 15.0 ps, the worst 2.6 ps; 6 cells to LVT.
    [INFO FLW-1011] Swapped 35 cells to LVT.

==============================  ===========  ============  ==========
figure (flow, routed, SS/FF)    revision A   patch routed  after swap
==============================  ===========  ============  ==========
setup (ps)                      +14.6        -35.1         +15.7
pointer loop (ps)               +58.4        -8.9          +23.3
hold, FF (ps)                   +6.1         +6.1          +6.1
==============================  ===========  ============  ==========

The views match revision A's within 0.1 ps: mean ``clk_core`` arrival 234.7, 148.7 and 179.6 ps
(SS, FF, TT), boundary registers 229.6 to 250.1 ps at SS.
Sign-off
--------

``signoff run signoff/tce_slice_b.toml -j 12 --record`` at e8867f7 took 12 minutes and ended in
``SIGNOFF PASS tce_slice_b: 29 passed`` (``runs/tce_slice_b_01_routed.txt`` has the check lines and
the worst paths). A first whole run at 0c289e2 with the flow scripts of 51cb09a, before the
``eco_cells`` goal was added, gave the same figures. The frozen check compares with revision A's
database: ports, clock tree, pins and outline are kept, and it counts 162 cells added, 8 removed,
34 resized (the LVT swaps of revision A's cells) and none moved.

==============================  ===========  ===========
figure (sign-off)               revision A   revision B
==============================  ===========  ===========
setup, func SS (ps)             +14.6        +15.7
hold, func FF (ps)              +6.1         +6.1
pointer loop, SS (ps)           +58.4        +23.3
cells at synthesis              41,751       41,766
cells placed                    42,587       42,741
eco_cells (at most 400)                      162
wire length (um)                211,695      214,247
static IR drop                  0.37%        0.38%
power (mW)                      25.59        25.59
DRC, router violations          0, 0         0, 0
==============================  ===========  ===========

The loop figures come from ``make slice-loop`` on both variants (``runs/tce_slice_b_01_loop.txt``).
Own checks on the sign-off netlist: ``make scan-flush-slice`` passes all four chains,
``make reset-x-revision-b`` passes 5 of 5 runs on the patched RTL, and ``flow/check_vt.py`` gives
0% SLVT (17,319 LVT, 25,422 RVT).

Top of revision B
-----------------

``make top-revision-b TOP_REVISION_B_SOURCE=r21_fill`` copies the delivered top database into the
variant ``r21_fill_b`` and streams it again with revision B's slice GDS. Its bench
(``signoff/linen_tce_b.toml``, on revision B's RTL) first failed ``test=slices``: the bench's own
format check still read ``1, 1`` as error code 3, where revision B reports 5 or 4 in the error log
register. The bench patch now decodes the escape as the slice does, and ``test=formats`` also
streams ``tests/cases/revision_b/escape`` (103 blocks, 26 errors); that bench fails on revision A's
RTL. ``signoff run signoff/linen_tce_b.toml -D top_variant=r21_fill_b -j 12 --record`` at 808265a
took 61 minutes and ended in ``SIGNOFF PASS linen_tce_b: 29 passed``, with every figure equal to
``r21_fill``'s (setup +5.6 ps at SS, hold +4.1 ps at FF, port skew 37.9 ps, IR drop 1.40%, DRC 0).
Its LEF abstract and SS, FF and TT views (``make top-views TOP_VIEWS_VARIANT=r21_fill_b
SLICE_VIEWS=build/orfs/results/asap7/tce_slice/revision_b``, 3 minutes, flow at ff2e46c) give the
same mean ``clk_core`` arrival as revision A's (565.6, 360.7 and 435.6 ps).

Flat timing with revision B (``make flat-timing FLAT_TOP_RUN=build/signoff/linen_tce_b
FLAT_SLICE_RUN=build/signoff/tce_slice_b``, at 964485a) fails as revision A's does: setup +5.6 ps
(est.), hold -1.2 ps (est.) at FF on ``g_ports[0].u_port/word_data[51]`` and ``[39]``, each a wire
from the slice's output buffer straight to the port register's D pin, and boundary skew 42.4 ps at
SS and 48.4 ps at FF against 20 ps.

Not run: ``make revision-b-layout`` from a clean checkout in one go.
