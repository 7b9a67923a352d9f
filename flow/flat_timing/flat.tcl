namespace eval ::flat {}

set ::flat::out $::env(FLAT_OUT)
set ::flat::summary [open $::flat::out/summary.tsv w]

proc ::flat::result {key value} {
  puts $::flat::summary "$key\t$value"
  flush $::flat::summary
  puts "FLAT $key $value"
}

proc ::flat::mark {step} {
  puts "FLAT step $step at [expr {[clock seconds] - $::flat::start}] s"
}
set ::flat::start [clock seconds]

proc ::flat::ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

if {[catch {

# LIBRARIES
sta::suppress_msg_id 1212
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# NETLIST
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} { error "link_design $::env(FLAT_TOP) failed" }

set ::flat::slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(FLAT_SLICE)} { lappend ::flat::slices [get_full_name $cell] }
}
::flat::result slices [llength $::flat::slices]
::flat::result instances [llength [get_cells -hierarchical *]]
if {[llength $::flat::slices] != $::env(FLAT_SLICE_COUNT)} {
  error "found [llength $::flat::slices] instances of $::env(FLAT_SLICE), expected $::env(FLAT_SLICE_COUNT)"
}

proc ::flat::slice_of {name} {
  if {[regexp {^([^/\\]+)/} $name -> head] && $head in $::flat::slices} { return $head }
  return ""
}

proc ::flat::in_slice {name} {
  expr {[::flat::slice_of $name] ne ""}
}

::flat::mark netlist

# PARASITICS
# The top's file goes first. Each slice file then joins its port nets to the top's networks.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $::flat::slices {
    if {$slice in $::env(FLAT_DROP_SPEF)} {
      puts "FLAT fault: no parasitics read for $slice"
      continue
    }
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
  # Drivers of dangling outputs (the tree's dummy loads, unused ports) have no wire to annotate.
  report_parasitic_annotation -report_unannotated > $::flat::out/annotation.rpt
  set unannotated 0
  set file [open $::flat::out/annotation.rpt]
  set listing [open $::flat::out/unannotated.txt w]
  while {[gets $file line] >= 0} {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { set pin [[sta::top_instance] find_pin $name] }
    if {$pin eq "NULL" || $pin eq ""} { error "unannotated driver $name is not in the netlist" }
    set loaded 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { set loaded 1 }
    }
    $pins finish
    if {$loaded} {
      incr unannotated
      puts $listing $name
    }
  }
  close $listing
  close $file
  ::flat::result parasitics spef
  ::flat::result unannotated $unannotated
} else {
  ::flat::result parasitics none
  ::flat::result unannotated -
}

::flat::mark parasitics

# CONSTRAINTS
foreach {name value} [concat $::env(FLAT_VARS) [list SIGNOFF_MODE $::env(FLAT_MODE) SIGNOFF_CORNER $::env(FLAT_CORNER) SIGNOFF_ROLE $::env(FLAT_ROLE)]] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# Port budgets count from the mean arrival at the spine's registers, as in the top's own sign-off,
# where each slice is a macro. Flat, the sign-off SDC procedures that the SDC sources would count the slices'
# registers as well, so its register list is narrowed each time those procedures are loaded.
proc ::flat::procedures_loaded {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} return
  if {[info commands ::clock_arrival::all_latencies] ne ""} { rename ::clock_arrival::all_latencies {} }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![::flat::in_slice [get_full_name $pin]]} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
trace add execution source leave ::flat::procedures_loaded

set here [pwd]
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) { source $sdc }
cd $here

# The staging SRAMs have a typical view only, so their arcs get 10%, as in the slice's constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

foreach label [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $label ,] clock pin
  ::flat::result reference_$clock $pin
}

foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

::flat::mark constraints

