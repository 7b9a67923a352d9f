# SCAN MODE
# The flow holds scan_mode low by case analysis, so buffer_ports and repair leave its net alone,
# while sign-off checks its slew in every mode (615 ps at the reset muxes in run linen_tce_09). It
# gets a buffer beside its pin, and repair sees the net without the case.
set scan_mode_box [[lindex [[[ord::get_db_block] findBTerm scan_mode] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_mode -buffer_name scan_mode_buffer \
  -location [list [expr {[ord::dbu_to_microns [$scan_mode_box xMax]] + 2.0}] [ord::dbu_to_microns [$scan_mode_box yMin]]]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]

# SETUP REPAIR AT PLACEMENT
# The flow only repairs slew and load here. Setup is repaired now as well, so the placed design meets the real clock before the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
report_worst_slack -max
report_tns
