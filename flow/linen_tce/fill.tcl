# FILL
# The keep-outs over the supply via columns (stack_keepout.tcl) cut every row that they cross, and
# filler_placement leaves them empty, so the n-well of a row segment between two columns can reach
# no tap: sign-off's LVS check found 1,303 such wells on run linen_tce_21's post-route round. The
# last round therefore removes the keep-outs, which only steer placement, and fills the columns
# with plain fillers, which carry only the rails. They cannot be set again over the fillers, as
# the placement checks count a cell under a blockage as outside the rows.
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
