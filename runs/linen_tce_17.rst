Run linen_tce_17: every spine leaf leveled
==========================================

Variant ``r17``, the clock tree step (``flow/linen_tce/clock_branches.tcl``) at d02653f, started
from run 16's placement (``3_place.odb`` of ``r16``, copied; the steps before the clock tree are
unchanged since run 16). Its ECO (``r17_eco``) from the saved global route.

Why
---

Run 16's ECO, signed off (``runs/linen_tce_16.rst``), missed hold at FF on 20 endpoints and port
skew by 2.4 ps, and the flow's routed timing of it had its worst setup and hold paths between a
leveled and an unleveled leaf: the boundary leveling put delay stages in front of the 195 leaves
that clock boundary registers, with every other register on those leaves, and left the other 133
leaves about 40 ps earlier. This run levels every spine leaf to one target, the latest leaf that
clocks boundary registers.

Clock tree (placement parasitics, SS, midpoint arrivals)
--------------------------------------------------------

- Before leveling: 328 spine leaves (195 of them clock boundary registers) at 551.2 to 611.3 ps,
  median 584.5 ps; target 611.3 ps. (The message number in this run's log is FLW-0975; the
  committed step prints it as FLW-0951.)
- Leaf leveling: 580 stages in 5 rounds (run 16: 328 stages); leaves end -9.5 to +8.0 ps before
  the target, 18 of 328 more than 8 ps after it.
- The slices' spine boundary registers then lie at 601.1 to 632.4 ps (each slice's spread 16.3 to
  28.4 ps) and the four channels' registers at 604.8 to 618.9 ps; mean arrival 611.9 ps at SS
  (run 16: 604.6 ps) and 384.7 ps at FF.
- The flow's own clock tree part (``cts_repair.tcl``) took 1,532 s against 720 s in run 16; how
  much of that is the leveling was not measured.

Global route (the flow's step)
------------------------------

No overflow (25.9% of the resources used; M3 41.6%). Before repair: setup -79.4 ps (TNS
-907.9 ps) and hold -27.5 ps (run 16: -79.5 ps, TNS -2,030.8 ps, and -25.8 ps). After repair:
setup -26.3 ps (TNS -59.8 ps, three crossbar endpoints, the worst
``g_mouths[1].selected_word[41]``), hold -11.8 ps (run 16: -12.7 ps, TNS -16.5 ps, and -0.0 ps).

The hold repair left one endpoint after 770 rounds (RSZ-0064):
``u_crossbar/g_mouths[2].gathered_word[20]/SI`` at -11.8 ps, fed straight from the QN of
``gathered_word[21]``, whose leaf (``clkbuf_leaf_220``, one level stage) clocks at 377.7 ps at FF
against the capturing leaf's 453.1 ps (``clkbuf_leaf_219``, two level stages, on another
third-level branch); 34.4 ps come back as common-path pessimism. The resizer buffers hold at the
driver, and the driver also feeds the functional path.

Two crossbar pins stayed at 455 ps of slew (``u_crossbar/_9777_/A2`` and ``_9577_/A2``): each net is
a BUFx16f at (305, 141) um driving one AOI21 about 257 um away, the same two pins that run 16's
sign-off listed at 417 and 424 ps.

ECO, first try (stopped)
------------------------

With the 15 ps hold margin the ECO's first global route showed setup -36.4 ps and hold -0.0 ps;
design repair (fanout bound 64, 35% slew margin) found 805 slew, 55 fanout and 1 capacitance
violations and inserted 1,097 buffers in 563 nets. Its hold repair found 1,737 endpoints under the
margin, reached zero hold TNS, and then went on past 1,000 rounds on
``g_ports[0].u_port/word_data[127]`` at +4.0 ps with no gain; it was stopped after 19 minutes.

The ECO now repairs setup and hold apart, then gives each scan input
still missing hold a buffer of its own and repairs hold again, and puts a repeater midway on any
single-load wire over 100 um still over the slew limit (07120f0). Both new steps were tried on
this run's global route in a probe: ``gathered_word[20]/SI`` got its buffer, and the two crossbar
pins their repeaters, after which the slew report of the probe listed no pin.

A second try with the hold repair given ``-max_iterations 300`` stalled the same way (past 990
passes, ``word_data[127]`` at +4.0 ps, hold TNS 0) and was stopped: that bound does not end the
hold repair. The third try bounds it with ``-max_passes 500`` (6236ec2) and routes in 25
passes.

That try stalled too (past 1,000 passes, the same register at +4.0 ps) and was stopped. The ECO
that went through (400a908) repairs hold with a 3 ps margin, under that register's slack, and gives
the scan inputs under the margin their own buffer before the hold repair.

ECO (third try, 400a908)
------------------------

- First global route: setup -36.4 ps, hold -0.0 ps; seven port buffers, eight clock sink buffers
  (clock pins at 50.0 to 78.1 ps of slew, among them ``g_ports[0].u_port/word_data[58]`` at
  78.1 ps).
- Design repair (fanout bound 64, 35% slew margin): 805 slew, 55 fanout and 1 capacitance
  violations; 299 cells resized, 1,097 buffers in 563 nets.
- Setup repair (15 ps margin): 39 cells resized (30 to a faster threshold), 3 buffers in, 2 out.
- Scan inputs: ``g_ports[0].u_port/wr_slot/SI`` (-7.7 ps), ``g_mouths[2].gathered_word[20]/SI``
  (+1.4 ps) and ``u_dispatch/dis_valid[7]/SI`` (+1.4 ps) got their own buffers.
