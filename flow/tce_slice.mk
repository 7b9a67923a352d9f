include flow/common/dont_use.mk

SLICE_CONFIG = $(CURDIR)/flow/tce_slice/config.mk
SLICE_VARIANT ?= base
SLICE_RESULTS = $(CURDIR)/build/orfs/results/asap7/tce_slice/$(SLICE_VARIANT)
SLICE_FLOW = nice make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) NUM_CORES=8 \
             FLOW_VARIANT=$(SLICE_VARIANT) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

.PHONY: slice-gpl-check slice-synth slice-floorplan slice-gpl slice-place slice-timing slice-cts slice-route \
        slice-eco slice-abstract slice-views slice-check slice-early slice-signoff slice-loop

slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan:
	$(SLICE_FLOW) floorplan

slice-gpl:
	$(SLICE_FLOW) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-place:
	$(SLICE_FLOW) place

slice-timing: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tce_slice/report_place.tcl RUN_LOG_NAME_STEM=3_timing

slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-route: slice-cts
	$(SLICE_FLOW) finish
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_route.tcl RUN_LOG_NAME_STEM=6_timing
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tce_slice/image.tcl RUN_LOG_NAME_STEM=6_image

# ECO ON THE ROUTED SLICE
# The last violations of the routed slice are mended on its database, in a variant of its own that
# then goes through the final report, the GDS and the views.
SLICE_ECO_VARIANT ?= eco
SLICE_ECO_RESULTS = $(CURDIR)/build/orfs/results/asap7/tce_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_FLOW = $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_ECO_VARIANT)

slice-eco: slice-route
	mkdir -p $(SLICE_ECO_RESULTS)
	for suffix in odb sdc spef; do cp $(SLICE_RESULTS)/6_final.$$suffix $(SLICE_ECO_RESULTS)/6_eco_source.$$suffix; done
	$(SLICE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tce_slice/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  SLICE_ECO_DRC_REPORT=$(CURDIR)/build/orfs/reports/asap7/tce_slice/$(SLICE_VARIANT)/5_route_drc.rpt
	$(SLICE_ECO_FLOW) do-6_report do-gds

# Each corner's timing view is written in a session of its own: with both corners loaded, the
# fast view gets the slow clock-to-output and hides hold misses at the top.
slice-abstract: slice-eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory slice-views

# The views alone, from the ECO's final database.
slice-views:
	$(SLICE_ECO_FLOW) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/tce_slice/views.tcl RUN_LOG_NAME_STEM=7_views_slow
	$(SLICE_ECO_FLOW) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/tce_slice/views.tcl RUN_LOG_NAME_STEM=7_views_fast
	$(SLICE_ECO_FLOW) run CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/tce_slice/views.tcl RUN_LOG_NAME_STEM=7_views_typical

# The pointer loop's slack on the routed parasitics of a finished variant (eco, or revision_b).
SLICE_LOOP_VARIANT ?= $(SLICE_ECO_VARIANT)

slice-loop:
	$(SLICE_FLOW) FLOW_VARIANT=$(SLICE_LOOP_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/tce_slice/loop_report.tcl \
	  RUN_LOG_NAME_STEM=6_loop

slice-check: slice-place
	nice openroad -no_init -exit -python flow/check_floorplan.py $(SLICE_RESULTS)/3_place.odb

slice-early: slice-place
	signoff run signoff/tce_slice.toml --early $(SLICE_RESULTS)/3_place.odb

# Global placement gate for CI: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies stop the build.
slice-gpl-check: slice-gpl
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_gpl.tcl RUN_LOG_NAME_STEM=3_gpl_check

slice-signoff: slice-route slice-abstract
	signoff run signoff/tce_slice.toml -j $(NUM_CORES)
