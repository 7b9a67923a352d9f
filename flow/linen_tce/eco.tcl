source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
set block [ord::get_db_block]
# The stock steps set the platform's and the project's unusable cells each time, and a step of the
# project's own must too: without it the ECO of run linen_tce_10 repaired with 262 HB4xp67 hold
# buffers and 59 HB1xp67 wire buffers, which sign-off then found over their slew and load limits.
set_dont_use $::env(DONT_USE_CELLS)

# SUPPLY GRID
# The grid above M7 is built again from pdn.tcl; what lies below must not change. This comes
# before the parasitics are read: after the rebuild, timing with the parasitics read first gave
# setup +138.3 ps and hold -84.0 ps against -49.0 and -19.5 ps on the same database.
# With the full reroute (TOP_ECO_FULL_ROUTE, the default) every signal wire is cleared below, so
# the grid up to M7 may change as well.
set full_route [expr {![info exists ::env(TOP_ECO_FULL_ROUTE)] || $::env(TOP_ECO_FULL_ROUTE)}]
set grid_lower_may_change $full_route
source $::env(TOP_DIR)/grid_rebuild.tcl

# PARASITICS
# The resizer estimates every net that it changes from the source of the parasitics in use; with
# the routed SPEF read, that source is none and it fell back to wire-load models (EST-0027), so the
# ECO of run linen_tce_10 sized wire buffers for wires that it did not see: sign-off then found
# 1.055 ns of slew on one of them. Timing and repair here use global-route parasitics throughout
# (reading the SPEF after them stops the resizer with EST-0104). On that run's ECO database they
# gave 1.024 ns on that pin against 1.055 ns from the SPEF, and -115.2 ps of setup slack against
# -181.7 ps. The fillers go first: removing cells after the estimate leaves it stale, and the
# resizer then stops with EST-0104.
#
# When the block is then routed again in full (TOP_ECO_FULL_ROUTE, the default), every signal
# wire and guide is cleared first, so that this global route is made from scratch. On the routed
# database of run linen_tce_15, whose detailed routing wrote its patched guides back, the global
# route here kept the stored guides: the estimate warned 1,001 times that a route missed a pin
# (EST-0026) and the first repair_design stopped with RSZ-0074. With the wires and guides cleared,
# the same database routed in full with no such warning (setup -33.2 ps, hold -0.62 ps). Clearing
# only the guides is not enough: the global route then routed no net.
remove_fillers
if {$full_route} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  utl::info FLW 975 "Cleared the wires and guides of $cleared nets for a global route from scratch."
}
# OUTPUT PORT BUFFERS
# Scan stitching ends each chain on its last flop's output net, and where that flop also drives
# logic the port shares the net. In run linen_tce_15 the placement's wire buffers took five such
# ports apart from their flops, but scan_out[32] and scan_out[33] stayed on the QN nets of
# u_passthrough/tex_out[103] and u_dispatch/dis_data[982], which sign-off's port_buffers item
# refused. Every output port whose net has another load, or whose driver is not a buffer, gets a
# buffer of its own, first at its driver's place (the port's mouth channel may hold no rows), and
# legalized with the ECO's other cells: the buffer drives the port's net alone, and the old driver
# and loads move to a new net. This comes before the first global route, since cells made after
# the resizer's estimate leave it stale (EST-0104, seen in a first trial on run linen_tce_16).
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
set port_buffer_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set driver ""
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend others $iterm
    }
  }
  if {$driver eq ""} continue
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $driver_master]} continue
  if {![llength $others] && [string match BUF* $driver_master]} continue
  set name port_buffer_$port_buffers
  set inst [odb::dbInst_create $block $buffer_master $name]
  set input [odb::dbNet_create $block ${name}_in]
  foreach iterm [concat [list $driver] $others] {
    $iterm disconnect
    $iterm connect $input
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[[$driver getInst] getLocation]
  $inst setPlacementStatus PLACED
  utl::info FLW 977 "[$bterm getName]: driven by [[$driver getInst] getName] with [llength $others] other loads, gets $name."
  lappend port_buffer_names $name
  incr port_buffers
}
global_connect
# The port buffers are legalized at once, every other cell held where it stands: the legalizer's
# check further on stops at an overlap (DPL-0033 in a second trial on run linen_tce_16).
if {$port_buffers} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $port_buffer_names} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

