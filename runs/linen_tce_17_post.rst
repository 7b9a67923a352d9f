Run linen_tce_17, post-route ECO rounds
=======================================

Variants ``r17_post``, ``r17_post2``, ``r17_post3`` and ``r17_post4``: four rounds of the post-route ECO
(``make top-post-eco``, ``flow/linen_tce/eco_post.tcl``), each started from the final database,
parasitics and router report of the one before, the first from run 17's ECO (``r17_eco``,
``runs/linen_tce_17.rst``). Each round ran at 8 threads with the router bounded at 25 passes.

Why
---

Run 17's ECO missed sign-off on four things, each at a few places: hold at FF on 33 endpoints
behind input ports (-13.3 ps), 11 slew pins at SS (seven of them wire buffers 129 to 140 um from
the ``tex_in`` ports that drive them, 348.4 ps at worst), one input port with no buffer
(``scan_in[38]`` into ``u_registers/surface_base[1]`` SI), and 14 router violations at one place,
(187.4, 137.8) um, with the 2 LVS shorts that they made. A full ECO and reroute takes about 95
minutes and moves every wire; each of these misses can be mended by a cell of its own on the
routed database, with every other wire kept.

The stage
---------

On the routed database, with the routed parasitics read for each corner on its own:

- an input port with a load that is not a buffer (slices aside) gets a BUFx2 at the port;
- a pin within 6% of the 320 ps slew limit at SS (scan_mode free) that is the one load of its net
  60 um or more from its driver gets a BUFx4 repeater midway (the port counts as the driver of a
  port's net); from the third round on, the pins over the margin on a shared net of standard
  cells share one repeater midway to their centre, the far ones alone where the loads lie on both
  sides of the driver;
- an endpoint under 3 ps of hold at FF gets BUFx2 delay cells in front of its pin, one a round and
  at most four, while its setup slack at SS stays over 30 ps;
- for each marker of the router's report on M2 or M3 that names VDD or VSS, the column of that
  net's via pads through the marker, one row above and below it, is cleared of cells under a
  placement blockage that is removed after legalization;
- the new cells and the moved ones alone are legalized (the others locked); their nets and the
  nets in the router's report lose their wires, and an incremental global route and the detailed
  router route them again; then the final report, the LVT swap step, the GDS and the routed report
  as after the ECO.

The cells are made with the database's own calls, not the resizer's, which needs a parasitics
estimate that a read SPEF does not give. A new net has no parasitics until the final report
extracts the block again, so the stage sees the paths through its new repeaters as faster than
they are: in the first round it gave six ``u_passthrough/north_stage`` registers behind the new
``tex_in`` repeaters two or three delay cells each for hold misses of up to -21.6 ps that exist
only in that view (their setup slack is over 290 ps at SS).

Rounds
------

============= ============================================ ============ ============================ ==========
round         cells                                        nets routed  router violations by pass    flow timing
============= ============================================ ============ ============================ ==========
``r17_post``  1 port buffer, 21 repeaters, 119 delay cells 253          1,252, 140, 130, 38, ... 7   setup +7.0, hold +2.9
``r17_post2`` 32 cells moved off 7 via-stack windows,      101          1,586, 177, 152, 26, 2, 2, 0 setup -39.5, hold -1.3
              1 delay cell
``r17_post3`` 6 repeaters, 2 delay cells                   16           235, 16, 15, 0               setup +7.2, hold +1.2
``r17_post4`` 10 clock pins moved to another leaf          2            30 after pass 1, then lost   lost        
============= ============================================ ============ ============================ ==========

(Flow timing: the flow's routed report after the LVT swap step, setup at SS and hold at FF, in ps.)

- ``r17_post``: ``signoff run signoff/linen_tce.toml -D top_variant=r17_post --only
  slack,electrical``: both groups pass on the design (setup +5.3 ps, hold +3.1 ps, every mode and
  corner; no slew or capacitance pin; every port buffered) and fail only on their stale pending
  rows. The router kept 7 violations after 25 passes, all at the via stacks beside slice 5: M3
  shorts and one spacing marker between signal wires and the M3 pads of the VDD stack at 187.19
  to 187.69 um and the VSS stack at 186.07 to 186.57 um, on the nets of the
  ``g_mouths[2].gathered_word`` registers and their select logic packed under the stacks.
- ``r17_post2``: 32 cells (17 gathered-word registers, select gates, a clock leaf inverter, a
  BUFx16f) moved by 5.1 um at most, and the router ended with no violation. Its routes for some
  of the moved cells' nets were long: ``u_crossbar/net13953``, a BUFx5 100 um from three of its
  four loads, came out at 53 fF with those loads over the slew limit and setup -39.5 ps on
  ``row_odd[1]`` into ``g_mouths[3].selected_word[76]`` (302.5 ps through one AO21x1); two more
  nets of the same kind at 34 and 56 fF. Its whole sign-off run was started and stopped in favour
  of the third round.
- ``r17_post3``: repeaters on those four nets and two more; the router ended with no violation
  after its fourth pass. Whole sign-off run (``signoff run signoff/linen_tce.toml -D
  top_variant=r17_post3 -j 12 --record``, signoff 1.6d, at 7a65fb6): SIGNOFF FAIL, 24 checks
  pass. On the design, slack (setup +5.4 ps, hold +1.2 ps, every mode and corner), electrical,
  routing (0 violations), LVS and DRC pass; slack, electrical, routing and lvs fail only on their
  pending rows, which no longer match and are gone (ab05ac0). One new miss: clocks, 10 clock pins
  over 60 ps of slew at TT (63.8 ps at worst), all on ``clknet_leaf_215_clk_core``, a BUFx24 at
  (185, 150) um whose ten far sinks were the registers that the second round had moved, 12 to
  16 um away; another leaf BUFx24 (``clkbuf_leaf_216``, 28 sinks on 5.8 fF of wire) stands
  among them. Flat timing of it (``make flat-timing FLAT_JOBS=3``): setup -20.7 ps (func, SS,
  ``scan_in[28]`` into slice 7's chain, through this stage's ``post_repeater_1``, 92.3 ps),
  hold +12.4 ps at SS and -14.3 ps at FF (TNS -845.9 ps), all out of the slices, boundary skew
  89.2 ps at SS and 67.1 ps at FF; 0 of 6 runs pass.
- ``r17_post4``: the stage now moves a clock pin over 56 ps of slew at SS to the nearest other
  leaf of its clock whose pins are under the bound; all ten went to ``clknet_leaf_216_clk_core``,
  4.5 to 7.7 um away. The first try of this round was killed by the kernel (out of memory) in its
  router's first pass, with a clean-clone CI run beside it; it was run again alone.

Sign-off of ``r17_post4``
-------------------------

None. The rerun of the fourth round had ended its router's first pass with 30 violations when
the machine that ran it was shut down; its databases, reports and logs were lost with that
machine's build folder, and no figure of it after the first pass was kept. The top's latest
whole sign-off run is therefore ``r17_post3``'s, above, and the block is rebuilt from committed
files in run linen_tce_18 (``runs/linen_tce_18_rebuild.rst``).
