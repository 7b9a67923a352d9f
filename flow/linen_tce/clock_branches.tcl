set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICE INSERTION DELAY
# The slice's views give the mean clock arrival at its boundary registers, those facing its data
# ports, to which the top balances its side of the boundary.
set channel [open $::env(SLICE_BOUNDARY_SLOW)]
set ::slice_insertion [string trim [read $channel]]
close $channel
if {![string is double -strict $::slice_insertion]} {
  utl::error FLW 961 "No slice insertion delay in $::env(SLICE_BOUNDARY_SLOW)."
}
utl::info FLW 962 [format "Slice insertion delay at its boundary registers at SS: %.1f ps." $::slice_insertion]

# CLOCK BUFFERS
# Each new buffer is placed at a site near the given point and legalized with the repair buffers.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set row [expr {round(0.270 * $dbu)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $inst setLocation [expr {$x - $x % $site}] [expr {$y - $y % $row}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

# One buffer stage in front of the given loads, placed beside the first of them.
proc clock_stage {name master loads} {
  set first [lindex $loads 0]
  set input_net [$first getNet]
  lassign [[$first getInst] getLocation] x y
  foreach load $loads {
    $load disconnect
  }
  set inst [clock_buffer $name $master $x $y $input_net]
  set output_net [[$inst findITerm Y] getNet]
  foreach load $loads {
    $load connect $output_net
  }
  estimate_parasitics -placement
  return $inst
}

# A buffer at (x, y) fed from a buffer at (from_x, from_y), with repeaters at most 110 um apart.
# Fewer, larger stages keep the trunk short: at SS a stage costs about 35 ps and 110 um of M5
# about 25 ps. The wire runs north or south first, so that it stays in the spine until it turns
# into a channel.
proc clock_route {name master from_x from_y x y input_net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rise [expr {abs($y - $from_y)}]
  set length [expr {$rise + abs($x - $from_x)}]
  set repeaters [expr {int(ceil($length / (110.0 * $dbu))) - 1}]
  set net $input_net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set distance [expr {$length * $index / ($repeaters + 1)}]
    if {$distance <= $rise} {
      set point [list $from_x [expr {$from_y + ($y > $from_y ? $distance : -$distance)}]]
    } else {
      set point [list [expr {$from_x + ($x > $from_x ? 1 : -1) * ($distance - $rise)}] $y]
    }
    set repeater [clock_buffer ${name}_repeater_$index BUFx16f_ASAP7_75t_L {*}$point $net]
    set net [[$repeater findITerm Y] getNet]
  }
  return [clock_buffer $name $master $x $y $net]
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# A pin's clock arrival at SS, midway between its early and late arrival, as the port budgets and
# flat timing measure it. The late arrival alone counts the 5% derate on the whole tree, which put
# the slices, whose insertion delay is a midpoint, about 12 ps behind the spine.
set ::balance_corner [lindex $::env(CORNERS) 0]
proc pin_arrival {name} {
  set pin [get_pins $name]
  # The properties bring the pin's early and late arrivals up to date after a change to the tree.
  get_property $pin arrival_max_rise
  get_property $pin arrival_min_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk_core $::balance_corner]} {
    # A full search after a change to the tree.
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  }
  if {![dict exists $times clk_core $::balance_corner]} {
    set tags {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} { lappend tags [[$paths next] tag] }
    $paths finish
    utl::error FLW 971 "No clk_core arrival at $name at $::balance_corner: {$times}, tags {$tags}."
  }
  return [sta::time_sta_ui [dict get $times clk_core $::balance_corner]]
}

# SPINE BOUNDARY REGISTERS
# The spine registers that launch into a slice's pins or capture from them, through any buffers.
proc boundary_clock_pins {slice} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk_core" || [string match scan_* $name]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set cells [concat [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
    [get_fanout -from $outputs -flat -only_cells -endpoints_only]]
  set clock_pins {}
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] && [get_full_name $cell] ne $slice} {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $clock_pins]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# CLOCK ENTRY
# The clock port sits on the west edge at mid height, and the west channels hold no rows, so one
# buffer stands where the port's wire meets the spine. It drives the spine's tree and the trunk.
set port_net [$block findNet clk_core]
set spine_loads [$port_net getITerms]
set port_y [[[$block findBTerm clk_core] getBBox] yMin]
set pin_x {}
set rows {}
foreach pin $::slice_clock_pins {
  set box [$pin getBBox]
  lappend pin_x [$box xMin]
  dict lappend rows [$box yMin] $pin
}
set spine_x [expr {round([tcl::mathop::+ {*}$pin_x] / double([llength $pin_x]))}]
set spine_west [expr {round(([lindex [lsort -integer $pin_x] 0] + 1.0 * $dbu))}]
set entry [clock_buffer clock_entry BUFx24_ASAP7_75t_L $spine_west $port_y $port_net]
foreach load $spine_loads {
  $load disconnect
  $load connect [output_net $entry]
}

