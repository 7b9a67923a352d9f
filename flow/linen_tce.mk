# TOP LEVEL
# The spine with eight placed copies of the hardened slice, through ORFS in build/linen_tce.
include flow/common/dont_use.mk

TOP_CONFIG = $(CURDIR)/flow/linen_tce/config.mk
TOP_WORK = $(CURDIR)/build/linen_tce
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/linen_tce/$(TOP_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/linen_tce/$(TOP_VARIANT)
TOP_CORES ?= 4

TOP_ORFS = nice $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	NUM_CORES=$(TOP_CORES) FLOW_VARIANT=$(TOP_VARIANT) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

.PHONY: top-netlist top-synth top-floorplan top-gpl top-place top-timing top-cts top-grt top-drt top-route top-eco top-eco-route top-eco-fix top-post-eco top-views top-vtswap top-refill top-regrid top-clean top-check \
        top-early

top-synth:
	$(TOP_ORFS) synth

# The synthesized netlist alone, with the slice as a black box cut from its RTL's port list,
# for the early sign-off in CI before any slice view exists.
top-netlist:
	mkdir -p $(TOP_WORK)
	sed -n '/^module tce_slice (/,/^);/p' rtl/tce_slice.sv > $(TOP_WORK)/tce_slice_ports.sv
	echo endmodule >> $(TOP_WORK)/tce_slice_ports.sv
	$(TOP_ORFS) TOP_SLICE_BLACKBOX=1 $(TOP_RESULTS)/1_2_yosys.v

top-floorplan:
	$(TOP_ORFS) floorplan

top-gpl:
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb

top-place:
	$(TOP_ORFS) place

top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/timing.tcl RUN_LOG_NAME_STEM=3_timing

top-cts: top-place
	$(TOP_ORFS) cts

# Global route and detailed route are also targets of their own, so that detailed routing can
# start again from the saved global route with another thread count.
top-route: top-grt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory top-drt

top-grt: top-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# Detailed routing writes back the guides that it patched to reach each pin's access point, so
# that the ECO's incremental routing starts from guides that match the wires. This is a trial: the
# ECO of run linen_tce_10, whose guides are the global route's own, stopped twice in its first
# pass on one scan-enable pin (DRT-1231, no access point inside the routing window), and whether
# the written-back guides avoid that is not yet known. The ECO stage's global route must not start
# from these guides (run linen_tce_15: 1,001 pins left unrouted, RSZ-0074), so with its full
# reroute it clears them first. The other arguments are the stock step's.
# TOP_DRT_END_ITER bounds the passes: at twelve threads the 64 passes take over four hours (run
# linen_tce_13 reached 27 violations after the 50th in three), and a session's run may stop sooner
# and leave the rest of the violations to the sign-off's DRC and routing checks.
# Memory bounds the thread count on a 47 GB machine: the ECO's router of run linen_tce_16 at 14
# threads grew from 33 GB to over 46 GB in its ninth pass and the kernel killed it (out of memory);
# at 12 threads run 15's ECO peaked at 36.9 GB.
TOP_DRT_END_ITER ?= 64
TOP_DRT_ARGS = -droute_end_iter $(TOP_DRT_END_ITER) -verbose 1 -drc_report_iter_step 5 -save_guide_updates

top-drt:
	$(TOP_ORFS) DETAILED_ROUTE_ARGS='$(TOP_DRT_ARGS)' do-5_2_route
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_ORFS) do-finish do-gds
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_route.tcl RUN_LOG_NAME_STEM=6_timing
	mkdir -p doc/images
	IMAGE_DB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/doc/images/linen_tce_routed.png IMAGE_ROUTING=1 \
	  QT_QPA_PLATFORM=offscreen nice openroad -no_init -exit flow/common/save_image.tcl

# ECO ON THE ROUTED TOP
# The last violations of the routed top are mended on its database, in a variant of its own that
# then goes through the final report and the GDS.
TOP_ECO_VARIANT ?= $(TOP_VARIANT)_eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/linen_tce/$(TOP_ECO_VARIANT)