# FAULTS
# The wire's own delay is kept and the fault added to it. On a clock port the wire arc also
# carries the driving cell's delay.
foreach {slice delay} $::env(FLAT_CLOCK_DELAY) {
  set port [get_pins $slice/$::env(FLAT_CLOCK)]
  set driver {}
  set loads {}
  set pins [$port connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] && ![$pin is_top_level_port]} continue
    if {[$pin is_driver]} { set driver $pin }
    if {[$pin is_load] && [::flat::slice_of [get_full_name $pin]] eq $slice} { lappend loads $pin }
  }
  $pins finish
  if {$driver eq "" || ![llength $loads]} { error "no clock wire found into $slice" }
  foreach load $loads {
    set edges [[lindex [$load vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge from_pin] ne $driver} continue
      foreach arc [$edge timing_arcs] {
        foreach side {min max} {
          set now [sta::time_sta_ui [$edge arc_delay $arc [sta::cmd_scene] $side]]
          set_assigned_delay -net -[$arc to_edge_name] -$side -from $driver -to $load [expr {$now + $delay}]
        }
      }
    }
    $edges finish
    puts "FLAT fault: $delay ps added to the clock wire [get_full_name $driver] -> [get_full_name $load]"
  }
}

# CONSTRAINT CHECKS
# check_setup also lists endpoints that only a set_max_delay from an unclocked input reaches
# (the reset synchronizers' first stages). Each listed endpoint is counted only if no path to it
# is constrained.
check_setup -verbose > $::flat::out/check_setup.rpt
set file [open $::flat::out/check_setup.rpt]
set kind ""
set listed {}
while {[gets $file line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> what]} {
    set kind [expr {[string match "*unconstrained endpoint*" $what] ? "endpoint"
                    : [string match "*no clock*" $what] ? "unclocked" : "other"}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $kind $name
  }
}
close $file
set unconstrained {}
foreach name [expr {[dict exists $listed endpoint] ? [dict get $listed endpoint] : {}}] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { set pin [[sta::top_instance] find_pin $name] }
  set timed 0
  foreach end [find_timing_paths -to $pin -path_delay max] {
    if {![$end is_unconstrained]} { set timed 1 }
  }
  if {!$timed} { lappend unconstrained $name }
}
::flat::result unconstrained [llength $unconstrained]
::flat::result unconstrained_first [expr {[llength $unconstrained] ? [lindex $unconstrained 0] : "-"}]
::flat::result unclocked [expr {[dict exists $listed unclocked] ? [llength [dict get $listed unclocked]] : 0}]
::flat::mark checks

# WHOLE DESIGN
::flat::result setup_wns [::flat::ps [sta::worst_slack_cmd max]]
::flat::result setup_tns [::flat::ps [sta::total_negative_slack_cmd max]]
::flat::result hold_wns [::flat::ps [sta::worst_slack_cmd min]]
::flat::result hold_tns [::flat::ps [sta::total_negative_slack_cmd min]]

::flat::mark slack

# CLOCK ARRIVALS
# Each register's arrival is the midpoint of its early and late arrival, as for the port budgets.
proc ::flat::arrival {pin} {
  if {![dict exists $::flat::arrivals $pin]} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set times {}
    if {$edge ne ""} {
      dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
        dict set times $clock [lindex [dict values $corners] 0]
      }
    }
    dict set ::flat::arrivals $pin $times
  }
  return [dict get $::flat::arrivals $pin]
}
set ::flat::arrivals {}

