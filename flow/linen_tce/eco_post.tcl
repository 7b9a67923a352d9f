set ::post_script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_post_source.odb 6_post_source.sdc
set_dont_use $::env(DONT_USE_CELLS)

# ECO ON THE ROUTED AND SIGNED-OFF DATABASE
# The last misses of a signed-off variant are mended here, each by a cell of its own, with every
# other cell and wire left as it is: the new cells are legalized with all others held, the nets
# that they touch and the nets that the router left in violation lose their wires, and those alone
# are routed again. Timing is read from the source's routed parasitics, each corner on its own as
# in the flow's routed report. The cells are made with the database's own calls and not with the
# resizer's, which needs a parasitics estimate that a read SPEF does not give (EST-0027, see
# eco.tcl). A net that has a new cell on it keeps its old, now partly stale, parasitics until the
# block is extracted again, and a new net has none, so each figure printed here is a guide only;
# the final report's extraction and the sign-off time the result.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_post_source.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# A buffer of the named master goes in front of the given loads of a net: its input joins the net,
# its output drives the loads (instance terminals, or the net's port) on a net of its own.
set new_cells {}
# A source that went through this stage already has cells of these names, so each new cell takes
# the first free number after its kind (post_hold, post_repeater, post_port); its name is returned.
proc add_buffer {kind master net loads x y} {
  set block [ord::get_db_block]
  if {![info exists ::next_number($kind)]} { set ::next_number($kind) 0 }
  while {[$block findInst ${kind}_$::next_number($kind)] ne "NULL" ||
         [$block findNet ${kind}_$::next_number($kind)_net] ne "NULL"} {
    incr ::next_number($kind)
  }
  set name ${kind}_$::next_number($kind)
  incr ::next_number($kind)
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $name
  return $name
}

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

proc location_of {iterm} {
  return [[$iterm getInst] getLocation]
}
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# INPUT PORTS THAT MEET LOGIC
# Sign-off's port_buffers item wants a buffer between each input port and its logic. In run
# linen_tce_17's ECO, scan_in[38] went straight to the SI pin of u_registers/surface_base[1]. An
# input port (clocks aside) with a load that is not a buffer gets a BUFx2 of its own at the port,
# which the legalizer moves to the nearest row, and the port's loads move behind it.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_reg}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set loads [$net getITerms]
  set bare 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} { set bare 1 }
  }
  if {!$bare} continue
  lassign [port_location $bterm] x y
  set name [add_buffer post_port BUFx2_ASAP7_75t_R $net $loads $x $y]
  utl::info FLW 940 "[$bterm getName] meets [llength $loads] loads with no buffer between: gets $name."
  incr port_buffers
}