global_route -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# STARTING POINT
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
# The port buffers are new and still to be legalized.
foreach name $port_buffer_names {
  dict unset before $name
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental -allow_congestion
# The resizer legalizes each buffer that it inserts, and the legalizer stops with a floating point
# exception (in pointOffMacro) unless its grid is built: check_placement builds it.
check_placement
estimate_parasitics -global_routing

# HOLD OUT OF THE SLICES
# The slice's fast timing view carries one clock-to-output arc a pin, from its longest path, so
# the top sees a slice's outputs change later than they do. On run linen_tce_15's routed database
# the top timed u_slice_2/wr_addr[5] into g_ports[2].u_port/word_addr[5] at FF with +3.7 ps of
# hold slack, where flat timing of the same database found -13.8 ps: the view's arc was 222.0 ps
# from the slice's clock pin, the flat path 204.0 ps. Flat timing found 1,437 ps of hold TNS on
# the paths out of the slices, which the top's own timing did not see. The top registers that
# capture from a slice output can get TOP_ECO_SLICE_HOLD_GAP more hold uncertainty than the
# clock's own during the repair, and the constraints lose it again before they are written.
# With 20 ps, on run linen_tce_16's global route, 2,088 endpoints missed hold; the repair fixed
# most of them with about 1,500 buffers and then went on adding buffers on
# g_ports[0].u_port/word_data[127] with no gain (2,503 buffers in 55 minutes), and was stopped.
# The gap is therefore off (0) until the repair is bounded; the variable sets it for a trial.
set slice_hold_gap [expr {[info exists ::env(TOP_ECO_SLICE_HOLD_GAP)] ? $::env(TOP_ECO_SLICE_HOLD_GAP) : 0.0}]
set sdc_channel [open $::env(SDC_FILE)]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {![regexp {set_clock_uncertainty -hold (\S+) \[all_clocks\]} $sdc_text -> clock_hold_uncertainty]} {
  utl::error FLW 980 "No clock hold uncertainty found in $::env(SDC_FILE)."
}
set slice_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tce_slice"} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if {![string match scan_* [get_property $pin lib_pin_name]]} { lappend slice_outputs $pin }
  }
}
set slice_capture_pins {}
foreach cell [get_fanout -from $slice_outputs -flat -only_cells -endpoints_only] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock_pin]} { lappend slice_capture_pins $clock_pin }
}
if {![llength $slice_capture_pins]} {
  utl::error FLW 978 "No top register captures from a slice output."
}
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $slice_hold_gap}] $slice_capture_pins
utl::info FLW 979 [format "%d registers capture from %d slice outputs; their hold uncertainty is %.1f ps during the repair." \
  [llength $slice_capture_pins] [llength $slice_outputs] [expr {$clock_hold_uncertainty + $slice_hold_gap}]]

