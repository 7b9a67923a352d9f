source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# SETUP BY THRESHOLD VOLTAGE
# The patch lengthens the token field's paths into the fill end and the pointer's escape leg,
# and its routed slack is -35.1 ps at the slow corner. Every RVT gate on a path under the margin
# is swapped to the same gate in LVT, in rounds until no path gains one. The two share footprint
# and pins, so no cell moves and no wire changes. Registers and the clock tree keep their cells.
proc lvt_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return "" }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern ${base}_ASAP7_75t_L]} { return "" }
  }
  set faster [get_lib_cells -quiet */${base}_ASAP7_75t_L]
  if {![llength $faster]} { return "" }
  return [get_name [lindex $faster 0]]
}

set margin $::env(REVISION_B_SWAP_MARGIN)
set swaps {}
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 3 -slack_max $margin]
  if {![llength $paths]} break
  set added 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set inst [get_full_name $cell]
      if {[llength [get_pins -quiet $inst/CLK]] || [dict exists $swaps $inst]} continue
      if {[string match clk* [get_full_name [get_nets -of_objects $pin]]]} continue
      set lvt [lvt_master [get_property $cell ref_name]]
      if {$lvt eq ""} continue
      dict set swaps $inst [get_property $cell ref_name]
      replace_cell $inst $lvt
      incr added
    }
  }
  utl::info FLW 1010 [format "Round %d: %d paths under %.1f ps, the worst %.1f ps; %d cells to LVT." \
    $round [llength $paths] $margin [get_property [lindex $paths 0] slack] $added]
  if {!$added} break
}
utl::info FLW 1011 "Swapped [dict size $swaps] cells to LVT."
foreach inst [lsort [dict keys $swaps]] {
  puts "  $inst [dict get $swaps $inst]"
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
set pointer [get_cells {u_zero_run/pointer[*]*}]
report_checks -path_delay max -from $pointer -to [get_cells {u_zero_run/pointer[*]* u_zero_run/field_pointer[*]*}] \
  -fields {cap slew fanout}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
