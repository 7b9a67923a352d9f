# CHECK OF THE TOP'S FILL STEP
# Runs a fill script (FILL_CHECK_SCRIPT, the top's fill.tcl in CI) as the post-route round runs
# it, on a placed database without fillers (FILL_CHECK_DB), and fails unless the result passes the
# placer's checks, no keep-out is left and every site of every row is covered by exactly one cell
# or by a hard blockage that the fill keeps.
# The post-route round legalizes its new cells before the fill, so the placer already holds its own
# copy of the database when the fill starts; here detailed_placement does the same. The round's
# via-column keep-outs are stood in for by hard placement blockages of the same width (one site
# short of 0.6 um: each column's pad and a site on either side), FILL_CHECK_KEEPOUTS of them spread
# evenly across the core, each FILL_CHECK_KEEPOUT_ROWS rows tall and clear of fixed cells, macros and blockages.
# With FILL_CHECK_KEEPOUTS = 0 the database's own keep-outs serve (the top's), and there must be
# some. With FILL_CHECK_REMOVE_FILLERS = 1 the fillers of a finished database are removed first,
# as the post-route round removes them; otherwise the database must hold none.
set block_db $::env(FILL_CHECK_DB)
read_db $block_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {FILL_CHECK_SCRIPT FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1020 "$name is not set."
  }
}
set keepout_count [expr {[info exists ::env(FILL_CHECK_KEEPOUTS)] ? $::env(FILL_CHECK_KEEPOUTS) : 40}]
set keepout_rows [expr {[info exists ::env(FILL_CHECK_KEEPOUT_ROWS)] ? $::env(FILL_CHECK_KEEPOUT_ROWS) : 20}]

set fillers_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers_before }
}
if {$fillers_before} {
  if {[info exists ::env(FILL_CHECK_REMOVE_FILLERS)] && $::env(FILL_CHECK_REMOVE_FILLERS)} {
    remove_fillers
    utl::info FLW 1029 "Removed the $fillers_before fillers of $block_db."
  } else {
    utl::error FLW 1021 "$block_db already holds $fillers_before fillers."
  }
}

set rows [$block getRows]
if {![llength $rows]} {
  utl::error FLW 1022 "$block_db has no rows."
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$block getCoreArea]
set width [expr {11 * $site_width}]
set height [expr {$keepout_rows * $row_height}]

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts {}
set columns [expr {int(ceil(sqrt($keepout_count)))}]
for {set index 0} {$index < $keepout_count} {incr index} {
  set column [expr {$index % $columns}]
  set line [expr {$index / $columns}]
  set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $columns}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height}]
  set box [list $x $y [expr {$x + $width}] [expr {min($y + $height, [$core yMax])}]]
  set clear 1
  foreach other [concat $fixed $keepouts] {
    lassign $other ox1 oy1 ox2 oy2
    if {[lindex $box 2] > $ox1 && [lindex $box 0] < $ox2 && [lindex $box 3] > $oy1 && [lindex $box 1] < $oy2} {
      set clear 0
      break
    }
  }
  if {$clear} { lappend keepouts $box }
}
foreach box $keepouts {
  odb::dbBlockage_create $block {*}$box
}
set own 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] getDX] < $dbu} { incr own }
}
if {!$own} {
  utl::error FLW 1023 "No keep-out to fill: none of the database's own, and no stand-in fits clear of the fixed cells."
}
utl::info FLW 1024 "$own keep-outs, [llength $keepouts] of them stand-ins of [expr {double($width) / $dbu}] um by [expr {double($height) / $dbu}] um."

# As in the post-route round: the placer imports the database here, before the fill.
detailed_placement
source $::env(FILL_CHECK_SCRIPT)
global_connect
check_placement -verbose

# Every site of every row is covered exactly once (check_placement has found no overlap; here no
# gap may remain, since a gap in a row cuts its n-well), but for the sites under the hard
# blockages that the fill keeps (1 um wide or more, such as a macro's keep-out).
set left 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] getDX] < $dbu} { incr left }
}
if {$left} {
  utl::error FLW 1025 "$left keep-outs are left after the fill."
}
set base [[lindex $rows 0] getBBox]
set base [$base yMin]
foreach row $rows {
  set base [expr {min($base, [[$row getBBox] yMin])}]
}
set by_row {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $base) / $row_height)}]
  set last [expr {([$box yMax] - $base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend by_row $index [list [$box xMin] [$box xMax]]
  }
}
# A blockage blocks each site that it touches; the sites count from the core's west edge.
set origin [$core xMin]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set x1 [expr {$origin + (([$box xMin] - $origin) / $site_width) * $site_width}]
  set x2 [expr {$origin + (([$box xMax] - $origin + $site_width - 1) / $site_width) * $site_width}]
  set first [expr {max(0, ([$box yMin] - $base) / $row_height)}]
  set last [expr {([$box yMax] - $base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend by_row $index [list $x1 $x2]
  }
}
set gaps 0
set sites 0
foreach row $rows {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $base) / $row_height}]
  set spans [lsort -integer -index 0 [expr {[dict exists $by_row $index] ? [dict get $by_row $index] : {}}]]
  set reach [$box xMin]
  foreach span $spans {
    lassign $span x1 x2
    if {$x2 <= [$box xMin] || $x1 >= [$box xMax]} continue
    if {$x1 > $reach} {
      incr gaps
      if {$gaps <= 10} {
        utl::warn FLW 1026 [format "Row %s has %.3f um empty at %.3f um." [$row getName] \
          [expr {double($x1 - $reach) / $dbu}] [expr {double($reach) / $dbu}]]
      }
    }
    set reach [expr {max($reach, $x2)}]
  }
  if {$reach < [$box xMax]} {
    incr gaps
    if {$gaps <= 10} {
      utl::warn FLW 1026 [format "Row %s has %.3f um empty at its east end." [$row getName] \
        [expr {double([$box xMax] - $reach) / $dbu}]]
    }
  }
  incr sites [expr {[$box dx] / $site_width}]
}
if {$gaps} {
  utl::error FLW 1027 "$gaps gaps left in the rows after the fill."
}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
utl::info FLW 1028 "Fill check passed: [llength $rows] rows ($sites sites) covered, $fillers fillers, no keep-out left."