# SLICE TRUNK
# One driver a row of slices, in the middle of the spine, fed straight from the entry, and one
# buffer beside each slice's pin.
set trunk [list $entry]
dict for {y pins} $rows {
  set row_buffer [clock_route slice_row_[expr {$y / $dbu}] BUFx16f_ASAP7_75t_L $spine_west $port_y \
    $spine_x $y [output_net $entry]]
  lappend trunk $row_buffer
  foreach pin $pins {
    set slice [[$pin getInst] getName]
    set x [[$pin getBBox] xMin]
    set offset [expr {round(1.0 * $dbu)}]
    set x [expr {$x < $spine_x ? $x + $offset : $x - 3 * $offset}]
    set leaf [clock_buffer ${slice}_clock BUFx4_ASAP7_75t_L $x $y [output_net $row_buffer]]
    $pin connect [output_net $leaf]
    set ::branch_leaf($slice) $leaf
  }
}

# CHANNEL TREES
# Each channel's registers are split along the channel into leaves of at most 24 registers and
# 20 um, and the leaves hang on one driver at their centroid. The driver is fed from the nearest
# trunk buffer and balanced like a slice.
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

set gap [expr {round(20.0 * $dbu)}]
set channels {}
set channel {}
set last_y ""
foreach entry [lsort -integer -index 2 [lmap pin $::channel_clock_pins {
    list $pin {*}[[$pin getInst] getLocation]}]] {
  set y [lindex $entry 2]
  if {$last_y ne "" && $y - $last_y > $gap} {
    lappend channels $channel
    set channel {}
  }
  lappend channel $entry
  set last_y $y
}
if {[llength $channel]} {
  lappend channels $channel
}

set channel_index 0
foreach channel $channels {
  set leaves {}
  set members {}
  foreach entry [lsort -integer -index 1 $channel] {
    if {[llength $members] == 24 || ([llength $members] && [lindex $entry 1] - [lindex $members 0 1] > $gap)} {
      lappend leaves $members
      set members {}
    }
    lappend members $entry
  }
  lappend leaves $members
  set leaf_points [lmap members $leaves {centroid [lmap entry $members {lrange $entry 1 2}]}]
  lassign [centroid $leaf_points] driver_x driver_y
  set feed [lindex $trunk 0]
  set feed_distance inf
  foreach buffer $trunk {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $feed_distance} {
      set feed $buffer
      set feed_distance $distance
    }
  }
  set name channel_$channel_index
  lassign [$feed getLocation] feed_x feed_y
  set driver [clock_route ${name}_clock BUFx12_ASAP7_75t_L $feed_x $feed_y $driver_x $driver_y [output_net $feed]]
  foreach members $leaves point $leaf_points leaf_index [lsearch -all $leaves *] {
    set buffer [clock_buffer ${name}_leaf_$leaf_index BUFx8_ASAP7_75t_L {*}$point [output_net $driver]]
    foreach entry $members {
      [lindex $entry 0] connect [output_net $buffer]
    }
  }
  set ::branch_leaf($name) $driver
  set ::channel_registers($name) [lmap entry $channel {
    set pin [lindex $entry 0]
    string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
  }]
  utl::info FLW 969 [format "%s: %d registers behind %d leaves, fed from %s." $name [llength $channel] \
    [llength $leaves] [$feed getName]]
  incr channel_index
}
global_connect
estimate_parasitics -placement

# BRANCH ARRIVALS
set slices {}
foreach pin $::slice_clock_pins {
  set slice [[$pin getInst] getName]
  lappend slices $slice
  set ::slice_boundary($slice) [boundary_clock_pins $slice]
  if {![llength $::slice_boundary($slice)]} {
    utl::error FLW 963 "No spine register found on the boundary of $slice."
  }
}
set channel_names [array names ::channel_registers]
set channel_pins {}
foreach name $channel_names {
  foreach pin $::channel_registers($name) {
    dict set channel_pins $pin 1
  }
}
set ::spine_registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_slice_* $name] && ![dict exists $channel_pins $name]} {
    lappend ::spine_registers $name
  }
}
utl::info FLW 970 "[llength $::spine_registers] spine registers on clk_core."

# A branch's registers meet a slice's boundary registers in the spine, or for a channel the spine's
# registers at their mean. The targets change only with the spine's tree.
proc branch_targets {} {
  set spine_mean [mean_arrival $::spine_registers]
  foreach branch [array names ::channel_registers] {
    set ::branch_target($branch) $spine_mean
  }
  foreach branch [array names ::slice_boundary] {
    set ::branch_target($branch) [mean_arrival $::slice_boundary($branch)]
  }
}

