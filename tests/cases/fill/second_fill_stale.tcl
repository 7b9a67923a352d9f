# Bad input for flow/common/fill_check.tcl: the fill with its second filler_placement run from the
# placer's copy of the database as the legalization left it, without the first fill's cells. The
# check must fail on overlapping fillers (DPL-0033).
filler_placement $::env(FILL_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] getDX] >= $dbu || [$blockage isSoft]} continue
  odb::dbBlockage_destroy $blockage
  incr keepouts
}

set plain_fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $plain_fillers
utl::info FLW 1005 "Removed $keepouts via-column keep-outs and filled their rows with $plain_fillers."