# TOP_ECO_SOURCE names the stage that the ECO starts from. With the full reroute the routed wires
# are cleared anyway, so the ECO may as well start from the saved global route (5_1_grt), which
# spares one detailed route of the whole block.
TOP_ECO_SOURCE ?= 6_final

top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	for suffix in odb sdc; do cp $(TOP_RESULTS)/$(TOP_ECO_SOURCE).$$suffix $(TOP_ECO_RESULTS)/6_eco_source.$$suffix; done
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  TOP_ECO_DRC_REPORT=$(TOP_WORK)/reports/asap7/linen_tce/$(TOP_VARIANT)/5_route_drc.rpt \
	  TOP_ECO_FULL_ROUTE=$(TOP_ECO_FULL_ROUTE)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory top-eco-route

# Detailed routing of the ECO and what follows it, from the ECO's saved global route. By default
# the repaired block is routed again in full (eco_route.tcl says why); TOP_ECO_FULL_ROUTE=0 routes
# only the changed nets.
TOP_ECO_FULL_ROUTE ?= 1

top-eco-route:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) TOP_ECO_FULL_ROUTE=$(TOP_ECO_FULL_ROUTE) TOP_DRT_END_ITER=$(TOP_DRT_END_ITER) \
	  run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/vt_swap.tcl RUN_LOG_NAME_STEM=6_vt_swap
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) REPORT_SDC=6_1_fill.sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/report_route.tcl RUN_LOG_NAME_STEM=6_timing
	IMAGE_DB=$(TOP_ECO_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/doc/images/linen_tce_routed.png IMAGE_ROUTING=1 \
	  QT_QPA_PLATFORM=offscreen nice openroad -no_init -exit flow/common/save_image.tcl

# The nets that the ECO's router left in violation, routed again on its finished database
# (route_fix.tcl), and what follows the routing as in top-eco-route.
top-eco-fix:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) TOP_DRT_END_ITER=$(TOP_DRT_END_ITER) \
	  run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/route_fix.tcl RUN_LOG_NAME_STEM=6_route_fix
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/vt_swap.tcl RUN_LOG_NAME_STEM=6_vt_swap
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) REPORT_SDC=6_1_fill.sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/report_route.tcl RUN_LOG_NAME_STEM=6_timing
	IMAGE_DB=$(TOP_ECO_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/doc/images/linen_tce_routed.png IMAGE_ROUTING=1 \
	  QT_QPA_PLATFORM=offscreen nice openroad -no_init -exit flow/common/save_image.tcl

# ECO ON A ROUTED VARIANT
# The last misses of a routed variant (TOP_POST_SOURCE, the ECO's by default) are mended by cells
# of their own, and only the nets that those touch and the nets that its router left in violation
# are routed again (eco_post.tcl), in a variant of its own (TOP_POST_VARIANT), which then goes
# through the final report, the LVT swap, the GDS and the routed report as in top-eco-route.
TOP_POST_SOURCE ?= $(TOP_ECO_VARIANT)
TOP_POST_VARIANT ?= $(TOP_POST_SOURCE)_post
TOP_POST_RESULTS = $(TOP_WORK)/results/asap7/linen_tce/$(TOP_POST_VARIANT)
TOP_POST_FROM = $(TOP_WORK)/results/asap7/linen_tce/$(TOP_POST_SOURCE)
# Flat timing's lists of hold endpoints out of the slices (from_slice_hold.tsv of its FF runs),
# for a round that also mends the hold that only flat timing sees (eco_flat_hold.tcl); empty, the
# round does not read them.
TOP_POST_FLAT_HOLD ?=

top-post-eco:
	mkdir -p $(TOP_POST_RESULTS)
	for suffix in odb spef; do cp $(TOP_POST_FROM)/6_final.$$suffix $(TOP_POST_RESULTS)/6_post_source.$$suffix; done
	cp $(TOP_POST_FROM)/6_1_fill.sdc $(TOP_POST_RESULTS)/6_post_source.sdc
	cp $(TOP_POST_FROM)/1_2_yosys.v $(TOP_POST_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_POST_VARIANT) TOP_DRT_END_ITER=$(TOP_DRT_END_ITER) \
	  TOP_POST_DRC_REPORT=$(TOP_WORK)/reports/asap7/linen_tce/$(TOP_POST_SOURCE)/6_eco_drc.rpt \
	  TOP_POST_FLAT_HOLD='$(TOP_POST_FLAT_HOLD)' \
	  run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/eco_post.tcl RUN_LOG_NAME_STEM=6_post_eco
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_POST_VARIANT) do-6_report
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_POST_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/vt_swap.tcl RUN_LOG_NAME_STEM=6_vt_swap
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_POST_VARIANT) do-gds
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_POST_VARIANT) REPORT_SDC=6_1_fill.sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/report_route.tcl RUN_LOG_NAME_STEM=6_timing
	IMAGE_DB=$(TOP_POST_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/doc/images/linen_tce_routed.png IMAGE_ROUTING=1 \
	  QT_QPA_PLATFORM=offscreen nice openroad -no_init -exit flow/common/save_image.tcl

# HAND-OFF VIEWS
# The routed top's LEF abstract and its timing view at SS, FF and TT (views.tcl), from the final
# database of a finished variant (the post-route round's by default), each corner in a session
# of its own. The GDS, netlist, SPEF and SDC are the variant's own 6_final files.
TOP_VIEWS_VARIANT ?= $(TOP_VARIANT)_post

top-views:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_VIEWS_VARIANT) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/views.tcl RUN_LOG_NAME_STEM=7_views_slow
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_VIEWS_VARIANT) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/views.tcl RUN_LOG_NAME_STEM=7_views_fast
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_VIEWS_VARIANT) CORNERS=typical run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/views.tcl RUN_LOG_NAME_STEM=7_views_typical

