# Linen-TCE

Linen-TCE is the decompressing tile-copy engine of one GPU shader cluster. It takes compressed
blocks of 64 BF16 values from a 256-bit valid/ready stream, decodes them in eight identical slices
(raw, constant, bit-plane and zero-run formats) and writes the expanded tiles into shared memory
through four 128-bit bank-group ports, reporting each tile in order. It is built in ASAP7 at
1.1 GHz (909 ps) as one hardened slice, `tce_slice`, placed eight times around a shared top,
`linen_tce`, which we call the spine. Each slice stages its output in two `fakeram_256x64`
SRAMs, sixteen in all.

| slice, routed after its ECO (run tce_slice_06, 5a9e644; run tce_slice_07 moved one SRAM by 48 nm) | top, routed, wires only (run linen_tce_17's ECO and three rounds of the post-route ECO, `r17_post3`, with the flow at 1950cee; no router violation left; the slices are drawn as outlines) |
|---|---|
| ![Routed slice](doc/images/tce_slice_routed.png) | ![Routed top](doc/images/linen_tce_routed.png) |

The top's placement density at global route (run linen_tce_14 at 051e71e; run linen_tce_15,
routed above, repeated it figure for figure to that stage; excerpt of the report in
`runs/linen_tce_14_global_route.txt`):

