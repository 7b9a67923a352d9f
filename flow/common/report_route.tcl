source $::env(SCRIPTS_DIR)/load.tcl
# An ECO variant has no 6_final.sdc: its constraints are those that the ECO wrote (6_1_fill.sdc).
load_design 6_final.odb [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "6_final.sdc"}]

# Each corner reads the extracted parasitics on its own. Read once for both, the fast corner's
# hold came out a few picoseconds off from sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# SLACK BY CORNER
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "slack %-4s %-3s worst %8.1f total %10.1f" $corner $delay $worst $total]
  }
}

# CLOCK
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  puts [format "mean clock arrival %s %.1f" $corner [mean_clock_arrival clk_core $corner]]
}
report_clock_skew -setup
report_clock_skew -hold

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
