# Linen-TCE build and sign-off

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

.PHONY: all ci signoff

all: ci

include flow/tce_slice.mk
include flow/linen_tce.mk
include flow/checks.mk
include flow/scan_flush.mk
include flow/flat_timing.mk
include flow/revision_b.mk

# CONTINUOUS INTEGRATION
# The test command: function checks of both levels and of the slice's revision B, the model's
# own tests, the four-state reset check, the slice through global placement with its gate, the
# top's fill step on the slice's placement, and the early sign-off.
CI_CORES ?= 6
SLICE_CI = build/orfs/results/asap7/tce_slice/ci

.PHONY: ci-model ci-function ci-revision-b ci-slice ci-top

ci: ci-model reset-x reset-x-revision-b check-vt-bad scan-flush-unit ci-function ci-revision-b ci-slice ci-top

ci-model:
	python3 tests/test_model.py

ci-function:
	signoff run signoff/tce_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci_tce_slice
	signoff run signoff/linen_tce.toml -D slice_stage=ports --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci_linen_tce

ci-revision-b: revision-b
	signoff run signoff/tce_slice_b.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci_tce_slice_b
	signoff run signoff/linen_tce_b.toml -D slice_stage=ports --only lock,design,bench -j $(CI_CORES) --out build/signoff/ci_linen_tce_b

ci-slice:
	$(MAKE) -j1 slice-gpl-check SLICE_VARIANT=ci
	$(MAKE) -j1 slice-place SLICE_VARIANT=ci
	$(MAKE) -j1 fill-check FILL_CHECK_DB=$(CURDIR)/$(SLICE_CI)/3_place.odb
	signoff run signoff/tce_slice.toml --early $(SLICE_CI)/3_place.odb --out build/signoff/ci_tce_slice_early
	nice openroad -no_init -exit -python flow/check_floorplan.py $(SLICE_CI)/3_place.odb $(SLICE_CI)/1_synth.odb

ci-top:
	python3 flow/check_settings.py
	$(MAKE) -j1 top-netlist TOP_VARIANT=ci
	signoff run signoff/linen_tce.toml -D slice_stage=ports --early build/linen_tce/results/asap7/linen_tce/ci/1_2_yosys.v --out build/signoff/ci_linen_tce_early

# SIGN-OFF
# Every level from its RTL to GDS and its views, the sign-off command at each level, then the
# project's own checks on the final netlists. The slice and its revision B are built and signed off
# first, and the top after them, so that a failure in the top's build leaves the slice's sign-offs
# standing. A step whose inputs failed to build is skipped and named as skipped; every other step
# runs even when an earlier one fails, and the target fails at the end if any step failed or was
# skipped. The recipe calls make, so 'make -n signoff' runs its sign-off commands for real.
# The delivered slice is the ECO variant's; its synthesis is the base variant's.
SLICE_FINAL = build/orfs/results/asap7/tce_slice/$(SLICE_ECO_VARIANT)
SLICE_SYNTH = build/orfs/results/asap7/tce_slice/$(SLICE_VARIANT)/1_synth.odb
TOP_FINAL = build/linen_tce/results/asap7/linen_tce/$(TOP_VARIANT)_post
.PHONY: signoff-build signoff-top-build
# The top's ECO routes the block again in full, so it starts from the saved global route and the
# base variant is not detail-routed on its own. Run 17 then took four rounds of the post-route ECO
# (eco_post.tcl); their causes now sit in the stages where they arise (cells kept off the supply
# via columns at the bank-group mouths in the floorplan, long-wire repeaters and clock-pin leaf
# moves in the ECO), and one round is left for the last misses on the routed database (hold,
# slew, port buffers, the router's last violations).
# Thread counts and the router's pass bound are fixed (8 threads from placement to the post-route
# round, 25 router passes each): the flow repeats its figures at a
# fixed thread count. The ECO's router peaked at 46.2 GB at 10 threads in run linen_tce_19, on a
# 47 GB machine, so it runs at 8 from run linen_tce_20 on, and nothing else may run beside it.
TOP_GRT_CORES ?= 8
TOP_ECO_CORES ?= 8
TOP_POST_CORES ?= 8
TOP_SIGNOFF_ITER ?= 25

# The top of revision A, from its RTL to its views (the slice's views must exist).
signoff-top-build:
	$(MAKE) top-grt TOP_CORES=$(TOP_GRT_CORES)
	$(MAKE) top-eco TOP_CORES=$(TOP_ECO_CORES) TOP_ECO_SOURCE=5_1_grt TOP_DRT_END_ITER=$(TOP_SIGNOFF_ITER)
	$(MAKE) top-post-eco TOP_CORES=$(TOP_POST_CORES) TOP_DRT_END_ITER=$(TOP_SIGNOFF_ITER) TOP_POST_SOURCE=$(TOP_VARIANT)_eco TOP_POST_VARIANT=$(TOP_VARIANT)_post
	$(MAKE) top-views TOP_CORES=$(TOP_POST_CORES) TOP_VIEWS_VARIANT=$(TOP_VARIANT)_post

