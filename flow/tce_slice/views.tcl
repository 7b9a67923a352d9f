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
# The top balances its side of each slice boundary to the slice's own boundary registers, those that
# capture from an input port or launch to an output port, the clock, reset and scan ports aside. In
# run tce_slice_07 they clock about 10 ps later than the mean of all registers. Their mean, with the
# same midpoint of early and late arrival as the port budgets, is written beside the mean.
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![regexp {^(clk_core|rst_core_n|scan_.*)$} [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [get_ports -filter "direction == output"] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_outputs $port }
}
set boundary_cells [concat [get_fanout -from $data_inputs -flat -only_cells -endpoints_only] \
  [get_fanin -to $data_outputs -flat -only_cells -startpoints_only]]
set boundary {}
foreach cell [lsort -unique [lmap cell $boundary_cells {get_full_name $cell}]] {
  set pin [get_pins -quiet $cell/CLK]
  if {![llength $pin]} continue
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk_core]} continue
  lappend boundary [sta::time_sta_ui [lindex [dict get $times clk_core] 1]]
}
if {![llength $boundary]} {
  utl::error FLW 941 "No boundary register found."
}
set boundary [lsort -real $boundary]
set boundary_mean [expr {[tcl::mathop::+ {*}$boundary] / [llength $boundary]}]
utl::info FLW 942 [format "Clock arrival at the %d boundary registers, %s: mean %.1f ps, %.1f to %.1f ps." \
  [llength $boundary] $corner $boundary_mean [lindex $boundary 0] [lindex $boundary end]]
set channel [open $::env(RESULTS_DIR)/tce_slice_$corner.boundary w]
puts $channel [format "%.1f" $boundary_mean]
close $channel

write_timing_model -library_name tce_slice_$corner $::env(RESULTS_DIR)/tce_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/tce_slice.lef