# Routing moves the arrivals away from their placement estimates. In run linen_tce_10, balanced
# here to within 8 ps, flat timing of the routed block found the slices' registers 39.5 ps later
# than the spine's on average (570.1 against 530.6 ps at SS). Run linen_tce_11 balanced each slice
# branch that much early (TOP_SLICE_ROUTE_LAG=39.5), but the top's own timing, which sees a slice
# through its timing model, then still found the slices early at global route: the worst hold
# over the block was -124.2 ps before repair (-5.9 ps in run 10), and on a global route with five
# congestion iterations the hold paths from a slice's done outputs into its port registers missed
# by up to 54.5 ps at FF (u_slice_3/done_code[2]), which hold buffers would have had to fill. The gap lies
# between the slice's timing model and its flat parasitics, not in the top's tree, so the lag is
# off (0) until that gap is found; the variable sets it for a trial.
set ::slice_route_lag [expr {[info exists ::env(TOP_SLICE_ROUTE_LAG)] ? $::env(TOP_SLICE_ROUTE_LAG) : 0.0}]

# The amount (ps) by which a branch's registers clock later than their target.
proc branch_lead {branch} {
  if {[info exists ::channel_registers($branch)]} {
    set arrival [mean_arrival $::channel_registers($branch)]
  } else {
    set arrival [expr {[pin_arrival $branch/clk_core] + $::slice_insertion + $::slice_route_lag}]
  }
  return [expr {$arrival - $::branch_target($branch)}]
}

set branches [concat $slices $channel_names]
branch_targets
foreach branch $branches {
  utl::info FLW 967 [format "%s leads by %.1f ps before balancing, with its first buffer at %.1f ps." \
    $branch [branch_lead $branch] [pin_arrival [$::branch_leaf($branch) getName]/A]]
}

# SPINE DELAY
# When a branch clocks later than the spine, the spine tree's root is moved behind a chain of
# buffers until none does.
set half_stage 8.0
set stages 0
while {1} {
  branch_targets
  set worst -inf
  foreach branch $branches {
    set worst [expr {max($worst, [branch_lead $branch])}]
  }
  if {$worst <= $half_stage || $stages >= 24} break
  set stage [clock_stage spine_delay_$stages BUFx4_ASAP7_75t_L $spine_loads]
  set spine_loads [list [$stage findITerm A]]
  incr stages
}
utl::info FLW 964 [format "Spine tree root behind %d delay stages; latest branch leads by %.1f ps." $stages $worst]

# BRANCH DELAY
# Each branch whose registers clock early gets stages in front of its first buffer.
branch_targets
foreach branch $branches {
  set count 0
  while {[branch_lead $branch] < -$half_stage && $count < 16} {
    clock_stage ${branch}_delay_$count BUFx2_ASAP7_75t_L [list [$::branch_leaf($branch) findITerm A]]
    incr count
  }
  utl::info FLW 965 [format "%s: %d delay stages, leads by %.1f ps." $branch $count [branch_lead $branch]]
}
global_connect

