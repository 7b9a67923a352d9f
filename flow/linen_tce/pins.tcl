# CHANNEL MOUTHS
# Mouth 0 is the north end channel, mouths 1 to 3 lie between slice rows and mouth 4 is the south end channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set spine_west 0
set spine_east $die_width
set slice_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tce_slice"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$die xMin]} {
    lappend slice_edges [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set spine_west [expr {double([$box xMax]) / $dbu}]
  } else {
    set spine_east [expr {double([$box xMin]) / $dbu}]
  }
}
set slice_edges [lsort -real -decreasing -index 0 $slice_edges]
set mouths {}
set ceiling $die_height
foreach edge $slice_edges {
  lappend mouths [list [lindex $edge 1] $ceiling]
  set ceiling [lindex $edge 0]
}
lappend mouths [list 0 $ceiling]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc mouth_region {side mouths index} {
  lassign [lindex $mouths $index] low high
  return "$side:[format %.3f [expr {$low + 0.3}]]-[format %.3f [expr {$high - 0.3}]]"
}

# WEST EDGE
# Ingress takes mouths 1 and 3, with its control bits, the metadata and the low data half on mouth 1.
# The register port, both clocks, the resets, the scan controls and the spine's scan inputs share mouth 2 at mid-height.
set ingress_north [port_names {in_valid in_ready in_last in_meta[*]}]
set ingress_south {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit < 128} {
    lappend ingress_north "in_data\[$bit\]"
  } else {
    lappend ingress_south "in_data\[$bit\]"
  }
}
set_io_pin_constraint -region [mouth_region left $mouths 1] -pin_names $ingress_north
set_io_pin_constraint -region [mouth_region left $mouths 3] -pin_names $ingress_south
# SLICE SCAN PORTS
# Each slice's four chains enter and leave it at pins near its south edge. Their ports stand at the
# mouth on the slice's own side that lies nearest to the slice pin that each port's net reaches,
# found here from the netlist and the placed slices. In run linen_tce_17 every scan input stood at
# the west mouth 2, and flat timing found setup -20.7 ps on scan_in[28], which crossed the west
# channel and the spine to slice 7's south-west corner on a port wire of 309 ps.
set slice_scan_ports {}
set slice_scan_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tce_slice"} { set target $iterm }
  }
  if {$target eq ""} continue
  set pin_box [$target getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set side [expr {[[[$target getInst] getBBox] xMin] == [$die xMin] ? "left" : "right"}]
  set best ""
  set best_distance {}
  for {set index 0} {$index < [llength $mouths]} {incr index} {
    lassign [lindex $mouths $index] low high
    set distance [expr {$pin_y < $low ? $low - $pin_y : ($pin_y > $high ? $pin_y - $high : 0.0)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  dict lappend slice_scan_ports "$side $best" $name
  lappend slice_scan_names $name
}
if {[dict size $slice_scan_ports] == 0} {
  utl::error FLW 930 "No scan port reaches a slice."
}
dict for {key names} $slice_scan_ports {
  lassign $key side index
  utl::info FLW 931 "[llength $names] slice scan ports at the $side mouth $index: [join $names {, }]."
  set_io_pin_constraint -region [mouth_region $side $mouths $index] -pin_names $names
}
set spine_scan {}
foreach name [port_names {scan_in[*] scan_out[*]}] {
  if {$name ni $slice_scan_names} { lappend spine_scan $name }
}
set spine_scan_in [lsearch -all -inline -glob $spine_scan scan_in*]
set spine_scan_out [lsearch -all -inline -glob $spine_scan scan_out*]
set_io_pin_constraint -region [mouth_region left $mouths 2] \
  -pin_names [concat [port_names {clk_core clk_reg rst_core_n rst_reg_n reg_* scan_en scan_mode}] $spine_scan_in]

# EAST EDGE
# Bank groups 0 and 1 leave on the two northern mouths and groups 2 and 3 on the two southern ones.
# Tile status and the spine's scan outputs take mouth 2, next to the scoreboard at mid-height.
foreach group {0 1 2 3} mouth {0 1 3 4} {
  set names [list "smem_valid\[$group\]" "smem_credit\[$group\]" "smem_empty\[$group\]"]
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend names "smem_addr\[[expr {12 * $group + $bit}]\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "smem_mask\[[expr {8 * $group + $bit}]\]"
  }
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "smem_data\[[expr {128 * $group + $bit}]\]"
  }
  set_io_pin_constraint -region [mouth_region right $mouths $mouth] -pin_names $names
}
set_io_pin_constraint -region [mouth_region right $mouths 2] -pin_names [concat [port_names {tile_*}] $spine_scan_out]

# NORTH AND SOUTH EDGES
# The pass-through bus enters and leaves at the spine, between the slices' inner edges.
set spine_region "[format %.3f [expr {$spine_west + 0.5}]]-[format %.3f [expr {$spine_east - 0.5}]]"
set_io_pin_constraint -region top:$spine_region -pin_names [port_names {tex_in[*]}]
set_io_pin_constraint -region bottom:$spine_region -pin_names [port_names {tex_out[*]}]
