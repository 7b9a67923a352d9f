# Linen-TCE

Linen-TCE is the decompressing tile-copy engine of one GPU shader cluster. It takes compressed
blocks of 64 BF16 values from a 256-bit valid/ready stream, decodes them in eight identical slices
(raw, constant, bit-plane and zero-run formats) and writes the expanded tiles into shared memory
through four 128-bit bank-group ports, reporting each tile in order. It is built in ASAP7 at
1.1 GHz (909 ps) as one hardened slice, `tce_slice`, placed eight times around a shared top,
`linen_tce`, which we call the spine. Each slice stages its output in two `fakeram_256x64`
SRAMs, sixteen in all.

<img src="doc/images/linen_tce_routed.png" alt="Routed top" width="240">

Top, routed, wires only: `base_post`, the post-route round that `make signoff` built from a clean
checkout (run linen_tce_22, flow at d42941f), which the router finished with no violation and
which is signed off; the slices are drawn as outlines. Excerpts of its flow reports are in
`runs/linen_tce_22_routed.txt`, and its sign-off's worst paths and flat timing's summaries in
`runs/linen_tce_22_signoff.txt`. The other pictures are in
[`doc/images/`](doc/images/), among them the routed revision B slice (`tce_slice_b_routed.png`,
run tce_slice_b_01, `make revision-b-image`).

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
review of the plan is in `doc/design_review.rst`.

## Targets and results

Figures come from the run and commit named beside them; `runs/README.rst` has the table of runs.
A dash means not measured yet. Results are of revision A unless revision B is named. Revision B (the
escape token) is a functional ECO on revision A's routed slice; the top of revision B is revision
A's top database with revision B's slice, and its figures equal revision A's top figures.

