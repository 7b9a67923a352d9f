source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The port budgets count from the routed tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SLICE_VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model carries the slice's own clock insertion, not a source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set mean [mean_clock_arrival clk_core]
utl::info FLW 940 [format "Mean clock arrival at the registers, %s: %.1f ps." $corner $mean]

# The Liberty view carries only the earliest and latest register. The mean, to which the port
# budgets count and the top balances its side of the boundary, is written beside it.
set channel [open $::env(RESULTS_DIR)/tce_slice_$corner.latency w]
puts $channel [format "%.1f" $mean]
close $channel
write_timing_model -library_name tce_slice_$corner $::env(RESULTS_DIR)/tce_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/tce_slice.lef