signoff-build:
	$(MAKE) slice-abstract
	$(MAKE) revision-b-layout
	$(MAKE) signoff-top-build
	$(MAKE) top-revision-b TOP_REVISION_B_SOURCE=$(TOP_VARIANT)_post

SIGNOFF_STEP = run() { name=$$1; shift; if "$$@"; then return 0; else echo "signoff: FAILED $$name"; status=1; return 1; fi; }; \
               skip() { echo "signoff: SKIPPED $$1: $$2"; status=1; }
SIGNOFF_NET = build/signoff/$(1)/layout/final.v

signoff:
	status=0; $(SIGNOFF_STEP); slice=; slice_b=; top=; top_b=; \
	run slice-abstract $(MAKE) slice-abstract && slice=1; \
	if [ -n "$$slice" ]; then run revision-b-layout $(MAKE) revision-b-layout && slice_b=1; else skip revision-b-layout "the slice did not build"; fi; \
	if [ -n "$$slice" ]; then run tce_slice signoff run signoff/tce_slice.toml -j $(NUM_CORES) --record; else skip tce_slice "the slice did not build"; fi; \
	if [ -n "$$slice_b" ]; then run tce_slice_b signoff run signoff/tce_slice_b.toml -j $(NUM_CORES) --record; else skip tce_slice_b "revision B did not build"; fi; \
	if [ -n "$$slice" ]; then run signoff-top-build $(MAKE) signoff-top-build && top=1; else skip signoff-top-build "the slice did not build"; fi; \
	if [ -n "$$top" ] && [ -n "$$slice_b" ]; then run top-revision-b $(MAKE) top-revision-b TOP_REVISION_B_SOURCE=$(TOP_VARIANT)_post && top_b=1; else skip top-revision-b "the top or revision B did not build"; fi; \
	if [ -n "$$top" ]; then run linen_tce signoff run signoff/linen_tce.toml -D top_variant=$(TOP_VARIANT)_post -j $(NUM_CORES) --record; else skip linen_tce "the top did not build"; fi; \
	if [ -n "$$top_b" ]; then run linen_tce_b signoff run signoff/linen_tce_b.toml -D top_variant=$(TOP_VARIANT)_post_b -j $(NUM_CORES) --record; else skip linen_tce_b "the top of revision B did not build"; fi; \
	a=$(call SIGNOFF_NET,tce_slice); b=$(call SIGNOFF_NET,tce_slice_b); ta=$(call SIGNOFF_NET,linen_tce); tb=$(call SIGNOFF_NET,linen_tce_b); \
	[ -n "$$slice" ] || a=; [ -n "$$slice_b" ] || b=; [ -n "$$top" ] || ta=; [ -n "$$top_b" ] || tb=; \
	if [ -f "$$a" ]; then run scan-flush-slice $(MAKE) scan-flush-slice; else skip scan-flush-slice "no sign-off netlist of tce_slice"; fi; \
	if [ -f "$$a" ] && [ -f "$$ta" ]; then run scan-flush-top $(MAKE) scan-flush-top; else skip scan-flush-top "no sign-off netlist of linen_tce or tce_slice"; fi; \
	if [ -f "$$b" ]; then run scan-flush-slice-b $(MAKE) scan-flush-slice SCAN_FLUSH_SLICE=$$b; else skip scan-flush-slice-b "no sign-off netlist of tce_slice_b"; fi; \
	if [ -f "$$a" ] && [ -f "$$ta" ]; then run flat-timing $(MAKE) flat-timing; else skip flat-timing "no sign-off netlist of linen_tce or tce_slice"; fi; \
	if [ -f "$$b" ] && [ -f "$$tb" ]; then run flat-timing-b $(MAKE) flat-timing FLAT_TOP_RUN=build/signoff/linen_tce_b FLAT_SLICE_RUN=build/signoff/tce_slice_b FLAT_OUT=build/flat_timing/revision_b; \
	  else skip flat-timing-b "no sign-off netlist of linen_tce_b or tce_slice_b"; fi; \
	run reset-x $(MAKE) reset-x reset-x-revision-b; \
	if [ -f "$$a" ] && [ -f "$$ta" ]; then run check-vt python3 flow/check_vt.py $$ta $$a; else skip check-vt "no sign-off netlist of linen_tce or tce_slice"; fi; \
	if [ -f "$$b" ] && [ -f "$$tb" ]; then run check-vt-b python3 flow/check_vt.py $$tb $$b; else skip check-vt-b "no sign-off netlist of linen_tce_b or tce_slice_b"; fi; \
	if [ -n "$$slice" ]; then run check-floorplan nice openroad -no_init -exit -python flow/check_floorplan.py --routed $(SLICE_FINAL)/6_final.odb $(SLICE_SYNTH); \
	  else skip check-floorplan "the slice did not build"; fi; \
	if [ -n "$$top" ]; then run check-floorplan-top nice openroad -no_init -exit -python flow/check_floorplan_top.py $(TOP_FINAL)/6_final.odb; \
	  else skip check-floorplan-top "the top did not build"; fi; \
	exit $$status