# SLEW ON LONG WIRES
# Run linen_tce_17's ECO left 11 pins over the 320 ps slew limit at SS in sign-off, each the one
# load of a wire over 130 um long: seven wire buffers 137 um from the tex_in ports that drive them
# (348.4 ps at most), three crossbar wires from a BUFx16f 240 um away, and one register D pin 154
# um from its BUFx5. The resizer's wire buffering had left them under the limit by its estimate. A
# pin within TOP_POST_SLEW_MARGIN (6%) of the limit on the routed parasitics at the slow corner,
# with scan_mode free as at every repair, that is the one load of its net, gets a repeater midway
# between it and its driver (the port for a port's net).
set slew_limit 320.0
set slew_margin [expr {[info exists ::env(TOP_POST_SLEW_MARGIN)] ? $::env(TOP_POST_SLEW_MARGIN) : 6.0}]
unset_case_analysis [get_ports scan_mode]
set_max_transition [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}] [current_design]
set channel [file tempfile report_path]
close $channel
report_check_types -max_slew -violators -max_count 100000 > $report_path
set channel [open $report_path]
set slew_lines [split [read $channel] \n]
close $channel
file delete $report_path
set_max_transition $slew_limit [current_design]
set_case_analysis 0 [get_ports scan_mode]
set repeaters 0
# The pins over the margin, by net.
set over {}
foreach line $slew_lines {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} {
    utl::warn FLW 941 "Slew pin $name is not a cell input; left as it is."
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net_name [[$iterm getNet] getName]
  if {![dict exists $over $net_name] || $iterm ni [dict get $over $net_name]} {
    dict lappend over $net_name $iterm
  }
}
# A net whose pins over the margin are all on standard cells and stand together, on a net of several
# loads, is handled the same way: the second round of run linen_tce_17 (r17_post2), whose router
# took the nets of the cells that it moved off the via stacks on long ways, left a BUFx5 with four
# loads 100 um away on 53 fF, three of its loads over the limit and its setup path -39.5 ps in the
# flow's routed timing. Those loads move behind one repeater midway between the driver and their
# centre. Slice pins on a shared net are left as they are: sign-off has not found them over.
dict for {net_name iterms} $over {
  set net [[lindex $iterms 0] getNet]
  set names {}
  foreach iterm $iterms { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other } else { incr loads }
  }
  set ports [$net getBTerms]
  if {$driver eq "" && [llength $ports] != 1} {
    utl::warn FLW 942 "Slew pins [join $names {, }] are on a net with no single driver; left as they are."
    continue
  }
  if {$loads > 1} {
    set on_blocks 0
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] isBlock]} { set on_blocks 1 }
    }
    if {$on_blocks} {
      utl::warn FLW 942 "Slew pins [join $names {, }] share their net $net_name with [expr {$loads - [llength $iterms]}] other loads and include slice pins; left as they are."
      continue
    }
  }
  lassign [expr {$driver eq "" ? [port_location [lindex $ports 0]] : [location_of $driver]}] x0 y0
  set x1 0.0
  set y1 0.0
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    set x1 [expr {$x1 + double($x) / [llength $iterms]}]
    set y1 [expr {$y1 + double($y) / [llength $iterms]}]
  }
  set spread 0.0
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    set spread [expr {max($spread, (abs($x - $x1) + abs($y - $y1)) / double($dbu))}]
  }
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  # Loads on both sides of the driver (r17_post2: u_crossbar/_7082_/A 110 um east of its driver,
  # a scan input 7 um west, both over on one 56 fF net): the far ones alone take the repeater, and
  # the near ones gain from the shorter net.
  if {$spread > $length / 4.0} {
    set far {}
    foreach iterm $iterms {
      lassign [location_of $iterm] x y
      if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) >= 60} { lappend far $iterm }
    }
    if {[llength $far] && [llength $far] < [llength $iterms]} {
      set iterms $far
      set names {}
      foreach iterm $iterms { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
      set x1 0.0
      set y1 0.0
      foreach iterm $iterms {
        lassign [location_of $iterm] x y
        set x1 [expr {$x1 + double($x) / [llength $iterms]}]
        set y1 [expr {$y1 + double($y) / [llength $iterms]}]
      }
      set spread 0.0
      foreach iterm $iterms {
        lassign [location_of $iterm] x y
        set spread [expr {max($spread, (abs($x - $x1) + abs($y - $y1)) / double($dbu))}]
      }
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
  }
  # Loads that stand apart take their repeater nearer to them, as far from their centre as they
  # spread, where that still leaves half the way behind it: in run linen_tce_19's ECO four
  # crossbar pins 118 um from their driver and 35 um apart were left at 397 ps by the rule of
  # midway only.
  set share 0.5
  if {$spread > $length / 4.0 && $spread <= 40.0 && $length >= 60} {
    set share [expr {max(0.5, 1.0 - $spread / $length)}]
  } elseif {$length < 60 || $spread > $length / 4.0} {
    utl::warn FLW 943 [format "Slew pins %s are %.0f um from their driver, %.0f um apart; left as they are." \
      [join $names {, }] $length $spread]
    continue
  }
  set point [off_slice_point $x0 $y0 [expr {$x0 + 2.0 * $share * ($x1 - $x0)}] [expr {$y0 + 2.0 * $share * ($y1 - $y0)}]]
  if {![llength $point]} {
    utl::warn FLW 939 [format "Slew pins %s: midway and both corners of the way from their driver lie over slices; left as they are." \
      [join $names {, }]]
    continue
  }
  set repeater [add_buffer post_repeater BUFx4_ASAP7_75t_R $net $iterms {*}$point]
  utl::info FLW 944 [format "%s: %.0f um from their driver on %s, get %s midway." [join $names {, }] $length \
    $net_name $repeater]
  incr repeaters
}

