# CELLS OFF THE SUPPLY VIA STACKS AT THE BANK-GROUP MOUTHS
# Sourced after the grid is built (POST_PDN_TCL). The rails reach the M7 straps by stacked vias at
# every row edge under each strap, and their M3 to M6 pads stand 0.54 um apart over the VDD and
# VSS columns, so a cell pin under a column can be left only on M2. At the bank-group mouths the
# mouth registers and their select logic pack densely by the spine's east edge, and there the
# routers of runs linen_tce_15, 16 and 17 left their last violations, at (187.4, 137.8) um beside
# slice 5 (14 after run 17's ECO, on the g_mouths[2] gathered-word registers); the second
# post-route round of run 17 cleared them by moving 32 cells off seven such columns. Here every
# column of M2-to-M3 supply vias near a bank-group mouth (the four east mouths with rows) gets a
# placement blockage one site wider on each side, from TOP_STACK_KEEPOUT_X (16 um) into the spine
# from its east edge to the die's east edge, and TOP_STACK_KEEPOUT_Y (12 um) beyond the channel's
# edges; the columns are found from the grid itself. The windows run the whole length of each
# channel: with them ending 4 um into the channel (run linen_tce_19), the ECO's router left 31 of
# its 39 violations at the far east end of the north channel by the bank-group ports, beside the
# VSS stacks, and 26 more were left near the middle-south channel's far end after the post-route
# round moved the ports' registers off those columns by hand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [expr {round(0.054 * $dbu)}]
set reach_x [expr {round(([info exists ::env(TOP_STACK_KEEPOUT_X)] ? $::env(TOP_STACK_KEEPOUT_X) : 16.0) * $dbu)}]
set reach_y [expr {round(([info exists ::env(TOP_STACK_KEEPOUT_Y)] ? $::env(TOP_STACK_KEEPOUT_Y) : 12.0) * $dbu)}]

# The east slices and the channels between them, north to south, as in pins.tcl.
set spine_east [$die xMax]
set east_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tce_slice"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$die xMin]} continue
  set spine_east [expr {min($spine_east, [$box xMin])}]
  lappend east_slices [list [$box yMin] [$box yMax]]
}
if {[llength $east_slices] != 4} {
  utl::error FLW 925 "Found [llength $east_slices] east slices, not 4."
}
set east_slices [lsort -integer -decreasing -index 0 $east_slices]
set mouths {}
set ceiling [$die yMax]
foreach edge $east_slices {
  lappend mouths [list [lindex $edge 1] $ceiling]
  set ceiling [lindex $edge 0]
}
lappend mouths [list [$die yMin] $ceiling]

# The tap cells are placed before the grid. A blockage must leave them out, or detailed placement
# finds them outside the rows' free sites (DPL-0004, 164 taps in the first try of run
# linen_tce_20, at the rows' east ends by the die's edge): each column's blockage is cut in y
# around every tap that it would cover.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set keepouts 0
foreach index {0 1 3 4} {
  lassign [lindex $mouths $index] low high
  set wx1 [expr {$spine_east - $reach_x}]
  set wx2 [$die xMax]
  set wy1 [expr {max([$die yMin], $low - $reach_y)}]
  set wy2 [expr {min([$die yMax], $high + $reach_y)}]
  set columns {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        if {[$shape xMax] < $wx1 || [$shape xMin] > $wx2 || [$shape yMax] < $wy1 || [$shape yMin] > $wy2} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
        set key "[$shape xMin] [$shape xMax]"
        dict set columns $key 1
      }
    }
  }
  if {![dict size $columns]} {
    utl::error FLW 926 "No supply via column found at the east mouth $index."
  }
  set cut 0
  foreach key [dict keys $columns] {
    lassign $key x1 x2
    set bx1 [expr {$x1 - $site}]
    set bx2 [expr {$x2 + $site}]
    set spans {}
    foreach tap $taps {
      lassign $tap tx1 ty1 tx2 ty2
      if {$tx2 <= $bx1 || $tx1 >= $bx2 || $ty2 <= $wy1 || $ty1 >= $wy2} continue
      lappend spans [list $ty1 $ty2]
    }
    set from $wy1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span ty1 ty2
      if {$ty1 > $from} {
        odb::dbBlockage_create $block $bx1 $from $bx2 $ty1
        incr keepouts
      }
      set from [expr {max($from, $ty2)}]
      incr cut
    }
    if {$from < $wy2} {
      odb::dbBlockage_create $block $bx1 $from $bx2 $wy2
      incr keepouts
    }
  }
  utl::info FLW 927 [format "East mouth %d: %d supply via columns kept free of cells over %.2f to %.2f um in y, cut around %d taps." \
    $index [dict size $columns] [expr {double($wy1) / $dbu}] [expr {double($wy2) / $dbu}] $cut]
}
utl::info FLW 928 "$keepouts placement blockages over supply via columns."