# REPAIR ON GLOBAL-ROUTE PARASITICS
# At global route, one hold endpoint at a gathered register and two slew pins in the crossbar were
# left after the last incremental route (run linen_tce_10). Slew is repaired with scan_mode free,
# as at placement. The margin is 25%: on run linen_tce_10's routed database the global-route
# estimate put 14 pins within 10% of the slew limit where the SPEF with the same margin put 102.
# Run linen_tce_16's ECO still left 104 slew pins at sign-off (SS), 94 of them on one net: a
# BUFx24 that this repair put in front of 142 scan-enable pins of g_mouths[2].gathered_word,
# whose output slew of 48 ps grew to 444 ps along the routed wire. No net with up to 79 such pins
# went over. The repair therefore also bounds fanout at 64 (the bound is taken out of the
# constraints that it writes), and the slew margin is 35%: the other ten pins were 0.2 to
# 104 ps over on inputs of wire and port buffers.
set_max_fanout 64 [current_design]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 35 -cap_margin 15
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -global_routing
# Setup is repaired with TOP_ECO_SETUP_MARGIN (15 ps) instead of the flow's 5 ps: detailed routing
# of run linen_tce_15 took its global route's -41.4 ps after repair to -56.8 ps.
if {[info exists ::env(TOP_ECO_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(TOP_ECO_SETUP_MARGIN)
} else {
  set ::env(SETUP_SLACK_MARGIN) 15
}
# Hold is repaired apart from setup, with TOP_ECO_HOLD_MARGIN (3 ps). Run linen_tce_16's ECO met
# hold by +10.0 ps on its global route with the flow's 10 ps margin, and its routed database
# missed by up to 21.1 ps at FF, from the skew between leveled and unleveled leaves that run
# linen_tce_17 removes. With a 15 ps margin the hold repair of run 17's ECO met hold everywhere
# within about 450 passes (1,737 endpoints under the margin at the start), then went on past
# 1,000 passes on one slice-output register, g_ports[0].u_port/word_data[127] at +4.0 ps,
# adding buffers with no gain; neither -max_iterations nor -max_passes 500 ended it, and it was
# stopped three times. A margin under that register's slack lets the repair end.
if {[info exists ::env(TOP_ECO_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(TOP_ECO_HOLD_MARGIN)
} else {
  set ::env(HOLD_SLACK_MARGIN) 3
}
repair_timing_helper -setup
# SCAN INPUTS WITH A HOLD MISS
# The resizer buffers a hold miss at the driver, so a scan input that shares its driver with
# functional loads on setup-critical paths cannot be mended: at run linen_tce_17's global route
# u_crossbar/g_mouths[2].gathered_word[20]/SI, fed straight from the QN of gathered_word[21], kept
# -11.8 ps at FF after 770 rounds of the hold repair (RSZ-0064), its launch and capture leaves
# 75.4 ps apart at FF. Each scan input under the hold margin that shares its net gets a buffer of
# its own in front of it before the hold repair. (Run 17's ECO saw this pin at -0.0 ps on its
# first global route, and the repair's margin takes in pins under it too.)
# The resizer's buffer insertion legalizes each new buffer through the detailed placer, which
# stops with a floating point exception when nothing has set it up yet; a placement check does
# (its report on the unlegalized repair buffers is not read here).
catch {check_placement}
set scan_hold 0
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ne "SI"} continue
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 2} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scan_hold_$scan_hold
  utl::info FLW 953 [format "%s: hold %.1f ps, gets scan_hold_%d." [get_full_name $pin] \
    [get_property $path slack] $scan_hold]
  incr scan_hold
}
repair_timing_helper -hold
# Timing repair left three slew pins (331 ps at most, against 320) on buffers that drive a
# dispatch bit to two slices (run linen_tce_10's ECO), so slew is repaired once more.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 35 -cap_margin 15
set_case_analysis 0 [get_ports scan_mode]
# A repeater goes midway between driver and loads. Where that point lies over a slice, the wire
# runs around the slice along a channel and the spine, so the repeater goes to the corner of that
# L-shaped way that lies off the slices instead (the mouth), or nowhere if both corners lie over
# slices. In run linen_tce_19's ECO a BUFx24 in the east channel 3 drove a BUFx16f 107 um north of
# the mouth in the spine (wire18526/A, 1,542.8 ps of slew on global-route parasitics, setup
# -569.2 ps), whose midpoint lay over slice 5.
proc off_slice_point {x0 y0 x1 y1} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tce_slice"} { lappend slices [$inst getBBox] }
  }
  set over {{x y slices} {
    foreach box $slices {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
  }}
  set xm [expr {($x0 + $x1) / 2.0}]
  set ym [expr {($y0 + $y1) / 2.0}]
  if {![apply $over $xm $ym $slices]} { return [list $xm $ym] }
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    if {![apply $over {*}$corner $slices]} { return $corner }
  }
  return {}
}

