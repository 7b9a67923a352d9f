source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# ZERO-RUN POINTER LOOP
# The pointer registers back to themselves and to their copy, field_pointer.
set pointer [get_cells {u_zero_run/pointer[*]*}]
set ends [get_cells {u_zero_run/pointer[*]* u_zero_run/field_pointer[*]*}]
report_checks -path_delay max -from $pointer -to $ends -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -from $pointer -to $ends -fields {cap slew fanout}
