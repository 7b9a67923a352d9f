source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_source.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# STARTING POINT
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
remove_fillers
global_route -start_incremental

# REPAIR ON EXTRACTED PARASITICS
# At global route, one hold endpoint at a gathered register and two slew pins in the crossbar were
# left after the last incremental route (run linen_tce_10). Slew is repaired with scan_mode free,
# as at placement.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
repair_timing_helper

# PLACEMENT
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(TOP_DIR)/spill.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# The nets of every new, resized or moved cell lose their wires, and so do the nets that the
# router left in violation.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set report [open $::env(TOP_ECO_DRC_REPORT)]
foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
  if {[string match net:* $name]} continue
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net ne "NULL"} {
    dict set changed [$net getName] $net
  }
}
close $report
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 995 "Rerouting [dict size $changed] nets."

# ROUTING
global_route -end_incremental -allow_congestion
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
