# HAND-OFF VIEWS OF THE TOP
# The routed top's abstract (LEF) and its timing view at one corner (CORNERS), from a finished
# variant's database and extracted parasitics, as flow/tce_slice/views.tcl writes the slice's.
# Each corner runs in a session of its own, as for the slice. The constraints are those that the
# variant was routed with (6_1_fill.sdc, written by the ECO), with the routed tree propagated; the
# model carries the block's own clock insertion, not a source latency. Each slice inside is timed
# through its own view at the same corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
foreach clock {clk_core clk_reg} {
  utl::info FLW 1000 [format "Mean clock arrival at the registers of %s, %s: %.1f ps." \
    $clock $corner [mean_clock_arrival $clock]]
}
write_timing_model -library_name linen_tce_$corner $::env(RESULTS_DIR)/linen_tce_$corner.lib
if {![file exists $::env(RESULTS_DIR)/linen_tce_$corner.lib]} {
  utl::error FLW 1001 "No timing view written for the $corner corner."
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/linen_tce.lef
utl::info FLW 1002 "Wrote linen_tce_$corner.lib and linen_tce.lef in $::env(RESULTS_DIR)."
