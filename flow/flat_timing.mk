# FLAT TIMING
# The spine's netlist linked with eight copies of the slice's, each copy with its own
# parasitics, timed in sta one mode and one corner per session.
FLAT_TOP_RUN ?= build/signoff/linen_tce
FLAT_SLICE_RUN ?= build/signoff/tce_slice
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_RUN)/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_RUN)/parasitics/FF.spef

FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= SS FF
FLAT_OUT ?= build/flat_timing
FLAT_OPTIONS ?=

# Two sessions at a time with one thread each: the other cores are taken by the flow.
FLAT_JOBS ?= 2
FLAT_THREADS ?= 1
FLAT_TIMEOUT ?= 3600

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_TIMING = python3 flow/flat_timing/run.py

.PHONY: flat-timing flat-timing-standin $(addprefix flat-run-,$(FLAT_RUNS))

# Every run goes to the end, and the table then fails if any run failed.
flat-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory --output-sync=target -k -j$(FLAT_JOBS) $(addprefix flat-run-,$(FLAT_RUNS)); \
	$(FLAT_TIMING) summary $(addprefix $(FLAT_OUT)/,$(FLAT_RUNS))

$(addprefix flat-run-,$(FLAT_RUNS)): flat-run-%:
	nice $(FLAT_TIMING) run --mode $(word 1,$(subst _, ,$*)) --corner $(word 2,$(subst _, ,$*)) \
		--top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
		--top-spef $(FLAT_TOP_SPEF_$(word 2,$(subst _, ,$*))) --slice-spef $(FLAT_SLICE_SPEF_$(word 2,$(subst _, ,$*))) \
		--threads $(FLAT_THREADS) --timeout $(FLAT_TIMEOUT) --out $(FLAT_OUT)/$* $(FLAT_OPTIONS)

# DEVELOPMENT INPUTS
# Netlists and placement-estimated parasitics from the flow's databases, in the sign-off folders' layout.
FLAT_STANDIN_TOP_ODB ?= build/linen_tce/results/asap7/linen_tce/r5/3_place.odb
FLAT_STANDIN_SLICE_ODB ?= build/orfs/results/asap7/tce_slice/base/4_cts.odb

flat-timing-standin:
	nice $(FLAT_TIMING) standin --top-odb $(FLAT_STANDIN_TOP_ODB) --slice-odb $(FLAT_STANDIN_SLICE_ODB) \
		--out $(FLAT_OUT)/standin
