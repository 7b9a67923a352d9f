source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(TOP_DIR)/mouth_chains.tcl

# GLOBAL ROUTE
# The stock step routes again after its power recovery without -allow_congestion, and then stops
# on any overflow that the first route left (run linen_tce_08, 220 tracks). This step routes with
# -allow_congestion throughout and hands the overflow to detailed routing.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 993 "Timing on global route parasitics, before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# REPAIR ON GLOBAL ROUTE PARASITICS
# The routed wires are longer than placement's estimate. In run linen_tce_09 the gathered
# registers' outputs to the mouth reached 343 ps of slew, hold missed by 17 ps and setup by 101 ps.
# Slew is repaired with scan_mode free, as at placement, then setup and hold with the flow's
# margins, then slew once more with a margin, since hold buffers on the scan inputs load the same
# nets (27 misses of up to 46 ps were left without that pass). The new and moved cells are
# legalized and their nets routed incrementally, again with -allow_congestion. Each global_route
# call sets the flag anew, so -start_incremental carries it too: without it the resizer's
# incremental routes stopped on the three tracks of overflow of run linen_tce_14 (GRT-0232).
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -global_routing
repair_timing_helper
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
source $::env(TOP_DIR)/spill.tcl
detailed_placement
check_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
utl::info FLW 994 "Timing on global route parasitics, after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
