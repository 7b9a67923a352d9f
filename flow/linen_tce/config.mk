PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_DIR = $(PROJECT_DIR)/flow/linen_tce

export DESIGN_NAME = linen_tce
export DESIGN_NICKNAME = linen_tce
export WORK_HOME = $(PROJECT_DIR)/build/linen_tce

include $(PROJECT_DIR)/flow/common/asap7.mk

# SLICE VIEWS
# The slice is a hard macro here. Its RTL stays out of synthesis, and its abstract and timing views stand in.
SLICE_VIEWS ?= $(PROJECT_DIR)/build/orfs/results/asap7/tce_slice/eco
export SLICE_LEF ?= $(SLICE_VIEWS)/tce_slice.lef
export SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/tce_slice_slow.lib
export SLICE_LIB_FAST ?= $(SLICE_VIEWS)/tce_slice_fast.lib
export SLICE_LIB_TYPICAL ?= $(SLICE_VIEWS)/tce_slice_typical.lib
export SLICE_BOUNDARY_SLOW ?= $(SLICE_VIEWS)/tce_slice_slow.boundary
export SLICE_GDS ?= $(SLICE_VIEWS)/6_final.gds
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_GDS = $(SLICE_GDS)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_LIB_TYPICAL)

# SYNTHESIS
SLICE_RTL = $(PROJECT_DIR)/rtl/tce_slice.sv $(wildcard $(PROJECT_DIR)/rtl/tce_slice_*.sv) \
            $(PROJECT_DIR)/rtl/tce_staging_ram.sv $(PROJECT_DIR)/rtl/tce_clock_gate.sv
export VERILOG_FILES ?= $(filter-out $(SLICE_RTL),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# Where the slice has no views yet (CI synthesizes the top before any slice is routed), the
# slice is a black box cut from the port list of its RTL, which flow/linen_tce.mk writes.
ifeq ($(TOP_SLICE_BLACKBOX),1)
export VERILOG_FILES += $(WORK_HOME)/tce_slice_ports.sv
export SYNTH_BLACKBOXES = tce_slice
export ADDITIONAL_LEFS =
export ADDITIONAL_LIBS =
export ADDITIONAL_GDS =
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/linen_tce/func.sdc
export SYNTH_HDL_FRONTEND = slang

# FLOORPLAN
# Run linen_tce 06 routed a 56 um spine with 12,010 tracks of overflow over the east slices.
export TOP_SPINE_WIDTH ?= 70.0
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/stack_keepout.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PINS
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(TOP_DIR)/mouths.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/repair.tcl
# Global placement lets a few cells drawn to the east pins spill over the slices' edges, and repair puts
# buffers of long nets on the straight line over them. The legalizer may move them up to 120 um back:
# at 80 um a BUFx16f next to the middle east channel, which has no rows, found no site (run linen_tce_08).
export DETAIL_PLACEMENT_ARGS = -max_displacement {120 120}
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/spill.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/legalize.tcl
export TNS_END_PERCENT = 100

# SCAN
# Six chains on clk_core from scan_in[32] and one on clk_reg at scan_in[38]. The synchronizers stay plain flops.
export SCAN_CHAINS = clk_core 32 6 clk_reg 38 1
export SCAN_KEEP = *_sync/*

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, once the slices hang on their own trunk and the SDC has been
# read again against the built tree.
export PRE_CTS_TCL = $(TOP_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 5
# Hold inside a slice reads a few picoseconds worse in flat timing than at the top alone.
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
# flow/linen_tce/global_route.tcl stands in for the stock step (flow/linen_tce.mk). It shortens the
# mouth chains and repairs slew on placement parasitics first (mouth_chains.tcl), then routes once
# with -allow_congestion.

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_rc.tcl