# LONG WIRES NEAR THE SLEW LIMIT
# Two crossbar nets, each a BUFx16f at (305, 141) um driving one AOI21 250 um away, kept 455 ps of
# slew at their load at the global route of run linen_tce_17 after every repair, as they did at
# run 16's sign-off (417 and 424 ps): the resizer's wire buffering goes by its own wire estimate,
# under which one driver carries the wire. And the routed wires come out longer than the global
# route's: run 17's ECO, with this step at the 320 ps limit and 100 um, left 11 pins over the
# limit at sign-off, each the one load of a wire of 129 to 240 um (wire6008/A, 137 um from its
# tex_in port, at 348.4 ps), which its first post-route round mended with a repeater each. A load
# pin over TOP_ECO_LONG_WIRE_SLEW (240 ps, a quarter under the limit, at SS on global-route
# parasitics), alone on its net and 60 um or more from its driver (the bound of those rounds; an
# input port counts as its net's driver), gets a repeater midway.
set long_wire_slew [expr {[info exists ::env(TOP_ECO_LONG_WIRE_SLEW)] ? $::env(TOP_ECO_LONG_WIRE_SLEW) : 240.0}]
unset_case_analysis [get_ports scan_mode]
set_max_transition $long_wire_slew [current_design]
report_check_types -max_slew -violators -max_count 100000 > $::env(REPORTS_DIR)/6_eco_slew.rpt
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports scan_mode]
set slew_channel [open $::env(REPORTS_DIR)/6_eco_slew.rpt]
set slew_lines [split [read $slew_channel] \n]
close $slew_channel
set repeaters 0
set dbu [$block getDbUnitsPerMicron]
set spine_west [[$block getDieArea] xMin]
set spine_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tce_slice"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [[$block getDieArea] xMin]} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
foreach line $slew_lines {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1 || [llength $drivers] + [llength $ports] != 1} continue
  # An input port's net has the port as its driver (run 17's tex_in wires).
  if {[llength $drivers]} {
    lassign [[[sta::sta_to_db_pin $drivers] getInst] getLocation] x0 y0
  } else {
    set port_box [[lindex [[$block findBTerm [get_full_name $ports]] getBPins] 0] getBBox]
    set x0 [$port_box xMin]
    set y0 [$port_box yMin]
  }
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$length < 60} continue
  # The repeater goes midway, or to the corner of the way around a slice (off_slice_point), and
  # only where that lies in the spine: a midpoint over a slice or in a west channel, which have no
  # rows, left the repair that followed in a trial on run linen_tce_18's global route routing its
  # new nets one by one for over 25 minutes.
  set point [off_slice_point $x0 $y0 $x1 $y1]
  lassign $point xm ym
  if {![llength $point] || $xm < $spine_west || $xm > $spine_east} {
    utl::warn FLW 955 [format "%s: %.0f um from its driver, but neither midway nor a corner of its way lies in the spine; left as it is." $pin_name $length]
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins $pin \
    -location [list [expr {$xm / $dbu}] [expr {$ym / $dbu}]] \
    -buffer_name slew_repeater_$repeaters
  utl::info FLW 954 [format "%s: %.0f um from its driver, gets slew_repeater_%d midway." $pin_name $length $repeaters]
  incr repeaters
}
# No repair follows the repeaters: in that trial the repair_design after three of them made its
# buffers through an incremental global route each and had not ended after 25 minutes. What the
# repeaters leave is for the post-route round.
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
unset_clock_uncertainty -hold $slice_capture_pins
report_worst_slack -min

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
# New and resized cells keep one site clear on each side, for their pin access. (This did not
# cure DRT-1231 on u_dispatch/stage_data[142]/SE in the ECO of run linen_tce_10: that cell and its
# neighbours are unchanged, and the stored guides of its scan-enable net do not reach the pin's
# access point; see the detailed routing step in linen_tce.mk.)
set padded 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
utl::info FLW 989 "$padded new or resized cells get one site of padding on each side."
source $::env(TOP_DIR)/spill.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CLOCK SINKS ON LONG LEAF WIRES
# Sign-off holds clock pins to 60 ps of slew at TT. Cells move after the tree is built (repair
# and legalization at the tree and at global route), so a few registers end far from their leaf
# buffer. Until run linen_tce_18 such a sink over 50 ps at SS got a buffer of its own here, which
# made it a leaf of its own, later than the rest: g_ports[0].u_port/word_data[58] at 78.1 ps got
# clock_sink_buffer_1 in run 17's ECO and then clocked 89.2 ps after the slice register that
# launches into it (flat timing of r17_post3), against the 20 ps budget across a slice boundary.
# The data repair never touches the clock nets now. Instead, as the post-route rounds of run 17
# did on the routed database, a clock pin over TOP_ECO_CLOCK_SLEW (50 ps at SS on global-route
# parasitics; the routed SPEF of r17_post3 read TT about 7% over SS) moves to the nearest other
# leaf driver of its clock whose pins are all at least 6 ps under that bound. Every spine leaf is
# leveled to one target (clock_branches.tcl), so a moved sink keeps its latency within the
# leveling's spread. This comes after the repair and the legalization: pins moved by the database's
# own calls leave the resizer's parasitics behind, and every later repair then stops (EST-0104, in
# two trials on run linen_tce_18's global route, even after a new global route and estimate). The
# slews are read from the last estimate, and the moved pins' nets are routed again with the rest.
set clock_slew [expr {[info exists ::env(TOP_ECO_CLOCK_SLEW)] ? $::env(TOP_ECO_CLOCK_SLEW) : 50.0}]
set leaf_drivers {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend leaf_drivers $iterm }
  }
}
if {![llength $leaf_drivers]} {
  utl::error FLW 931 "No clock leaf driver found."
}
proc leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set moved_sinks 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  set old [$iterm getNet]
  if {![string match clknet_leaf_* [$old getName]]} {
    utl::warn FLW 932 [format "%s at %.1f ps of clock slew is not on a leaf net (%s); left as it is." \
      [get_full_name $pin] $slew [$old getName]]
    continue
  }
  set old_driver ""
  foreach other [$old getITerms] { if {[$other isOutputSignal]} { set old_driver $other } }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance {}
  foreach driver $leaf_drivers {
    if {$driver eq $old_driver} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance ne {} && $distance >= $best_distance} continue
    set best $driver
    set best_distance $distance
  }
  set new [$best getNet]
  if {[leaf_slew $new] > $clock_slew - 6.0} {
    utl::warn FLW 933 [format "%s at %.1f ps: the nearest other leaf, %s, is near the bound too; left as it is." \
      [get_full_name $pin] $slew [$new getName]]
    continue
  }
  utl::info FLW 998 [format "%s at %.1f ps of clock slew moves from %s to %s, %.1f um away." [get_full_name $pin] \
    $slew [$old getName] [$new getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  $iterm disconnect
  $iterm connect $new
  incr moved_sinks
}
utl::info FLW 934 "$moved_sinks clock pins moved to another leaf."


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
# With the full reroute every net is routed again anyway, and the source may then be a global
# route with no detailed-routing report (TOP_ECO_SOURCE in linen_tce.mk).
if {!$full_route} {
  set report [open $::env(TOP_ECO_DRC_REPORT)]
  foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
    if {[string match net:* $name]} continue
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL"} {
      dict set changed [$net getName] $net
    }
  }
  close $report
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 995 "Rerouting [dict size $changed] nets."

# ROUTING
global_route -end_incremental -allow_congestion

# The repaired and globally routed database is saved here; detailed routing (eco_route.tcl) starts
# from it.
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_grt.sdc
# The repair's fanout bound is not one of the block's constraints, nor is the slew bound that the
# long-wire step set back to the library's 320 ps.
set sdc_channel [open $::env(RESULTS_DIR)/6_eco_grt.sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
set bounds [regsub -all -line {^set_max_(fanout|transition) .*\n} $sdc_text {} sdc_text]
set sdc_channel [open $::env(RESULTS_DIR)/6_eco_grt.sdc w]
puts -nonewline $sdc_channel $sdc_text
close $sdc_channel
utl::info FLW 952 "Took $bounds fanout and slew bounds out of the written constraints."