- Hold repair (3 ps margin): 9 endpoints, the worst -15.1 ps on ``g_ports[0].u_port/word_data[58]``;
  11 hold buffers, 8 seconds.
- Slew once more: 201 nets, 9 cells resized, 21 buffers; no pin left for the midway repeaters.
- At the end, on global-route parasitics: setup +15.7 ps, hold +3.4 ps; 1,474 new or resized
  cells legalized, 2,223 nets rerouted; then the full reroute in 25 passes at 10 threads.

Routing and flow timing
-----------------------

``make top-eco TOP_VARIANT=r17 TOP_ECO_SOURCE=5_1_grt TOP_CORES=10 TOP_DRT_END_ITER=25``: global
route without overflow; violations after each pass 15,848, 4,310, 3,971, 565, 267, 159, 92, 70,
66, 66, 60, 54, 63, 57, 57, 44, 44, 61, 31, 31, 31, then 14 in the last four passes, all within
2 um of (187.4, 137.8) um on the ``g_mouths[2].selected_word`` registers beside slice 5, where run
15's ECO kept its one violation too. The LVT swap step took 274 cells on setup paths to LVT. The
flow's routed timing after it: setup +5.4 ps at SS, hold -11.8 ps at SS and -18.5 ps at FF (TNS
-320.6 ps), mean clock arrival 595.4 ps at SS and 380.8 ps at FF, 118,615 um2 (73%). The hold
misses at FF are input ports: ``scan_in[34]`` into ``u_dispatch/dis_data[702]`` SI (-18.5 ps) and
``in_data`` into ``u_ingress`` (-16.7 ps on ``in_data[183]``), as in run 16's ECO.

Sign-off
--------

``signoff run signoff/linen_tce.toml -D top_variant=r17_eco -j 12 --record`` (signoff 1.6d):
SIGNOFF FAIL, 24 checks pass.

- clocks passes on the design: port skew 30.0 ps against 45.45 ps (run 16's ECO: 47.9 ps), clock
  slew 40.7 ps; the check fails only because its pending row no longer matches, and the row is
  gone.
- slack: setup +5.4 ps in every mode; hold -13.3 ps at FF (33 endpoints), -11.0 ps at TT, -5.3 ps
  at SS (1 endpoint), the worst ``scan_in[34]`` into ``u_dispatch/dis_data[702]`` SI.
- electrical: 11 slew pins at SS (worst ``wire6008/A`` 348.4 ps), 2 at FF; no capacitance pin;
  ``scan_in[38]`` meets logic with no buffer (run 16's ECO: 104 slew pins).
- routing: the router's 14 violations; lvs: 2 shorts from them; drc passes (0 markers in the
  sampled windows).
- IR drop 1.58%, power 256.2 mW, 44,353 cells in the spine, 0% SLVT (``flow/check_vt.py``).

Flat timing
-----------

``make flat-timing FLAT_JOBS=3 FLAT_OUT=build/flat_timing/r17_eco``: 0 passed, 6 failed.

===========  =========  =========  ========  ========  =============  =============  =========  =========
mode corner  setup WNS  setup TNS  hold WNS  hold TNS  boundary hold  boundary skew  spine ins  slice ins
===========  =========  =========  ========  ========  =============  =============  =========  =========
func SS      -15.4      -15.4      -5.3      -5.3      +6.9           -89.1          595.4      591.5
func FF      +167.7     0          -24.7     -1,109.4  -24.7          -67.1          380.8      370.6
shift SS     +697.2     0          -5.3      -5.3      +6.9           -89.1          595.4      591.5
shift FF     +804.9     0          -24.7     -1,109.4  -24.7          -67.1          380.8      370.6
capture SS   +697.2     0          -5.3      -5.3      +6.9           -89.1          595.4      591.5
capture FF   +804.9     0          -24.7     -1,109.4  -24.7          -67.1          380.8      370.6
===========  =========  =========  ========  ========  =============  =============  =========  =========

The setup miss is ``scan_in[28]`` into ``u_slice_7/u_staging/record_addr0[5][13]``, a top port wire
into a slice pin. The worst boundary pair is again ``u_slice_0/u_realigner/wr_data[58]`` into
``g_ports[0].u_port/word_data[58]``, whose clock pin the ECO gave a clock sink buffer (78.1 ps of
clock slew before it); flat hold out of the slices is worse than in run 16's ECO (-24.7 against
-14.8 ps).

What this run decided
---------------------

Leveling every leaf met the port skew bar and cut the sign-off hold misses from 20 endpoints at
-21.1 ps to 33 at -13.3 ps, and the ECO's fanout bound removed the 142-load scan-enable net's 94
slew pins. It did not close the top: the input-port hold paths lose 17 to 19 ps between global
route and routing in both ECOs, which an ECO change answered with 20 ps more hold uncertainty on
the registers that capture from input ports (a9d5e26; taken out after its first run, in run 18,
stalled the hold repair; the post-route rounds mend this hold instead); the routing hotspot at
(187.4, 137.8) um needs the grid's via stack there moved or a keep-out; and flat timing across the
slice boundary (skew, hold out of the slices) is worse, with the ECO's clock sink buffer on a
boundary register as one seen cause.