# CLOCK SINKS OVER THE SLEW LIMIT
# Sign-off holds clock pins to 60 ps of slew at TT. The third round of run linen_tce_17
# (r17_post3) left 10 pins at up to 63.8 ps there, all on clknet_leaf_215_clk_core: a BUFx24 at
# (185, 150) um with 26 sinks spread over 33 um of the spine's height, the ten at its far end the
# gathered-word registers that the second round had moved off the via stacks, 12 to 16 um
# from it; another leaf BUFx24 (clkbuf_leaf_216) stands among them with 28 sinks on 5.8 fF of wire.
# Every spine leaf is leveled to one target (clock_branches.tcl), so a sink that moves to another
# leaf keeps its latency to within the leveling's spread. A clock pin over TOP_POST_CLOCK_SLEW (56
# ps at SS, the flow's corner, where TT's 60 ps read 63 to 67) moves to the nearest other leaf
# driver of its clock whose pins are all under that bound, and both leaf nets are routed again.
set clock_slew [expr {[info exists ::env(TOP_POST_CLOCK_SLEW)] ? $::env(TOP_POST_CLOCK_SLEW) : 56.0}]
set leaf_drivers {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend leaf_drivers $iterm }
  }
}
# The leaf nets' names are plain (clknet_leaf_N_clk_*), so the timer finds them by name.
proc leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set moved_sinks {}
set sink_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  set old [$iterm getNet]
  if {![string match clknet_leaf_* [$old getName]]} continue
  set old_driver ""
  foreach other [$old getITerms] { if {[$other isOutputSignal]} { set old_driver $other } }
  lassign [location_of $iterm] x y
  set best ""
  set best_distance {}
  foreach driver $leaf_drivers {
    if {$driver eq $old_driver} continue
    lassign [location_of $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance ne {} && $distance >= $best_distance} continue
    set best $driver
    set best_distance $distance
  }
  if {$best eq ""} continue
  set new [$best getNet]
  if {[leaf_slew $new] > $clock_slew - 6.0} {
    utl::warn FLW 933 [format "%s at %.1f ps: the nearest other leaf, %s, is near the bound too; left as it is." \
      [get_full_name $pin] [get_property $pin slew_max] [$new getName]]
    continue
  }
  utl::info FLW 934 [format "%s at %.1f ps of clock slew moves from %s to %s, %.1f um away." [get_full_name $pin] \
    [get_property $pin slew_max] [$old getName] [$new getName] [expr {double($best_distance) / $dbu}]]
  $iterm disconnect
  $iterm connect $new
  lappend moved_sinks [get_full_name $pin]
  dict set sink_nets [$old getName] $old
  dict set sink_nets [$new getName] $new
}
utl::info FLW 935 "[llength $moved_sinks] clock pins moved to another leaf."