![Top at global route](doc/images/linen_tce_placed.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
review of the plan is in `doc/design_review.rst`.

## Targets and results

Figures come from the run and commit named beside them; `runs/README.rst` has the table of runs.
A dash means not measured yet. The top's rows that cite `r17_eco` (SLVT share, utilization, IR drop, port registers, port budgets) hold that run's figures: the whole sign-off run of `r17_post3` passed its IR, port-skew and output checks, but its own figures for them were lost with its build folder and are not restated here, and SLVT share and utilization were not measured on it.

| target | specification | tce_slice | linen_tce | run, commit |
|---|---|---|---|---|
| clk_core at SS, setup WNS (5% OCV, 27 ps uncertainty) | 909 ps | +14.6 ps, sign-off, routed, every mode | met by the top alone: +5.4 ps, whole sign-off run of `r17_post3`, every mode (the same in run 17's ECO); flat timing of the same database misses by 20.7 ps (func, SS, `scan_in[28]` into slice 7, through the post-route ECO's repeater) | slice: tce_slice_07 at 14b2a28, again at ba0b867; top: `r17_post3` (run linen_tce_17's ECO and three post-route rounds, flow at 1950cee), `signoff run` at 7a65fb6, `make flat-timing` at 7a65fb6 |
| hold at FF (8 ps uncertainty) | met | +6.1 ps, sign-off | met by the top alone: +1.2 ps, whole sign-off run of `r17_post3`, every mode and corner (run 17's ECO missed with -13.3 ps at FF); flat timing -14.3 ps at FF (TNS -845.9 ps), all of it out of the slices | same |
| zero-run pointer loop | one cycle | met (setup passes at sign-off); +96.8 ps when placed | | tce_slice_06; `make slice-timing` at 889dc63 |
| throughput, `FIGURE cycles_per_block` | top 2.0, slice 16 | 16.0 | 2.000 | `signoff run --only bench` at 79e67c4, slice in tce_slice_07 |
| mixed stream (one 64-token zero-run block in 16) | reported | | 3.87 | `signoff run --only bench` at 79e67c4 |
| eight-plane blocks (three beats) | reported | | 3.00 | same |
| unaligned tiles | reported | 18 to 32 cycles a block | 3.00 | same |
| cells | 22,000 a slice, 17,000 top | 41,753 at synthesis, 42,587 routed | 29,741 at synthesis | slice: tce_slice_06; top: sign-off's size check on linen_tce_10 at 79e67c4 |
| SLVT share | at most 25% | 0% routed | 0% (44,353 cells: 13,116 LVT, 31,237 RVT); 0% in all (385,049 cells) | `flow/check_vt.py` on the sign-off netlists of the slice at ba0b867 and `r17_eco` |
| utilization | slice starts at 48% | 48.0% at the start, 54% routed | 73% routed, slices counted as cells (118,615 um2) | `make slice-place` at 889dc63, tce_slice_05; top: `r17_eco` final report |
| top channels | at most 12 um, five a side | | 11.71 to 11.92 um | `make top-place` at 0478619 |
| routing layers | slice M6, top M7 | M6 | M7 | flow settings, `flow/check_settings.py` |
| static IR drop | 3% a rail (1% slice, 2% top) | 0.37% (VDD), 0.36% (VSS), sign-off | 1.58%, sign-off, M7 every 5.12 um and 2.0 um M9 straps | tce_slice_06, same in tce_slice_07; top: `r17_eco` whole sign-off run |
| registers on both sides of a slice boundary | within 20 ps | 472 boundary registers within 20.2 ps at SS (229.8 to 250.0 ps) | missed: 89.2 ps at SS and 67.1 ps at FF at the worst pair in flat timing of `r17_post3` (slice 0's realigner into `g_ports[0]`, a register with a clock sink buffer from the ECO), every mode; slices 4.0 ps ahead of the spine's mean at SS (591.7 against 595.7 ps); run 17's ECO 89.1 ps, run 16's 73.2 ps | `r17_post3`, `make flat-timing` at 7a65fb6; slice views at ba0b867 |
| port registers against the mean arrival | sign-off's bar (45 ps) | 16.4 ps | met: 30.0 ps at SS, sign-off's clocks check (clock slew 40.7 ps); run 16's ECO missed with 47.9 ps | tce_slice_07; top: `r17_eco` whole sign-off run |
| port budgets | in 450, smem 400, tile 350, tex 320 ps, reg 2 ns | slice's own: 545 ps in, 500 ps out, met | met in sign-off's setup and output checks of `r16_eco` (worst `scan_out[30]` +18.4 ps at SS) and `r17_eco` (setup +5.4 ps); `signoff --early` passes | tce_slice_06, `make ci`; top: `r16_eco` and `r17_eco` whole sign-off runs |

The slice is signed off: its whole sign-off run ends in SIGNOFF PASS (run tce_slice_07; rebuilt from committed files at 3a5ff17 and again at ba0b867, with the same figures). The top's latest whole sign-off run (run linen_tce_17 after three rounds of the post-route ECO, `r17_post3`, at 7a65fb6) ends in SIGNOFF FAIL with 24 checks passed: on the design slack (setup +5.4 ps, hold +1.2 ps, every mode and corner), electrical, routing, LVS and DRC pass, and the one miss is clock slew at TT on 10 pins of one spine leaf (63.8 ps against 60 ps; the other failures were pending rows that no longer matched, removed at ab05ac0). The fourth round, which moves those pins to another leaf, was started and its results were lost with the machine that ran it; the whole block is being rebuilt from committed files (run linen_tce_18, `runs/linen_tce_18_rebuild.rst`). Flat timing of the whole block, which the sign-off command does not run, still fails (setup into a slice, hold out of the slices at FF, skew across the slice boundary); it is open in `signoff/pending` and in the section below.

## What is closed and what is open

Closed:

- The slice is routed and has its GDS, LEF and timing views at SS, FF and TT. Its whole sign-off
  run passes all 28 checks, slack among them in every mode at SS and FF, routing, LVS, DRC, IR
  drop, clocks, equivalence and gate-level simulation (run tce_slice_07). The last routing
  violation, at an SRAM pin, went when the ECO moved the upper SRAM one M4 pitch up.
- Both levels pass `signoff run --only lock,design,bench,coverage,mutants` with every throughput
  figure printed, the top at 79e67c4, and coverage is in CI. `make ci` runs this and the flow
  checks from a clean clone with an empty HOME: green in 14 minutes at 8fba6c9 and 12 at af777dc, on a new machine with nothing but PATH in the environment (13.1 at 99cc47a, 11.9 at 07120f0, 11.2 at 1158d4c, 12.5 at be76c3b, 12.8 at 73c9f33, 13.0 at 25d1ef7, 14.6 at cab3049; 12 to 23 minutes
  at earlier commits).
- The four-state reset simulation (`make reset-x`) finds no unknown control output at either level.
- The scan shift check passes every chain: the slice's four on its sign-off netlist of run
  tce_slice_07 (`make scan-flush-slice`, 5 passed), and all 39 of the top's, with eight slice
  copies, on the sign-off netlist of the ECO variant `r10_eco` (`make scan-flush-top`, 41 passed;
  also on run linen_tce_10's).
- The top's clock tree balances each slice and each mouth channel to the spine, and its global
  route converges with no overflow in 4 minutes (runs linen_tce_09 and 10, against 12,010, 1,668
  and 220 tracks in runs 06 to 08). The fix was to stitch the scan chains again after the mouth
  registers move to their pins. Setup is met after the tree (+6.2 ps) and at global route after
  repair (+5.2 ps, run linen_tce_10).
- RTL freeze is declared at 8e9e067. Later RTL changes need a reason from a report, a review or a
  failing test. One has followed: the review of the crossbar, done report and scoreboard change
  (rows 20 to 24 of `doc/design_review.rst`) found that tile status came in the same cycle as the
  block's last word at `smem_*`, where the interface asks for a cycle later. The top bench now
  checks that rule exactly and failed all 12 tests at 8e9e067; a third done register at the row
  (79e67c4) passes them, with coverage and mutants (same three survivors).

Open:

- The top is routed and has its GDS, but is not signed off. Its latest signed-off state is run
  linen_tce_17 after three rounds of the post-route ECO (`make top-post-eco`,
  `flow/linen_tce/eco_post.tcl`; `r17_post3`, `runs/linen_tce_17_post.rst`): port buffers,
  midway repeaters on long wires, hold delay cells and cells moved off the supply via stacks on
  the routed database, with only the touched nets routed again. Its whole sign-off run misses
  only clock slew at TT on 10 pins of one leaf (63.8 ps against 60 ps; `signoff/pending`). The
  fourth round, which moves such clock pins to another leaf, had not finished when the machine
  that ran it was shut down, and its results were lost with the build folder. Run linen_tce_18
  rebuilds the block from committed files on a new machine (`runs/linen_tce_18_rebuild.rst`): the
  slice signs off again with run tce_slice_07's figures, and the top's clock tree, global route
  and ECO (`r18_eco`) repeat run 17's figures exactly, to its routed report (setup +5.4 ps, hold
  -18.5 ps at FF, 14 router violations); the four post-route rounds are the next steps, then the
  whole sign-off and flat timing of `r18_post4`.
- Flat timing of the whole block fails (`signoff/pending`, row flat_timing). The post-route ECO
  has an optional step that gives the spine endpoints that flat timing lists under 3 ps of hold out
  of the slices delay cells (`TOP_POST_FLAT_HOLD`, `flow/linen_tce/eco_flat_hold.tcl`), and
  flat timing now lists those endpoints and every register pair across a slice boundary over
  20 ps; neither has been run on a routed database yet. The setup miss into slice 7's scan input
  and the boundary skew (89.2 ps at the worst pair, a register behind a clock sink buffer of the
  ECO) have no fix yet.
- Run linen_tce_17's ECO (`r17_eco`, further below; routed report excerpt in
  `runs/linen_tce_17_routed.txt`) came before the post-route rounds. The runs before it, in order: run linen_tce_15 (`r15` at ba0b867,
  the leveled clock tree, M7 every 5.12 um and 2.0 um M9 straps) was detail-routed in 40 passes
  (`TOP_DRT_END_ITER=40`, about three hours on twelve threads) and left 183 violations at the east
  mouths of bank groups 1 and 2. Its whole sign-off run
  (`signoff run signoff/linen_tce.toml -D top_variant=r15 --record`) ends in SIGNOFF FAIL: 23
  checks pass, among them ir (1.27% and 1.16%), power, gatesim, equiv, grid and macros; routing
  and lvs fail on the router's leftovers (10 shorts), clocks fails on port skew (59.1 ps against
  45.45 ps: the mouth channels' trees were not raised with the leveled spine) and clock slew
  (73.3 ps at TT against 60); slack (setup -56.8 ps on the `row_odd` select, hold -25.2 ps at SS
  and -18.1 ps at FF on a scan input), electrical (40 slew pins at SS, the worst 383.7 ps, and
  two unbuffered `scan_out` ports) and drc (11 spacing markers at the same mouths; M9.W.5 is
  gone) are open in `signoff/pending`. The ECO stage first stopped in its repair on this database
  (`RSZ-0074`, after 1,001 `EST-0026` warnings of global routes that miss a pin): its global
  route kept the guides that detailed routing had written back. It now clears every signal wire
  and guide first when the block is to be routed again in full (4b964b8).
- 182 of run 15's 183 routing violations lay within 6 um of the east edge, where pdngen had put
  the last M7 strap set 0.2 um from the bank groups' port pins, with stacked vias to M2 under
  both straps. The grid now stops its M7 sets 5.3 um inside the east edge (36e1882). The ECO of
  run 15 with that grid (`r15_eco`) repaired to setup +6.6 ps and hold +10.0 ps on global-route
  parasitics and was routed again in full: 1 violation after 40 passes (an M3 short of a clock
  leaf to a VDD via stack beside slice 5), against 183. Its routed setup is -56.4 ps on the same
  `row_odd` path: the leveling put that register's leaf 133 ps behind the capturing leaf, and the
  routed nets on the path came out heavier than estimated (routed capacitance 0.64 to 1.35 times
  the estimate between the 10th and 90th percentile over the block). The LVT swap step now also
  swaps RVT cells on routed paths under 5 ps of setup; on this database, as a trial, 368 cells
  took setup to -7.2 ps. Hold is -13.6 ps at FF on a mouth register's scan input. The variant had
  no sign-off run (`runs/linen_tce_15_eco_grid.rst`).
- Run linen_tce_16 (`r16` at 8de4060, its ECO `r16_eco` from the saved global route with the flow
  at 26718ca) has the channel trees balanced after the leveling and buffers on every output port
  that shared its net. Routed in 25 passes it keeps 7 violations (M3, VSS against two signal nets).
  Its whole sign-off run ends in SIGNOFF FAIL with 23 checks passed: setup +5.1 ps in every mode,
  DRC (0 markers in the 335 sampled windows) and LVS clean, IR drop 1.62%, power 255.8 mW. Open:
  hold -21.1 ps at FF on 20 endpoints; 104 slew pins, 94 of them on one scan-enable net of 142
  pins that the ECO's repair made (444 ps at the far pins from a 48 ps driver); port skew 47.9 ps
  against 45.45 ps; the router's 7 violations. Flat timing of the same database fails in every
  mode: setup -12.2 ps (func, SS, `scan_in[29]` into slice 7's chain), hold -21.1 ps at FF, out of
  the slices -14.8 ps, and 73.2 ps of skew across a slice boundary at SS. The hold misses and the
  port skew trace to the boundary leveling, which delayed whole leaves and left the others about
  40 ps earlier (`runs/linen_tce_16.rst`).
- Run linen_tce_17 (clock tree at d02653f, from run 16's placement) levels every spine leaf to
  one target: 328 leaves at 551.2 to 611.3 ps before, all but 18 within 8 ps of the target after,
  580 stages (placement parasitics). Global route: no overflow, setup -26.3 ps and hold -11.8 ps
  after repair. Its ECO (`r17_eco`, flow at 400a908) bounds fanout at 64, repairs slew with a 35%
  margin, gives scan inputs under the hold margin their own buffer, and repairs hold with a 3 ps
  margin: with 15 ps the resizer's hold repair stalled on one slice-output register at +4.0 ps
  and no bound ended it. It ended at setup +15.7 ps and hold +3.4 ps on global-route parasitics,
  routed in 25 passes to 14 violations, all within 2 um of (187.4, 137.8) um beside slice 5, where
  run 15's ECO kept its one violation. Whole sign-off: SIGNOFF FAIL, 24 checks pass; port skew
  now passes (30.0 ps against 45.45 ps), setup +5.4 ps, hold -13.3 ps at FF on 33 endpoints (input
  ports: `scan_in[34]`, `in_data` into `u_ingress`), 11 slew pins, 2 LVS shorts at the routing
  hotspot, DRC clean, IR drop 1.58%. Flat timing fails in every mode: setup -15.4 ps, hold
  -24.7 ps at FF, 89.1 ps of boundary skew (`runs/linen_tce_17.rst`). An ECO change that gave the
  registers behind input ports 20 ps more hold uncertainty (a9d5e26) was first run in run 18,
  stalled its hold repair and was taken out again (`runs/linen_tce_18_rebuild.rst`); the
  post-route rounds mend that hold instead.
- The previous whole sign-off run of the top, on the ECO variant of run
  linen_tce_10 (`signoff run signoff/linen_tce.toml -D top_variant=r10_eco --record`, at
  ba730c1), ends in SIGNOFF FAIL: 25 checks pass and four fail. Passed: lock, size, design, bench,
  coverage, mutants, equiv, rtl, structure, crossings, placement, grid, macros, power, ir (1.96%
  and 1.42%, the grid above M7 rebuilt by the ECO stage), routing, lvs, parasitics, corners,
  clocks, sdc, constrained, exceptions, levels and goals. Failed:
  - slack: setup -181.7 ps at SS in `func` on a row phase bit to a select register (16
    endpoints) and -174.1 ps on `tex_out` outputs (6), and hold -7.4 ps at SS and -20.9 ps at FF
    in every mode on one done register of slice port 6;
  - electrical: 50 slew pins at SS, the worst 1.055 ns against 320 ps, and 7 load pins (39.2 fF
    against 23.0);
  - gatesim: the gate-level runs wrote to shared memory and raised `reg_ack` before the resets
    reached the port flops, which started at random. The interface allows that (ports are low
    from the fourth edge after a reset asserts), the bench did not: it now skips the power-up
    edges, and `--only bench,gatesim` then passes all 24 gate-level runs;
  - drc: one rule, M9.W.5, the deck's 2.0 um limit on M9 width (24 markers), which the 8.0 um M9
    straps of the rebuilt grid break; the technology LEF gives M9 no maximum width. 351,956
    markers lie in the 18 rules that stock blocks break too and are not judged. The flow's grid
    now has three 2.0 um M9 straps for each bump column instead; on run 10's database, whose M7
    straps are 10.24 um apart, it drops 2.07% on VDD and 1.69% on VSS, so a variant with it
    would trade this miss for an IR miss. New runs put M7 every 5.12 um for that.
  The ECO stage made setup and the electrical figures worse than the routed run (-29.7 ps, 89 slew
  pins): it set no unusable cells, so its repairs used 262 HB4xp67 hold buffers and 59 HB1xp67
  wire buffers, and its resizer worked without the routed parasitics. The hold miss is on the
  register that the stage gave its own clock buffer (`runs/linen_tce_10_eco.rst`).
- The ECO stage now sets the unusable cells, repairs on global-route parasitics with a 25% slew
  margin, pads its new cells, saves its repaired database and routes the block again in full
  (`make top-eco`, `TOP_ECO_FULL_ROUTE=1` by default). Its second run on run linen_tce_10
  (variant `r10_eco2`) repaired 201 cells; incremental routing of the 853 changed nets stopped
  three times on one unchanged pin (`DRT-1231`, cause not confirmed), and the full reroute
  ended with no violation and a GDS (at 5b5a1ad); the flow's final report still lists 37 slew pins,
  the worst 352.5 ps against 320. The variant has not been through sign-off (`runs/linen_tce_10_eco2.rst`).
  With run 10's M7 every 10.24 um it cannot meet the 2% drop on VDD with the legal M9 straps
  (2.07%).
- Run linen_tce_11 (at 8a2da1b; M7 every 5.12 um, legal M9, the slice branches 39.5 ps early, both
  pass-through stages at their pins) was stopped in global route: 307 overflow, setup -236.5 ps
  and hold -124.2 ps before repair, against 0, -62.2 and -5.9 ps in run 10. The first
  pass-through stage crowded the north edge, and the early branches made the top's own timing see
  the slices early at the boundary (`runs/linen_tce_11_pass_through_and_lag.rst`). Run
  linen_tce_12 (at 08fe22c) keeps M7 and M9, moves only the `tex_out` registers and balances the branches with
  no lag: after the tree +8.0 ps setup and +2.9 ps hold, and at global route no overflow and
  +5.9 ps and +8.6 ps after repair (six slew pins left, the worst 488 ps). Its build folder was
  lost with its machine before detailed routing ended.
- Run linen_tce_13 rebuilt run 12 on a new machine from committed files (3a5ff17): the slice came
  out with the same views and passes its whole sign-off again, and the top repeated every recorded
  figure of run 12 to global route. Its detailed routing reached 27 violations after 50 of 64
  passes in three hours on twelve threads and did not finish in the session; its ECO and sign-off
  are not done (`runs/linen_tce_13_rebuild.rst`).
- The clock tree step now levels the spine's side of every slice boundary and compares arrivals
  at their midpoint, as the port budgets do (525703d). In run linen_tce_14 the spine registers of
  one boundary went from 18.7 to 40.1 ps apart to 16.5 to 22.7 ps (32.6 ps on slice 6) at SS on
  placement parasitics, with 322 delay stages; setup and hold after the step's repair are -4.8 ps
  and -5.1 ps (run 13: +8.0 and +2.9 ps). Its global route first stopped on a flag that
  `-start_incremental` cleared (now passed); run again, it ended at setup -41.4 ps (TNS -52.3 ps,
  three crossbar endpoints, the worst `smem_valid[3]`), hold +8.1 ps and two slew pins on
  global-route parasitics, against +5.9 ps, +8.6 ps and six pins in run 13
  (`runs/linen_tce_14_boundary_leveling.rst`). Flat timing of a routed run is needed to see the
  boundary pairs.
- Flat timing (`make flat-timing`, every mode at SS and FF) of run linen_tce_15 fails: setup
  -56.8 ps (func, SS), hold -25.2 ps at SS and -18.1 ps at FF, hold out of the slices -13.8 ps at
  FF, and 39.2 ps (SS) and 51.5 ps (FF) of skew across a slice boundary against 20 ps, the worst
  pair a slice's done report into its port unit; the slices are 7.2 ps behind the spine's mean at
  SS. The port units' registers that face a slice are not yet leveled with the other spine
  boundary registers. Before the leveling, on the first ECO variant's sign-off netlist and
  parasitics, it failed: setup -181.7 ps (func, SS), hold -20.9 ps at FF (the done register
  above), hold into the slices +0.7 ps at FF against the 10 ps margin, and 76.4 ps of skew across
  a slice boundary against 20 ps. The worst pair is a spine register, `u_dispatch/dis_data[972]`,
  launching into `u_slice_7/u_input_buffer/beat_data[204]`; the spine's own registers spread over
  59.6 ps at FF (325.9 to 385.5 ps), so balancing each slice's mean to the spine (as the tree step
  does, within 8.3 ps) does not bound the pairs: the spine registers that meet a slice need their
  own bound. The slices' registers are clocked 38.7 ps after the spine's on average (572.9 against
  534.2 ps at SS); balancing the branches that much early was tried in run linen_tce_11 and
  undone. Shift and capture meet setup by over 640 ps.
- The slice's SRAM clearance is made by its ECO stage. The base floorplan (`macros.tcl`) still
  stacks the SRAMs flush, and the next full run of the slice should leave the gap there.
- Sizes. The slice synthesizes to 41,753 cells, 1.9 times the 22,000 of the estimate, with 6,491
  flops against the planned 4,300; the spine to 29,741 against 17,000 (27,917 at 0478619). Nothing was padded or cut.
  ASAP7's scan flops have only an inverted output, so every flop brings an inverter (about 5,050 in
  the slice and 6,200 in the spine), synthesis without ABC maps to smaller cells, and the plan's
  flop count left out the slice's boundary input registers (323), its staging records (1,344) and
  the realigner's row registers (384). The locked `cells` figures are twice the estimates, which
  `signoff/pending` notes.
- `SB_ENTRIES` is set to 27, the smallest count that keeps the rated stream at 2.0 cycles per
  block since the done report waits at its row (26 gave 2.037 with one extra done register, and
  with two it still gives 2.000 at 27; before that change 24 gave 2.166, 25 gave 2.077 and 26 gave
  2.0). 24 would come nearest the top's 17,000 cells.
- The interface's latest credit pulse that holds the rated rate (the third cycle after the word)
  is not exercised: the bench's shared memory pulses in the first cycle after the word
  (`doc/design_review.rst`, row 23).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11. The ASAP7 platform of
OpenROAD-flow-scripts supplies the cells and the `fakeram_256x64` views; none of its files are
copied here.

## Test command

    make ci

`.ci/run` calls it. It runs the model's tests, the four-state reset check, the function checks of
both levels (`signoff run --only lock,design,bench,coverage,mutants`), the slice through placement
with its gate on unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies, `signoff run --early` on the placed slice and on the top's synthesized
netlist, and the floorplan, scan and settings checks (`flow/check_floorplan.py`,
`flow/check_settings.py`), the SLVT check against a netlist that must fail it, and the scan
check's own unit tests. Each of the project's own checks was seen to fail once on a bad input:
`tests/reset_x/README.rst`, `tests/scan_flush/README.rst` (a cut chain), `flow/flat_timing/README.rst`
(a missing SPEF, a link error, a skewed clock), `tests/cases/vt_slvt_heavy.v`, and for the
floorplan and settings checks a copy with a moved SRAM, a 14 um channel and M8 as the top layer.

`make signoff` builds both levels to GDS and their views from a clean checkout. The top goes to
its global route (`make top-grt`) and then through its ECO stage (`make top-eco
TOP_ECO_SOURCE=5_1_grt`): the grid rebuilt, output port buffers, clock sink buffers, repairs on
global-route parasitics (setup with a 15 ps margin), the whole block routed again, and the LVT
swap of drivers near their slew limit and of RVT cells on routed paths under 5 ps of setup. Since
the ECO routes the block in full, the base variant is not detail-routed on its own. The target
then runs the sign-off command at each level (the top's ECO variant), then the scan, flat timing,
reset, SLVT and floorplan checks. It takes hours and runs outside CI. `make top-drt` still
detail-routes a base variant from its saved global route (`TOP_DRT_END_ITER` bounds the passes,
64 by default; the ECO's routing takes the same variable), `make top-eco-fix` routes again the nets
that the ECO's router left in violation, on its finished database (tried once, on run 15's ECO,
and stopped after its first pass for time), and `make top-regrid` rebuilds
only the grid above M7 on a finished database. Scripts that the flow runs must not be edited while
it runs: OpenROAD reads a step's script as it goes.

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
| `doc/` | specification, interface, review, images |
| `runs/` | the table of runs and a record of each run that decided something |

`build/` holds every result and is never committed.
