# FILL
# The keep-outs over the supply via columns (stack_keepout.tcl) cut every row that they cross, and
# filler_placement leaves them empty, so the n-well of a row segment between two columns can reach
# no tap, which sign-off's LVS check fails. The last round therefore removes the keep-outs, which only steer placement, and fills the columns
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

# filler_placement works on the placer's own copy of the database, which it imports only when it
# holds none. After a legalization in the same session (the post-route round's) that copy lacks
# the fillers just placed, and a second fill from it would put new fillers over them.
# check_placement imports the database afresh, so it runs between the two fills, and it checks
# the first fill as well. flow/common/fill_check.tcl runs this step so (make fill-check).
check_placement
set plain_fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $plain_fillers
utl::info FLW 1005 "Removed $keepouts via-column keep-outs and filled their rows with $plain_fillers."
