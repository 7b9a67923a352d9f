# REVISION B RTL AND BENCH
# Revision B of the slice is its RTL with the escape token patched in, and the slice bench with the
# revision B cases and checks, both built in copies so that rtl/ stays the source of the frozen
# database and tb/ the bench of revision A. Both copies are made again from scratch whenever a file
# of rtl/ or tb/ or either patch differs from the ones they were made from, whatever their times
# say, and a hunk that does not apply exactly stops the build.
# The target was first named revision-b-rtl, and that name still builds both copies, as the
# revision B design reads the bench from the copy too.
REVISION_B_RTL_PATCH = eco/revision_b/rtl.patch
REVISION_B_TB_PATCH = eco/revision_b/tb.patch
REVISION_B_WORK = build/revision_b
REVISION_B_RTL = $(REVISION_B_WORK)/rtl
REVISION_B_TB = $(REVISION_B_WORK)/tb
REVISION_B_SOURCES = $(REVISION_B_WORK)/sources.sha256
REVISION_B_PATCH_FLAGS = -d $(REVISION_B_WORK) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r -

.PHONY: revision-b revision-b-rtl

revision-b-rtl: revision-b

revision-b:
	mkdir -p $(REVISION_B_WORK)
	sha256sum $(sort $(wildcard rtl/*)) $(sort $(wildcard tb/*)) $(REVISION_B_RTL_PATCH) $(REVISION_B_TB_PATCH) \
	  > $(REVISION_B_SOURCES).new
	if [ -d $(REVISION_B_RTL) ] && [ -d $(REVISION_B_TB) ] && cmp -s $(REVISION_B_SOURCES).new $(REVISION_B_SOURCES); then \
	  rm $(REVISION_B_SOURCES).new; \
	else \
	  rm -rf $(REVISION_B_RTL) $(REVISION_B_TB) $(REVISION_B_SOURCES) && \
	  cp -R rtl $(REVISION_B_RTL) && \
	  cp -R tb $(REVISION_B_TB) && \
	  patch $(REVISION_B_PATCH_FLAGS) < $(REVISION_B_RTL_PATCH) && \
	  patch $(REVISION_B_PATCH_FLAGS) < $(REVISION_B_TB_PATCH) && \
	  mv $(REVISION_B_SOURCES).new $(REVISION_B_SOURCES); \
	fi

# REVISION B SYNTHESIS
# Revision B is synthesised with the slice's own settings in a variant of its own, from the patched
# copy of the RTL. Its netlist is the reference of the ECO and of sign-off's equivalence check.
REVISION_B_VARIANT = revision_b
REVISION_B_CORES = 4
REVISION_B_RESULTS = $(CURDIR)/build/orfs/results/asap7/tce_slice/$(REVISION_B_VARIANT)
REVISION_B_VERILOG = $(addprefix $(CURDIR)/$(REVISION_B_RTL)/,tce_slice.sv \
                       $(notdir $(sort $(wildcard rtl/tce_slice_*.sv))) tce_staging_ram.sv tce_clock_gate.sv)
REVISION_B_FLOW = $(SLICE_FLOW) FLOW_VARIANT=$(REVISION_B_VARIANT) NUM_CORES=$(REVISION_B_CORES) \
                  VERILOG_FILES='$(REVISION_B_VERILOG)'

.PHONY: revision-b-synth revision-b-patch revision-b-eco revision-b-route revision-b-timing revision-b-views \
        revision-b-layout

revision-b-synth: revision-b
	$(REVISION_B_FLOW) synth

# FUNCTIONAL PATCH
# The patch is found on the delivered slice's netlist against revision B's synthesis.
REVISION_B_START = $(SLICE_ECO_RESULTS)
REVISION_B_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_*.lib*)) \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
REVISION_B_READ_LIBERTY = $(foreach lib,$(REVISION_B_LIBERTY),read_liberty -lib $(lib);)
REVISION_B_PATCH = $(REVISION_B_RESULTS)/functional_patch.tcl
REVISION_B_LAYOUT_JSON = read_verilog $(REVISION_B_START)/6_final.v; hierarchy -top tce_slice; \
                         write_json $(REVISION_B_RESULTS)/layout_a.json
REVISION_B_SYNTH_JSON = read_verilog $(REVISION_B_RESULTS)/1_2_yosys.v; hierarchy -top tce_slice; \
                        setattr -mod -unset keep_hierarchy; flatten -noscopeinfo -separator /; \
                        write_json $(REVISION_B_RESULTS)/synth_b.json

revision-b-patch:
	mkdir -p $(REVISION_B_RESULTS)
	nice yosys -q -p '$(REVISION_B_READ_LIBERTY) $(REVISION_B_LAYOUT_JSON)'
	nice yosys -q -p '$(REVISION_B_READ_LIBERTY) $(REVISION_B_SYNTH_JSON)'
	nice python3 flow/revision_b/functional_patch.py $(REVISION_B_RESULTS)/layout_a.json \
	  $(REVISION_B_RESULTS)/synth_b.json $(REVISION_B_PATCH) $(REVISION_B_RESULTS)/functional_patch.txt \
	  $(REVISION_B_LIBERTY)

# ECO ON THE ROUTED SLICE
# The patch is applied to the delivered database in revision B's variant, which is then routed,
# reported, swapped to LVT where setup is short, and streamed. The router takes the whole slice
# again: at 4 threads it peaked at 13.8 GB and took half an hour, clean after five passes.
REVISION_B_ROUTE_PASSES = 16
REVISION_B_SWAP_MARGIN = 15

revision-b-eco:
	cp $(REVISION_B_START)/6_final.odb $(REVISION_B_RESULTS)/6_eco_source.odb
	cp $(REVISION_B_START)/6_1_fill.sdc $(REVISION_B_RESULTS)/6_eco_source.sdc
	$(REVISION_B_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/revision_b/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  REVISION_B_PATCH=$(REVISION_B_PATCH)

revision-b-route:
	$(REVISION_B_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/revision_b/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	  REVISION_B_ROUTE_PASSES=$(REVISION_B_ROUTE_PASSES)
	$(REVISION_B_FLOW) do-6_report

revision-b-timing:
	$(REVISION_B_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/revision_b/timing.tcl RUN_LOG_NAME_STEM=6_timing \
	  REVISION_B_SWAP_MARGIN=$(REVISION_B_SWAP_MARGIN)
	$(REVISION_B_FLOW) do-gds

# Each corner's view in a session of its own, as for revision A.
revision-b-views:
	$(REVISION_B_FLOW) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/tce_slice/views.tcl RUN_LOG_NAME_STEM=7_views_slow
	$(REVISION_B_FLOW) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/tce_slice/views.tcl RUN_LOG_NAME_STEM=7_views_fast
	$(REVISION_B_FLOW) run CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/tce_slice/views.tcl RUN_LOG_NAME_STEM=7_views_typical

revision-b-layout: revision-b-synth
	$(MAKE) --no-print-directory revision-b-patch
	$(MAKE) --no-print-directory revision-b-eco
	$(MAKE) --no-print-directory revision-b-route
	$(MAKE) --no-print-directory revision-b-timing
	$(MAKE) --no-print-directory revision-b-views

# TOP WITH REVISION B
# The top changes only through the slice's views: its database is the delivered one, streamed
# again with revision B's slice, signed off with its views, and given its own hand-off views.
TOP_REVISION_B_SOURCE ?= $(TOP_VARIANT)_post
TOP_REVISION_B_VARIANT ?= $(TOP_REVISION_B_SOURCE)_b
TOP_REVISION_B_RESULTS = $(TOP_WORK)/results/asap7/linen_tce/$(TOP_REVISION_B_VARIANT)

.PHONY: top-revision-b

top-revision-b:
	mkdir -p $(TOP_REVISION_B_RESULTS) $(TOP_WORK)/logs/asap7/linen_tce/$(TOP_REVISION_B_VARIANT)
	for name in 6_final.odb 6_final.def 6_final.spef 6_final.v 6_1_fill.sdc 1_2_yosys.v; do \
	  cp $(TOP_WORK)/results/asap7/linen_tce/$(TOP_REVISION_B_SOURCE)/$$name $(TOP_REVISION_B_RESULTS)/; \
	done
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_REVISION_B_VARIANT) SLICE_VIEWS=$(REVISION_B_RESULTS) do-gds
	$(MAKE) --no-print-directory top-views TOP_VIEWS_VARIANT=$(TOP_REVISION_B_VARIANT) SLICE_VIEWS=$(REVISION_B_RESULTS) TOP_CORES=8

# FOUR-STATE RESET CHECK OF REVISION B
.PHONY: reset-x-revision-b

reset-x-revision-b: revision-b
	python3 tests/reset_x/run.py --rtl $(REVISION_B_RTL) --name revision_b

# PICTURE OF THE ROUTED REVISION B SLICE
.PHONY: revision-b-image

revision-b-image:
	IMAGE_DB=$(REVISION_B_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/doc/images/tce_slice_b_routed.png \
	  IMAGE_ROUTING=1 QT_QPA_PLATFORM=offscreen nice openroad -no_init -exit flow/common/save_image.tcl