# HOLD
# Run linen_tce_17's ECO missed hold at FF in sign-off on 33 endpoints (-13.3 ps at worst), all
# behind input ports: scan_in[34] into u_dispatch/dis_data[702] SI, and in_data ports into
# u_ingress/beat_data; its routed report in the flow put them 5 ps lower still. An endpoint under
# TOP_POST_HOLD_MARGIN (3 ps) at the fast corner gets BUFx2 delay cells in front of its pin, one
# a round, at most TOP_POST_HOLD_CELLS (4), as long as its setup slack at the slow corner stays
# over TOP_POST_SETUP_FLOOR (30 ps) before each.
set hold_margin [expr {[info exists ::env(TOP_POST_HOLD_MARGIN)] ? $::env(TOP_POST_HOLD_MARGIN) : 3.0}]
set hold_cells [expr {[info exists ::env(TOP_POST_HOLD_CELLS)] ? $::env(TOP_POST_HOLD_CELLS) : 4}]
set setup_floor [expr {[info exists ::env(TOP_POST_SETUP_FLOOR)] ? $::env(TOP_POST_SETUP_FLOOR) : 30.0}]
set delays 0
set held_back {}
# Each search of the timer ends the paths of the one before, so a round first takes every
# endpoint's name and slack, and a final check reads them again.
proc hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $misses
}
proc setup_slack {name} {
  set paths [find_timing_paths -path_delay max -scenes slow -to [get_pins $name] -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
for {set round 0} {$round < $hold_cells} {incr round} {
  set added 0
  foreach miss [hold_misses $hold_margin] {
    lassign $miss name hold
    if {[dict exists $held_back $name]} continue
    set setup [setup_slack $name]
    if {$setup < $setup_floor} {
      utl::warn FLW 945 [format "%s: hold %.1f ps, but setup %.1f ps leaves no room for a delay cell." \
        $name $hold $setup]
      dict set held_back $name 1
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [location_of $iterm] x y
    set cell [add_buffer post_hold BUFx2_ASAP7_75t_R [$iterm getNet] [list $iterm] $x $y]
    utl::info FLW 946 [format "Round %d: %s at hold %.1f ps, setup %.1f ps, gets %s." \
      $round $name $hold $setup $cell]
    incr delays
    incr added
  }
  if {!$added} break
}
foreach miss [hold_misses $hold_margin] {
  utl::warn FLW 947 [format "Hold left at %.1f ps on %s." [lindex $miss 1] [lindex $miss 0]]
}
if {[info exists ::env(TOP_POST_FLAT_HOLD)] && [string trim $::env(TOP_POST_FLAT_HOLD)] ne ""} {
  source [file join $::post_script_dir eco_flat_hold.tcl]
}
# ROUTING VIOLATIONS ON SUPPLY VIA STACKS
# The routers of runs linen_tce_15, 16 and 17 ended with their last violations beside slice 5's
# west edge at (187.4, 137.8) um, and a reroute of the named nets alone on run 17's ECO (this
# stage with its hold, slew and port cells) still left 7 there after 25 passes: M3 shorts and one
# spacing marker between signal wires and the M3 pads of the grid's via stacks, which stand on
# every rail under each M7 strap (0.5 um wide, 0.54 um apart, VDD at 187.19 to 187.69 um and VSS
# at 186.07 to 186.57 um there). The g_mouths[2] gathered-word registers packed under those
# stacks have pins that no M3 wire can reach between the pads. For each marker of the source's
# router report on M2 or M3 that names VDD or VSS, the column of that net's via pads through the
# marker, one row above and below it, is kept free of cells: the cells on it are moved out by the
# legalizer under a placement blockage that is taken away again after legalization, and their
# nets are routed again.
set column_windows {}
if {[info exists ::env(TOP_POST_DRC_REPORT)] && [file exists $::env(TOP_POST_DRC_REPORT)]} {
  set channel [open $::env(TOP_POST_DRC_REPORT)]
  set report_text [read $channel]
  close $channel
  set row_height [expr {round(0.27 * $dbu)}]
  foreach {all sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report_text] {
    if {$layer ni {M2 M3}} continue
    foreach supply {VDD VSS} {
      if {[lsearch -exact $sources net:$supply] < 0} continue
      set mx1 [expr {round($x1 * $dbu)}]
      set mx2 [expr {round($x2 * $dbu)}]
      set my1 [expr {round($y1 * $dbu)}]
      set my2 [expr {round($y2 * $dbu)}]
      set left {}
      set right {}
      foreach wire [[$block findNet $supply] getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia]} continue
          if {[$shape xMax] < $mx1 - 100 || [$shape xMin] > $mx2 + 100} continue
          if {[$shape yMax] < $my1 - 3 * $row_height || [$shape yMin] > $my2 + 3 * $row_height} continue
          set via [$shape getBlockVia]
          if {$via eq "NULL"} { set via [$shape getTechVia] }
          if {$via eq "NULL"} continue
          if {[[$via getBottomLayer] getName] ni {M2 M3}} continue
          set left [expr {$left eq "" ? [$shape xMin] : min($left, [$shape xMin])}]
          set right [expr {$right eq "" ? [$shape xMax] : max($right, [$shape xMax])}]
        }
      }
      if {$left eq ""} {
        utl::warn FLW 936 "No $supply via pad under the marker at ($x1, $y1) um on $layer; no column kept free there."
        continue
      }
      lappend column_windows [list [expr {$left - 54}] [expr {$my1 - $row_height}] [expr {$right + 54}] \
                                [expr {$my2 + $row_height}]]
    }
  }
}
set column_cells {}
foreach window $column_windows {
  lassign $window wx1 wy1 wx2 wy2
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE" || [$inst getName] in $column_cells} continue
    set box [$inst getBBox]
    if {[$box xMax] > $wx1 && [$box xMin] < $wx2 && [$box yMax] > $wy1 && [$box yMin] < $wy2} {
      lappend column_cells [$inst getName]
    }
  }
}
utl::info FLW 937 "[llength $column_windows] via-stack windows from the router's report; [llength $column_cells] cells move off them: [join $column_cells {, }]."