# LEAF LEVELING
# The registers on the two sides of a slice boundary are to lie within 20 ps, but the tree builder's
# leaves reach the spine registers of one boundary far apart: in flat timing of run linen_tce_10
# they spread from 325.9 to 385.5 ps at FF, and the worst launch and capture pair differed by
# 76.4 ps at SS. Each leaf buffer gets delay stages in front of its input until the mean of its
# registers lies within half a stage of the latest leaf. The targets are taken once, before any
# stage, so that a stage that overshoots is not chased. The slices are then balanced again to their
# boundaries' new means.
# Runs linen_tce_14 to 16 leveled only the leaves that clock boundary registers, which delayed the
# other registers on those leaves with them and left the rest of the spine where the tree builder
# put it, about 40 ps earlier. In run 16's routed ECO that skew made the worst setup path
# (u_crossbar/row_odd[1], on a leveled leaf, to g_mouths[3].selected_word[133]) and the worst hold
# paths at FF: in_data[189] into u_ingress/skid_data[189], whose leaf sat behind a 47.5 ps level
# stage (-17.8 ps), and a scan hop from a spine leaf at 346.0 ps to channel 3 at 437.1 ps
# (-21.1 ps). Every spine leaf is now leveled to one target.
proc clock_driver {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "" || $iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

proc leaf_driver {pin} {
  set driver [clock_driver $pin]
  if {$driver eq ""} { return "" }
  set name [$driver getName]
  if {$name eq "clock_entry" || [string match spine_delay_* $name] || [$driver findITerm A] eq "NULL"} {
    return ""
  }
  return $driver
}

proc leaf_times {} {
  set pins {}
  foreach pin $::spine_registers {
    set driver [leaf_driver $pin]
    if {$driver eq ""} continue
    set name [$driver getName]
    dict lappend pins $name [pin_arrival $pin]
    set ::leaf_inst($name) $driver
  }
  foreach slice [array names ::slice_boundary] {
    foreach pin $::slice_boundary($slice) {
      set driver [leaf_driver $pin]
      if {$driver ne ""} {
        dict set ::leaf_slices [$driver getName] $slice 1
      }
    }
  }
  return [dict map {name times} $pins { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

set ::leaf_slices {}
set times [leaf_times]
foreach slice [lsort [array names ::slice_boundary]] {
  set own [dict filter $times script {name time} {dict exists $::leaf_slices $name $slice}]
  set pins [lsort -real [lmap pin $::slice_boundary($slice) {pin_arrival $pin}]]
  utl::info FLW 972 [format "%s: %d buffers clock its spine boundary registers at %.1f to %.1f ps, the registers %.1f to %.1f ps." \
    $slice [dict size $own] [tcl::mathfunc::min {*}[dict values $own]] [tcl::mathfunc::max {*}[dict values $own]] \
    [lindex $pins 0] [lindex $pins end]]
}
# One target for every leaf, the latest leaf that clocks boundary registers: a buffer that serves
# several slices would otherwise be raised to the latest of them and spread the registers of the
# others (a trial with a target per slice left 18 to 40 ps between the registers of one boundary).
# A leaf later than the target keeps its time, and is counted below.
set boundary_times [dict values [dict filter $times script {name time} {dict exists $::leaf_slices $name}]]
set target [tcl::mathfunc::max {*}$boundary_times]
set sorted [lsort -real [dict values $times]]
utl::info FLW 951 [format "%d spine leaves (%d of them clock boundary registers) at %.1f to %.1f ps, median %.1f ps; target %.1f ps." \
  [dict size $times] [llength $boundary_times] [lindex $sorted 0] [lindex $sorted end] \
  [lindex $sorted [expr {[llength $sorted] / 2}]] $target]
set stage_delay 20.0
set leveled 0
for {set round 0} {$round < 6} {incr round} {
  set added 0
  dict for {name time} $times {
    set lag [expr {$target - $time}]
    if {$lag <= $half_stage} continue
    set count [expr {max(1, int(floor($lag / $stage_delay)))}]
    for {set index 0} {$index < $count} {incr index} {
      set input [$::leaf_inst($name) findITerm A]
      set net [$input getNet]
      lassign [$::leaf_inst($name) getLocation] x y
      $input disconnect
      set stage [clock_buffer level_${leveled} BUFx2_ASAP7_75t_L $x $y $net]
      $input connect [output_net $stage]
      incr leveled
      incr added
    }
  }
  if {!$added} break
  estimate_parasitics -placement
  set times [leaf_times]
}
set spread {}
set late 0
dict for {name time} $times {
  set lag [expr {$target - $time}]
  lappend spread $lag
  if {$lag < -$half_stage} { incr late }
}
utl::info FLW 973 [format "Leaf leveling: %d stages in %d rounds; leaves end %.1f to %.1f ps before the target, %d of %d more than %.0f ps after it." \
  $leveled $round [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] \
  $late [llength $spread] $half_stage]

# The leveling raises the spine's mean, so the channels are balanced again too. Run linen_tce_15
# balanced only the slices here, and its channels' bank-group port registers then clocked up to
# 59.1 ps before the mean of the block's port registers at SS (u_crossbar/smem_data[407] at 534 ps
# against 593 ps), over the specification's 45.45 ps.
branch_targets
foreach branch $branches {
  set count 0
  while {[branch_lead $branch] < -$half_stage && $count < 16} {
    clock_stage ${branch}_level_$count BUFx2_ASAP7_75t_L [list [$::branch_leaf($branch) findITerm A]]
    incr count
  }
  set lead [branch_lead $branch]
  if {[info exists ::slice_boundary($branch)]} {
    set pins [lsort -real [lmap pin $::slice_boundary($branch) {pin_arrival $pin}]]
    set what "its spine boundary registers"
  } else {
    set pins [lsort -real [lmap pin $::channel_registers($branch) {pin_arrival $pin}]]
    set what "its registers"
  }
  utl::info FLW 974 [format "%s: %d more delay stages, leads by %.1f ps; %s %.1f to %.1f ps." \
    $branch $count $lead $what [lindex $pins 0] [lindex $pins end]]
}
global_connect

foreach corner $::env(CORNERS) {
  utl::info FLW 966 [format "Mean clock arrival at the registers, %s: %.1f ps." $corner \
    [mean_clock_arrival clk_core $corner]]
}
report_clock_skew -setup
report_clock_skew -hold
