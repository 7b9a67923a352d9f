# Bad input for flow/common/fill_check.tcl: the keep-outs are removed after the fill and their
# columns are left empty, so each cuts its rows' n-wells. The check must fail on the gaps
# (FLW-1027).
filler_placement $::env(FILL_CELLS)
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] getDX] >= [$block getDbUnitsPerMicron] || [$blockage isSoft]} continue
  odb::dbBlockage_destroy $blockage
}