utl::info FLW 948 "$port_buffers port buffers, $repeaters slew repeaters and $delays hold delay cells."
if {![llength $new_cells] && ![llength $column_cells] && ![llength $moved_sinks] && !([info exists ::env(TOP_POST_DRC_REPORT)] && [file exists $::env(TOP_POST_DRC_REPORT)])} {
  utl::error FLW 949 "Nothing to mend."
}
global_connect

# PLACEMENT
# A new cell at a port may stand where there are no rows (the channels between the slices), so
# each new cell is first put on the nearest row outside the placement blockages, and the new cells
# alone are then legalized, one site clear on each side for their pin access.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name $new_cells {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach row $rows {
    lassign $row left bottom right top
    set row_x [expr {min(max($x, $left), $right - $width)}]
    set blocked 0
    foreach box $blockages {
      lassign $box bl bb br bt
      if {$row_x + $width > $bl && $row_x < $br && $top > $bb && $bottom < $bt} { set blocked 1; break }
    }
    if {$blocked} continue
    set distance [expr {abs($row_x - $x) + abs($bottom - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $bottom]
    }
  }
  $inst setLocation {*}$best
}
set blockages {}
foreach window $column_windows {
  lappend blockages [odb::dbBlockage_create $block {*}$window]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_cells} {
    dpl::set_padding_inst $inst 1 1
  } elseif {[$inst getName] in $column_cells} {
    continue
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach window $column_windows {
  lassign $window wx1 wy1 wx2 wy2
  foreach name $column_cells {
    set box [[$block findInst $name] getBBox]
    if {[$box xMax] > $wx1 && [$box xMin] < $wx2 && [$box yMax] > $wy1 && [$box yMin] < $wy2} {
      utl::error FLW 938 "$name still stands on a via-stack window after legalization."
    }
  }
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
foreach name [concat $new_cells $column_cells] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  utl::info FLW 950 [format "%s (%s) at %.2f, %.2f um." $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# NETS TO ROUTE AGAIN
# The nets of the new and moved cells, and the nets that the source's router left in violation
# (TOP_POST_DRC_REPORT).
set changed {}
foreach name [concat $new_cells $column_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $sink_nets {
  dict set changed $name $net
}
set from_report 0
if {[info exists ::env(TOP_POST_DRC_REPORT)] && [file exists $::env(TOP_POST_DRC_REPORT)]} {
  set report [open $::env(TOP_POST_DRC_REPORT)]
  foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
    if {[string match net:* $name]} continue
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed [$net getName]]} {
      dict set changed [$net getName] $net
      incr from_report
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
utl::info FLW 951 "Routing [dict size $changed] nets again, $from_report of them from the router's report."

# ROUTING
global_route -end_incremental -allow_congestion
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args TOP_DRT_END_ITER -droute_end_iter 1
# The router can stop with DRT-1231 (a pin with no access point) on a net that this round did not
# touch: run 19's first post-route round stopped so on u_scoreboard/error_count[13]'s scan-enable
# pin four minutes into its first pass. The pin is read from this step's log, its net loses its
# wires as well, and the router runs again, up to TOP_POST_ACCESS_RETRIES (4) times.
set retries [expr {[info exists ::env(TOP_POST_ACCESS_RETRIES)] ? $::env(TOP_POST_ACCESS_RETRIES) : 4}]
set log_path [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]} break
  if {$attempt >= $retries || ![string match *DRT-1231* $message] || ![file exists $log_path]} {
    error $message
  }
  set channel [open $log_path]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {![llength $pins]} {
    utl::error FLW 932 "The router stopped with DRT-1231, and no pin was found in $log_path."
  }
  # The log names the pin as the database does, with its escapes.
  set pin_name [lindex $pins end]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 932 "DRT-1231 names $pin_name, whose instance is not in the database."
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  utl::warn FLW 931 "Router attempt $attempt stopped on $pin_name (DRT-1231); its net [$net getName] loses its wires and the router runs again."
}
source $::env(TOP_DIR)/fill.tcl
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