Two kinds of figure are estimates. The slice's SRAM (`fakeram_256x64`) has a typical view only
(0.7 V, 25 C), read at SS and FF with a derate of 1.10 late and 0.90 early, while the kit's own
cells are about 1.4 to 1.6 times slower at SS than at TT and 0.7 times at FF; so every timing figure
of the slice is an estimate for the paths that start or end at an SRAM pin (the staging writes
from the decoders, the realigner's reads), and exact only for the rest. The top times each slice
through its abstract and its timing views (one clock-to-output arc a pin, the slice's inner paths
left out), so every timing figure of the top is an estimate for the paths into and out of the
slices. Flat timing times the slices' own netlists and parasitics, with the same SRAM view, so it
checks exactly those of the paths into and out of the slices that touch no SRAM pin; its slack
figures take in the SRAM paths too and are estimates. Estimates are marked (est.) below.

The top's figures are of run linen_tce_22: `make signoff`'s build from a clean checkout, whose
top is the variant `base_post` (global route at 5bc45d0, ECO, then the post-route round with its
fill at d42941f) and, with revision B's slice, `base_post_b`. They come from the whole sign-off
runs of both at 16cf49f and from the own checks on those runs' folders (`runs/linen_tce_22.rst`).
This is the delivered top of both revisions.

| target | specification | tce_slice | linen_tce | run, commit |
|---|---|---|---|---|
| clk_core at SS, setup WNS (5% OCV, 27 ps uncertainty) | 909 ps | revision A: +14.6 ps (est.), sign-off, routed, every mode; revision B: +15.7 ps (est.) | +5.3 ps (est.), whole sign-off run of `base_post`, every mode, the same with revision B (`base_post_b`); flat timing +5.3 ps (est.; func, SS), the same with revision B | slice: tce_slice_07 at 14b2a28, again at ba0b867 and 4942971, and its rebuild in run linen_tce_22 (5bc45d0), signed off again at 16cf49f; revision B: tce_slice_b_01, `signoff run` at e8867f7, its rebuild signed off at 16cf49f; top: `base_post` and `base_post_b`, `signoff run` and `make flat-timing` at 16cf49f (run linen_tce_22) |
| hold at FF (8 ps uncertainty) | met | revision A: +6.1 ps (est.), sign-off; revision B: +6.1 ps (est.) | +2.8 ps (est.) at FF (+17.7 ps SS, +10.3 ps TT), whole sign-off run of `base_post`, every mode and corner, the same with revision B; flat timing -0.7 ps (est.) at FF (TNS -1.1 ps, two endpoints out of the slices), -0.5 ps (est.) with revision B (TNS -0.6 ps) | same |
| zero-run pointer loop | one cycle | revision A: met, +58.4 ps routed (+96.8 ps when placed); revision B: met, +23.3 ps routed (-8.9 ps before its LVT swap); the loop touches no SRAM pin | | `make slice-loop` (routed parasitics, SS) on the delivered slice and on revision B (`SLICE_LOOP_VARIANT=revision_b`) at bb980ae, tce_slice_b_01; placed: `make slice-timing` at 889dc63 |
| throughput, `FIGURE cycles_per_block` | top 2.0, slice 16 | 16.0, revision B 16.0 | 2.000, revision B 2.000 | `signoff run --only bench` at 79e67c4 and (top) 29b8e05, slice in tce_slice_07; revision B in its whole sign-off runs |
| mixed stream (one 64-token zero-run block in 16) | reported | | 3.87 | same |
| eight-plane blocks (three beats) | reported | | 3.00 | same |
| unaligned tiles | reported | 18 to 32 cycles a block | 3.00 (one-line tiles) | same |
| cells | 22,000 a slice, 17,000 top | 41,751 at synthesis, 42,587 routed; revision B 41,766 at synthesis, 42,741 routed, of which the ECO added 162 and moved none (at most 400 added or moved) | 29,742 at synthesis with the register-reset fix, 43,518 routed | slice: sign-off's size check at 4942971, routed tce_slice_06; top: sign-off's size and placement figures of `base_post` whole sign-off run at 16cf49f |
| SLVT share | at most 25% | 0% routed; revision B 0% (17,319 LVT, 25,422 RVT) | 0% (43,518 cells: 13,211 LVT, 30,307 RVT); 0% in all (384,214 cells; 385,446 with revision B's slices) | `flow/check_vt.py` on the sign-off netlists of the slice at ba0b867 and of `base_post` and `base_post_b` at 16cf49f |
| utilization | slice starts at 48% | 48.0% at the start, 54% routed | 72.9% routed, slices counted as macros (std cells 6,683 um2, slices 111,475 um2, die 162,599 um2) | `flow/check_floorplan.py --routed` on the delivered slice at a028c3d; top: `base_post` whole sign-off run at 16cf49f |
| top channels | at most 12 um, five a side | | 11.71 to 11.92 um | `flow/check_floorplan_top.py` on `base_post` at 16cf49f |
| routing layers | slice M6, top M7 | M6 | M7 | flow settings, `flow/check_settings.py` |
| static IR drop | 3% a rail (1% slice, 2% top) | 0.37% (VDD), 0.36% (VSS), sign-off; revision B 0.38% | 1.40%, sign-off, M7 every 5.12 um and 2.0 um M9 straps | tce_slice_06, same in tce_slice_07; top: `base_post` whole sign-off run at 16cf49f |
| registers on both sides of a slice boundary | within 20 ps | 472 boundary registers within 20.2 ps at SS (229.8 to 250.0 ps) | missed: 39.3 ps at SS and 49.1 ps at FF at the worst pair in flat timing of `base_post`, every mode (42.3 and 48.7 ps on `r21_post`, 89.2 and 67.1 ps on `r17_post3`); 39.4 and 48.9 ps with revision B | `make flat-timing` on the sign-off folders of `base_post` and `base_post_b` at 16cf49f; slice views at ba0b867, the same from `make slice-abstract` at 5bc45d0 |
| port registers against the mean arrival | sign-off's bar (45 ps) | 16.4 ps | met: 39.4 ps, sign-off's clocks check (clock slew 49.1 ps, mean arrival 564.7 ps at SS) | tce_slice_07; top: `base_post` whole sign-off run at 16cf49f |
| port budgets | in 450, smem 400, tile 350, tex 320 ps, reg 2 ns | slice's own: 545 ps in, 500 ps out, met (est.) | met (est.) in sign-off's slack, sdc and constrained checks of `base_post` (setup +5.3 ps at SS); `signoff --early` passes | tce_slice_06, `make ci`; top: `base_post` whole sign-off run at 16cf49f |

`make signoff` has run to its end on one clean build (run linen_tce_22, `runs/linen_tce_22.rst`),
and every step but flat timing passes. The slice's revision A is signed off: its whole sign-off
run ends in SIGNOFF PASS, 28 checks passed (run tce_slice_07; rebuilt from committed files at
3a5ff17, at ba0b867 and by `make slice-abstract` at 570c70e and 5bc45d0, signed off again at
4942971 and 16cf49f, each time with the same figures). Revision B's slice (`signoff/tce_slice_b.toml`,
run tce_slice_b_01, rebuilt at 5bc45d0 and signed off again at 16cf49f) ends in SIGNOFF PASS, 29
checks passed. The delivered top is `base_post` in revision A and `base_post_b` in revision B, and
the whole sign-off run of each (`signoff/linen_tce.toml`, `signoff/linen_tce_b.toml`, at 16cf49f)
ends in SIGNOFF PASS, 29 checks passed. The design as a whole is not signed off in either
revision: flat timing, which the command does not run, fails with hold at FF out of the slices
(-0.7 ps, est.; -0.5 ps with revision B) and skew across the slice boundary (39.3 ps at SS,
49.1 ps at FF, against 20 ps), so `make signoff` exits non-zero for that step alone. The top's LEF
abstract and SS, FF and TT Liberty views are built for both revisions (`make top-views` on `base_post` and,
by `make top-revision-b`, on `base_post_b`).

## What is closed and what is open

Closed:

- The slice, revision A: routed, with its GDS, LEF and timing views at SS, FF and TT; its whole
  sign-off run passes all 28 checks (run tce_slice_07, again at 4942971, and on the slice that
  `make slice-abstract` built from a clean checkout at 5bc45d0 in run linen_tce_22, at 5bc45d0 and
  16cf49f, with every recorded figure the same). Its floorplan rules
  after routing (`flow/check_floorplan.py --routed`: SRAM orientation and clearance, halo and
  keep-out free of cells, pin sides and layers, chains) pass on the delivered database.
- Both levels and the slice's revision B pass `signoff run --only lock,design,bench,coverage,mutants`,
  and the top of revision B `--only lock,design,bench`;
  `make ci` from a clean clone with an empty HOME passed at 5bc45d0 and at d42941f (15 and 17
  minutes, beside other runs), and alone at 7228b3c (15 minutes) and f6804e3 (16 minutes).
- A write raised in the first three `clk_reg` cycles after a register reset is no longer lost
  (29b8e05): the top bench's `reset_register` run writes and reads back CONTROL, SURFACE_BASE and
  LINE_PITCH raised in each of those cycles after resets of 2, 3, 5 and 8 edges; it fails all 36
  read-backs on the RTL before the fix.
- The four-state reset simulation (`make reset-x`) finds no unknown control output at either level
  (at 29b8e05; again with revision B's, `make reset-x reset-x-revision-b`, at 16cf49f).
- The scan shift check passes every chain: the slice's four on the sign-off netlists of both
  revisions (`make scan-flush-slice`, run linen_tce_22 at 16cf49f) and the top's 39 on the sign-off
  netlist of `base_post` (`make scan-flush-top`, 41 runs, at 16cf49f).
- The top, revision A: `make signoff`'s build from a clean checkout (run linen_tce_22, `base_post`),
  routed with its GDS, LEF abstract and SS, FF and TT Liberty views; its whole sign-off run passes
  all 29 checks (at 16cf49f), and its floorplan rules (`flow/check_floorplan_top.py`, 124 rows, at 16cf49f) pass.
- Revision B, the escape token, by functional ECO on revision A's routed slice
  (`make revision-b-layout`, run tce_slice_b_01): 160 gates and two tie cells added, 8 gates
  removed, no cell moved, the changed nets routed again with no violation, and 35 gates on paths
  under 15 ps swapped to LVT. Its whole sign-off run passes all 29 checks, with the `[frozen]`
  table on revision A's database (ports, clock tree, pins and outline kept) and the goal
  `eco_cells` (162 of at most 400). Its views match revision A's within 0.1 ps, and the top of
  revision B (`make top-revision-b`, `base_post_b`) passes its whole sign-off run
  (`signoff/linen_tce_b.toml`, 29 checks, at 16cf49f) with the revision B bench, which streams a top case of
  103 escape blocks. `make revision-b-layout` from a clean checkout at 5bc45d0 (run linen_tce_22)
  made the same patch, route and swap, and that slice's whole sign-off run passes all 29 checks
  with every recorded figure the same. Its own checks pass: the scan flush of the slice's four chains, the
  four-state reset check (`make reset-x-revision-b`) and the SLVT share (0%).
- RTL freeze is declared at 8e9e067; two changes have followed, a third done register (79e67c4)
  and the register-reset fix (29b8e05).

Open (`signoff/pending` has the row `flat_timing`):

- Flat timing of `base_post` fails: hold at FF misses by 0.7 ps (est.) on two endpoints out of the
  slices (TNS -1.1 ps; `g_ports[0].u_port/word_data[51]` and `word_data[39]`), and registers across a
  slice boundary are up to 39.3 ps apart at SS and 49.1 ps at FF, against 20 ps (319 and 204
  pairs over 20 ps); setup is met (+5.3 ps, est.). With revision B's slice (`base_post_b`) it fails
  in the same way: hold -0.5 ps (est.; TNS -0.6 ps, the same two endpoints), boundary skew 39.4 ps
  at SS and 48.9 ps at FF, setup +5.3 ps (est.). The post-route round's hold step for flat
  timing (`TOP_POST_FLAT_HOLD`) has not been run on a routed database. Run linen_tce_21's
  `r21_post` had -1.4 ps (est.) and 42.3 / 48.7 ps, run linen_tce_17's last layout -14.3 ps (est.)
  and 89.2 ps.
- The slice's SRAM clearance is made by its ECO stage; the base floorplan (`macros.tcl`) still
  stacks the SRAMs flush.
- Sizes: the slice synthesizes to 41,751 cells against the estimate's 22,000, the spine to
  29,742 against 17,000. Nothing was padded or cut.
- `SB_ENTRIES` is 27, the smallest count that keeps the rated stream at 2.0 cycles per block.
- The interface's latest credit pulse that holds the rated rate (the third cycle after the word)
  is not exercised by a committed test. One cycle later the rated stream runs at 2.34 to 2.45
  cycles per block, depending on where the stream starts; a bench copy with the pulse moved gave
  2.000 cycles per block in the third cycle and 2.348 in the fourth (`doc/design_review.rst`,
  row 23).

The history of the runs, with the figures that later runs replaced, is in
[`runs/history.rst`](runs/history.rst); the table of runs and each run's record are in
[`runs/README.rst`](runs/README.rst).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11. The ASAP7 platform of
OpenROAD-flow-scripts supplies the cells and the `fakeram_256x64` views; none of its files are
copied here.

## Test command

    make ci

`.ci/run` calls it. It runs the model's tests, the four-state reset check, the function checks of
both levels and of the slice's revision B (`signoff run --only lock,design,bench,coverage,mutants`),
the top of revision B (`--only lock,design,bench`), the four-state reset check of revision B, the slice through placement
with its gate on unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies, the check of the top's fill step on the placed slice (`make fill-check`,
`flow/common/fill_check.tcl`: the fill as the post-route round runs it, after a legalization in
the same session, over stand-in via-column keep-outs; the placer's checks must pass and every row
site be covered), `signoff run --early` on the placed slice and on the top's synthesized
netlist, and the floorplan, scan and settings checks (`flow/check_floorplan.py`,
`flow/check_settings.py`), the SLVT check against a netlist that must fail it, and the scan
check's own unit tests. Each of the project's own checks was seen to fail once on a bad input:
`tests/reset_x/README.rst`, `tests/scan_flush/README.rst` (a cut chain), `flow/flat_timing/README.rst`
(a missing SPEF, a link error, a skewed clock), `tests/cases/vt_slvt_heavy.v`, the three bad
fills of `tests/cases/fill` (each run by `make fill-check`, which fails unless each fails with its
own message), and for the
floorplan and settings checks a copy with a moved SRAM, a 14 um channel and M8 as the top layer;
`flow/check_floorplan.py --routed` fails (exit 1) on a copy of the delivered slice whose upper SRAM
was moved down onto the lower one ("SRAMs 0.000 um apart").

`make signoff` builds both levels to GDS and their views from a clean checkout: first the
slice (`make slice-abstract`) and its revision B, and their sign-off runs, then the top. The top goes to
its global route (`make top-grt`), through its ECO stage (`make top-eco TOP_ECO_SOURCE=5_1_grt`:
the grid rebuilt, output port buffers, repairs on global-route parasitics with setup at a 15 ps
margin, long-wire repeaters, clock pins over 50 ps moved to a nearer leaf, the whole block routed
again, and the LVT swap of drivers near their slew limit and of RVT cells on routed paths under
5 ps of setup), and then through one post-route round on the routed database (`make top-post-eco`:
port buffers, slew repeaters, hold delay cells, cells off the via stacks under the router's last
violations, with only the touched nets routed again, and last the via-column keep-outs removed
and their rows filled), and its LEF abstract and SS, FF and TT
timing views are written from that round's database (`make top-views`). Revision B is made
on the delivered slice (`make revision-b-layout`: its synthesis, the functional patch, the ECO
placement and route, the LVT swap under 15 ps and the views), and the top's database is streamed
again with it (`make top-revision-b`). The target runs the sign-off command on both levels of
both revisions with `--record`, then the scan, flat timing, reset, SLVT and floorplan checks (the
slice's on its delivered, routed database with `--routed`). A step whose inputs did not build is
skipped with a line `signoff: SKIPPED` and its reason, a step that fails prints `signoff: FAILED`,
the other steps still run, and the target fails if any step failed or was skipped. The recipe
calls make, so `make -n signoff` runs its sign-off commands. Its steps took about nine hours one
after another in run linen_tce_22; it runs outside CI and wants the whole machine; every stage of the top runs at 8 threads, since the
ECO's router peaked at 46.2 GB at 10 threads in run linen_tce_19. `TOP_DRT_END_ITER` bounds the router's passes (64 by default, 25 in
`make signoff`). Scripts that the flow runs must not be edited while it runs.

These steps are kept in the tree for ECOs and metal changes that the delivered top does not need;
neither `make signoff` nor CI runs them, and each names the commit at which it last ran:
`make top-refill` (`flow/linen_tce/refill.tcl`: the post-route round's fill on a variant finished
before it; made run linen_tce_21's `r21_fill` at 5cca14c), `make top-regrid`
(`flow/linen_tce/regrid.tcl`: the grid above M7 rebuilt on a finished database; at 0f105c5, on run
linen_tce_10's), `make top-vtswap` (the LVT swap alone; at 1478b64, on run linen_tce_10's ECO), `make top-eco-fix`
(`flow/linen_tce/route_fix.tcl`: the nets left in violation by the ECO's router, routed again;
added at d22b446 and tried once, on run linen_tce_15's ECO, where it was stopped after its first
pass, so it has not been seen to finish), and
`TOP_POST_FLAT_HOLD` (`flow/linen_tce/eco_flat_hold.tcl`: a post-route round also given the hold
endpoints that flat timing lists in `from_slice_hold.tsv`; run in run linen_tce_19 at 0f946dd, on
`r18_eco` with a made-up list, up to its router). `make top-drt` and `make top-route` are the
plain route of the top, which `make signoff` skips by taking its ECO from the global route.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbenches of both levels |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated cases, the four-state reset check |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hooks, check scripts |
| `designs/`, `signoff/` | sign-off configurations, locked limits, pending items |
| `eco/` | the revision B patches of the slice's RTL and of both benches |
| `doc/` | specification, interface, review, images |
| `runs/` | the table of runs, a record of each run that decided something, the history |

`build/` holds every result and is never committed.
