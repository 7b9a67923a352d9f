Run linen_tce_16: the channel trees balanced after the leveling, the ECO from the global route
==============================================================================================

Variant ``r16`` at 8de4060 (the slice's views of run linen_tce_15 kept in the build folder):
``make top-grt TOP_VARIANT=r16 TOP_CORES=3`` from synthesis, beside run 15's ECO, in 1 hour 33
minutes. What changed against run 15:

- the M7 strap sets stop 5.3 um inside the east edge (see ``runs/linen_tce_15_eco_grid.rst``);
- after the boundary leveling, the four mouth channels' trees are balanced again to the spine's
  mean, which the leveling had raised.

Clock tree and global route
---------------------------

==================================  ==========================================================
stage                               run linen_tce_16 (run 15)
==================================  ==========================================================
boundary leveling                   328 stages in 3 rounds (322 in 2)
channels after the leveling         2 more stages each; their registers 586.0 to 615.0 ps at
                                    SS on placement parasitics, the mean of all registers
                                    604.6 ps (run 15 left them at their earlier target)
after the tree step's repair        setup +4.81 ps, hold +1.19 ps (-4.79 ps, -5.13 ps)
global route                        no overflow (3 tracks), 1,180,801 um
before repair (GR RC)               setup -79.54 ps, hold -25.75 ps, TNS -2,030.8 ps
after repair (GR RC)                setup -12.74 ps, TNS -16.46 ps, hold -0.02 ps; two slew
                                    pins (``u_crossbar/_9577_/A2`` 454.7 ps, ``_9777_/A2``)
                                    (-41.36 ps, -52.25 ps, +8.06 ps, two pins)
==================================  ==========================================================

ECO
---

The base variant was not detail-routed: the ECO routes the block again in full, so it started from
the saved global route (``TOP_ECO_SOURCE=5_1_grt``), run as ``top-eco`` runs it, with six threads.

Two trials stopped in the new steps and were mended before the ECO ran through:

- output port buffers made after the resizer's estimate left it stale (``EST-0104``); they are now
  made before the first global route;
- the same buffers, placed on their drivers, overlapped them, and the legalizer's check stopped
  (``DPL-0033``); they are now legalized at once, every other cell held.

A third ECO, with 20 ps more hold uncertainty on the 1,288 top registers that capture from slice
outputs, found 2,088 hold endpoints. Its repair fixed most of them with about 1,500 buffers, then
added buffers on ``g_ports[0].u_port/word_data[127]`` for 55 minutes with no gain (2,503 buffers,
worst slack stuck at +5.9 ps against the 10 ps margin) and was stopped. That gap is now off by
default.

The fourth ECO, with the gap off, ran through in about 8 minutes: setup -42.8 ps and hold -2.1 ps
on its first global route; eight clock sink buffers; 328 slew violations (74 cells resized, 129
buffers); 77 setup endpoints (46 cells resized, 15 up and 31 to a faster threshold); 100 hold
endpoints (107 hold buffers); at the end setup +15.1 ps (the 15 ps margin) and hold +10.0 ps on
global-route parasitics. The seven ``scan_out`` ports each got a buffer (``scan_out[32]`` and
``[33]`` on the QN nets of ``u_passthrough/tex_out[196]`` and ``u_dispatch/dis_data[967]``).

Routing
-------

``make top-eco-route TOP_VARIANT=r16 TOP_CORES=14 TOP_DRT_END_ITER=50``: violations after each
pass 15,548, 4,177, 3,866, 386, 160, 95, 61, 47 and 40 (run 15's ECO: 17,007, 4,515, 4,076, 703,
205, 146, 105, 101 and 92), 40 minutes in. In the ninth pass the router grew from 33 GB to over
46 GB and the kernel killed it (out of memory). The routing was started again from the ECO's saved
global route with ten threads and 25 passes.

The second routing (``make top-eco-route TOP_VARIANT=r16 TOP_CORES=10 TOP_DRT_END_ITER=25``, peak
33.8 GB) ended its 25 passes at 7 violations (5 metal spacing, 2 end-of-line keep-out), after 17,
8, 23, 5, 11, 4, 4, 11, 4, 4, 9, 3, 9, 3 and 3 in passes 10 to 24; the fill, final report, LVT
swap, GDS and picture followed. The LVT swap step took 166 drivers near their slew limit and 216
cells on 44 setup paths (the worst -56.5 ps before it) to LVT. The flow's routed timing after it:
setup +5.1 ps at SS (TNS 0), hold +2.2 ps at SS and -21.1 ps at FF (TNS -193.8 ps), 118,468 um2
(73%); its slew report, with scan_mode free, lists 153 pins over 320 ps, among them scan_out[32],
[33] and [37]. The variant has had no sign-off run, no flat timing and no route fix of its 7
violations.
Excerpt of the routed report: runs/linen_tce_16_routed.txt.

Sign-off of the ECO
-------------------

``signoff run signoff/linen_tce.toml -D top_variant=r16_eco -j 15 --record`` (signoff 1.6d): SIGNOFF
FAIL, 23 checks pass. drc and lvs pass on the design (0 DRC markers in the 335 of 1,674 windows
that the deck ran; LVS traced clean) and fail only because their pending rows from run 15 no
longer match anything; those rows are gone. Open:

- slack: setup +5.1 ps at SS in func (``u_crossbar/row_odd[1]`` to
  ``g_mouths[3].selected_word[133]``), met in every mode and corner; hold +7.6 ps at SS, -10.9 ps
  at TT (2 endpoints) and -21.1 ps at FF (20 of 18,503 endpoints, -0.103 ns in all), the worst on
  the scan hop ``g_mouths[0].selected_word[5]`` to ``selected_word[85]`` SI. The flow's routed
  timing of the same database (a probe with both corners' SPEF read one at a time) lists 29 hold
  misses at FF: that hop, 26 ``in_data`` ports into ``u_ingress`` (-17.8 ps on ``in_data[189]``
  into ``skid_data[189]``), ``scan_in[34]`` (-8.3 ps) and ``smem_credit[0]`` (-2.6 ps). In the
  hop the launch register sits on a spine leaf at 346.0 ps and the capture register on channel
  3's leaf at 437.1 ps; ``skid_data[189]``'s leaf sits behind a level stage of 47.5 ps at FF. Both
  come from the boundary leveling, which delays whole leaves and leaves the rest of the spine
  about 40 ps earlier.
- electrical: 104 slew pins at SS, 94 of them the scan-enable pins of
  ``g_mouths[2].gathered_word`` on one net: a BUFx24 (``load_slew21227``, made by the ECO's
  repair) drives 142 pins, 162.7 fF; its output slew is 48.3 ps and the slew at the far pins
  444.3 ps at SS, 147 ps of wire delay. The other ten pins are 0.2 to 104 ps over, on inputs of
  wire and port buffers and two crossbar gates; one capacitance pin (23.18 fF against 23.04).
- clocks: port_skew 47.9 ps at SS against 45.45 ps (``u_ingress/beat_data[76]`` at 536 ps against
  the mean 583.8 ps); clock slew 40.9 ps passes.
- routing: the router's 7 violations (M3, VSS against two signal nets, one of them the scan-enable
  net ``net21238``).

Other figures: power 255.8 mW (204.7 mW in the slices' macros as counted by the command), IR drop
1.62% against 2%, cells 43,317 in the spine, 0% SLVT (``flow/check_vt.py``). The floorplan and
scan rule check (``flow/check_floorplan_top.py``) on ``6_final.odb`` passes: 39 chains, every
spine scan flop on a chain (7,984), no synchronizer stage on a chain.

What run 17 changes, from these reports: every spine leaf is leveled to one target (not only the
boundary leaves), the ECO repairs hold with 15 ps of margin, and its design repair bounds fanout
at 64 with a 35% slew margin.

``make scan-flush-top`` on the sign-off netlist of ``r16_eco`` with the slice's sign-off netlist:
41 passed, 0 failed (all 39 top chains, the slice's four chains checked once for its eight
copies).

``make flat-timing FLAT_JOBS=3 FLAT_OUT=build/flat_timing/r16_eco``: 0 passed, 6 failed.

===========  =========  =========  ========  ========  =============  =============  =========  =========
mode corner  setup WNS  setup TNS  hold WNS  hold TNS  boundary hold  boundary skew  spine ins  slice ins
===========  =========  =========  ========  ========  =============  =============  =========  =========
func SS      -12.2      -12.2      +7.6      0         +20.4          -73.2          583.8      594.6
func FF      +146.5     0          -21.1     -618.7    -14.8          -54.6          374.5      371.9
shift SS     +703.8     0          +7.6      0         +20.4          -73.2          583.8      594.6
shift FF     +808.5     0          -21.1     -618.7    -14.8          -54.6          374.5      371.9
capture SS   +703.8     0          +7.6      0         +20.4          -73.2          583.8      594.6
capture FF   +808.5     0          -21.1     -618.7    -14.8          -54.6          374.5      371.9
===========  =========  =========  ========  ========  =============  =============  =========  =========

The setup miss is ``scan_in[29]`` into ``u_slice_7/u_realigner/wr_addr[7]`` SI: the top's wire
into the slice pin arrives with 427 ps of slew at the slice's first hold buffer, which then takes
102 ps; the top's own timing sees the slice through its timing view and does not see it. The
worst boundary pair is ``u_slice_0/u_realigner/wr_data[58]`` into
``g_ports[0].u_port/word_data[58]``.
