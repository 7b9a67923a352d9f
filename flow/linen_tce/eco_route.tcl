source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

# DETAILED ROUTING OF THE ECO
# The nets that the ECO stage (eco.tcl) changed lost their wires there and carry global-route
# guides; every other net keeps its routing.
# Guides are kept only for the nets that the ECO changed. The routed database holds the global
# route's guides for every net, and where a pin lies in one gcell of a guide and its access points
# in another, the router puts the pin into a window that holds none of its access points and stops
# (DRT-1231 on u_dispatch/stage_data[142]/SE, twice, in the ECO of run linen_tce_10). A net that
# keeps its wires is ripped up and routed again only from those wires.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
    incr dropped
  }
}
utl::info FLW 988 "Dropped $dropped guides of nets that keep their wires."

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