proc ::flat::launch_clock_pin {end} {
  set start [[[$end path] start_path] pin]
  set found ""
  set edges [[lindex [$start vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} { set found [$edge from_pin] }
  }
  $edges finish
  return $found
}

set spine {}
set inside {}
dict for {clock pins} [::clock_arrival::all_latencies {fakeram_256x64}] {
  if {$clock ne $::env(FLAT_CLOCK)} continue
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    if {[::flat::in_slice [get_full_name $pin]]} { lappend inside $time } else { lappend spine $time }
  }
}
foreach {side times} [list spine $spine slice $inside] {
  if {![llength $times]} { error "no $side register is clocked by $::env(FLAT_CLOCK)" }
  set times [lsort -real $times]
  ::flat::result ${side}_registers [llength $times]
  ::flat::result ${side}_insertion_min [format %.1f [lindex $times 0]]
  ::flat::result ${side}_insertion_mean [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  ::flat::result ${side}_insertion_max [format %.1f [lindex $times end]]
}

::flat::mark arrivals

# BOUNDARY PATHS
# Every slice port but the clock. Paths are taken through the ports' hierarchical pins, one
# worst path to each endpoint.
set into {}
set from {}
foreach slice $::flat::slices {
  foreach pin [get_pins $slice/*] {
    if {[$pin port_name] eq $::env(FLAT_CLOCK)} continue
    if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend from $pin }
  }
}
::flat::result boundary_pins [expr {[llength $into] + [llength $from]}]

set ::flat::worst_skew {0 - -}
# Each register pair across a slice boundary over the skew limit, once, in boundary_skew.tsv.
set ::flat::skewed {}
foreach {name pins} [list into_slice $into from_slice $from] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    set negative 0.0
    set registered 0
    # The endpoints of hold paths out of the slices under 20 ps, with their slack, for the top's
    # post-route ECO (flow/linen_tce/eco_flat_hold.tcl).
    set listing [expr {$name eq "from_slice" && $check eq "hold" ? [open $::flat::out/from_slice_hold.tsv w] : ""}]
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set negative [expr {$negative + $slack}] }
      if {$listing ne "" && $slack < 20.0} {
        puts $listing "[get_full_name [get_property $end endpoint]]\t[format %.1f $slack]"
      }
      if {![$end is_check]} continue

      # SKEW
      set launch [::flat::launch_clock_pin $end]
      if {$launch eq ""} continue
      set capture [[$end target_clk_path] pin]
      set clock [sta::get_name [$end target_clk]]
      set early [::flat::arrival $launch]
      set late [::flat::arrival $capture]
      if {![dict exists $early $clock] || ![dict exists $late $clock]} continue
      incr registered
      set skew [sta::time_sta_ui [expr {[dict get $early $clock] - [dict get $late $clock]}]]
      if {abs($skew) > abs([lindex $::flat::worst_skew 0])} {
        set ::flat::worst_skew [list $skew [get_full_name $launch] [get_full_name $capture]]
      }
      if {abs($skew) > $::env(FLAT_SKEW_LIMIT)} {
        dict set ::flat::skewed "[get_full_name $launch]\t[get_full_name $capture]" $skew
      }
    }
    if {$listing ne ""} { close $listing }
    ::flat::result ${name}_${check}_paths [llength $ends]
    ::flat::result ${name}_${check}_wns [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    ::flat::result ${name}_${check}_tns [format %.1f $negative]
    ::flat::result ${name}_${check}_register_pairs $registered
  }
}
set listing [open $::flat::out/boundary_skew.tsv w]
dict for {pair skew} $::flat::skewed {
  puts $listing "$pair\t[format %.1f $skew]"
}
close $listing
::flat::result boundary_skew_pairs_over [dict size $::flat::skewed]
lassign $::flat::worst_skew skew launch capture
::flat::result boundary_skew [format %.1f $skew]
::flat::result boundary_skew_launch $launch
::flat::result boundary_skew_capture $capture

::flat::mark boundary

# REPORTS
set report $::flat::out/paths.rpt
set fields {slew cap fanout input_pin}
close [open $report w]
proc ::flat::heading {report text} {
  set file [open $report a]
  puts $file "\n#### $text\n"
  close $file
}
foreach {delay text} {max setup min hold} {
  ::flat::heading $report "Worst $text paths"
  report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded -fields $fields -digits 1 >> $report
}
foreach {name pins} [list "into the slices" $into "out of the slices" $from] {
  foreach {delay text} {max setup min hold} {
    ::flat::heading $report "Worst $text paths $name"
    report_checks -through $pins -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields $fields -digits 1 >> $report
  }
}
foreach {delay text} {max setup min hold} {
  ::flat::heading $report "Worst $text endpoints"
  report_checks -path_delay $delay -group_path_count 200 -format end >> $report
}
::flat::mark reports
::flat::result done 1

} message]} {
  puts [expr {[string match "Error*" $message] ? $message : "Error: $message"}]
  puts $::errorInfo
  exit 1
}
close $::flat::summary
exit 0