# The fill under the via-column keep-outs (fill.tcl) on a variant finished before it, as a copy:
# the post-route round's database by default.
TOP_REFILL_SOURCE ?= $(TOP_VARIANT)_post
TOP_REFILL_VARIANT ?= $(TOP_VARIANT)_fill
TOP_REFILL_RESULTS = $(TOP_WORK)/results/asap7/linen_tce/$(TOP_REFILL_VARIANT)

top-refill:
	mkdir -p $(TOP_REFILL_RESULTS)
	for name in 6_final.odb 6_final.spef 6_final.v 6_1_fill.sdc 1_2_yosys.v; do \
	  cp $(TOP_WORK)/results/asap7/linen_tce/$(TOP_REFILL_SOURCE)/$$name $(TOP_REFILL_RESULTS)/; \
	done
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_REFILL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/refill.tcl RUN_LOG_NAME_STEM=6_refill
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_REFILL_VARIANT) do-gds

# The LVT swap of drivers near their slew limit alone, on the ECO's final database: no wire moves,
# and the GDS is streamed again.
top-vtswap:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/vt_swap.tcl RUN_LOG_NAME_STEM=6_vt_swap
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds

# A change to the grid above M7 alone, on the final database of a variant (the ECO's by default):
# no signal is rerouted, and the GDS is streamed again.
TOP_REGRID_VARIANT ?= $(TOP_ECO_VARIANT)

top-regrid:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_REGRID_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/linen_tce/regrid.tcl RUN_LOG_NAME_STEM=6_regrid
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_REGRID_VARIANT) do-gds
	IMAGE_DB=$(TOP_WORK)/results/asap7/linen_tce/$(TOP_REGRID_VARIANT)/6_final.odb IMAGE_PNG=$(CURDIR)/doc/images/linen_tce_routed.png \
	  IMAGE_ROUTING=1 QT_QPA_PLATFORM=offscreen nice openroad -no_init -exit flow/common/save_image.tcl

top-check:
	nice openroad -no_init -exit -python flow/check_floorplan_top.py $(TOP_RESULTS)/3_place.odb

top-early:
	signoff run signoff/linen_tce.toml --early $(TOP_RESULTS)/3_place.odb

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
