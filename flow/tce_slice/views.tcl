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

# HOLD VIEWS
# write_timing_model gives each output one clock-to-output arc, taken from the latest path to it,
# at every corner, and a Liberty view can carry only one such arc a pin (a second timing group on
# the same pin was not read as a shorter arc: OpenSTA timed the shorter of two groups at the
# longer one's delay). The top then sees a slice's outputs change later than they do and reads
# hold out of the slice too well: run linen_tce_17's routed top passed hold at FF through the view
# where flat timing of the same netlists and parasitics found -14.3 ps (TNS -845.9 ps), all of it
# out of the slices. The fast and typical views are the ones that sign-off's hold is decided at
# (hold out of the slices passed by +12.4 ps at SS in that flat run), so each output's arcs there
# are moved to its earliest path: every delay of the table shifts by the earliest path's arrival
# less the latest one's, found here without the derates, which the top applies to the arc. Setup
# at those corners then reads paths out of the slice early too; the slow view keeps the latest
# path, and flat timing times setup at FF on the netlists.
if {$corner in {fast typical}} {
  unset_timing_derate
  set shifts {}
  set spread {}
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set arrivals {}
      foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -${rf}_to $port -group_path_count 1 -unconstrained]
        if {![llength $paths]} break
        set points [get_property [lindex $paths 0] points]
        lappend arrivals [get_property [lindex $points end] arrival]
      }
      if {[llength $arrivals] != 2} continue
      set shift [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
      dict set shifts $name $rf $shift
      lappend spread $shift
    }
  }
  if {![llength $spread]} {
    utl::error FLW 943 "No path to an output port found for the $corner hold view."
  }
  set spread [lsort -real $spread]
  utl::info FLW 944 [format "%s view: %d output arcs move to their earliest path, by %.1f to %.1f ps (median %.1f ps)." \
    $corner [llength $spread] [lindex $spread 0] [lindex $spread end] [lindex $spread [expr {[llength $spread] / 2}]]]
  set channel [open $::env(RESULTS_DIR)/tce_slice_$corner.lib]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set pin ""
  set clocked 0
  set table ""
  set moved 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin_name]} {
      set pin $pin_name
      set clocked 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
    } elseif {[regexp {timing_type\s*:\s*rising_edge\s*;} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$clocked && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
      set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      if {[dict exists $shifts $pin $rf]} {
        set shift [dict get $shifts $pin $rf]
        set line "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail"
        incr moved
      }
    }
    lappend out $line
  }
  if {$moved != [llength $spread]} {
    utl::error FLW 945 "The $corner view has $moved clock-to-output tables for [llength $spread] arcs to move."
  }
  set channel [open $::env(RESULTS_DIR)/tce_slice_$corner.lib w]
  puts -nonewline $channel [join $out \n]
  close $channel
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/tce_slice.lef
