# DIE FROM THE SLICE
# Two columns of four slices flank the spine. Five channels a side separate the slices and the die's north and south edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster tce_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# The spine carries about 1,760 bits north-south at its busiest cuts, on M5 and M7 at 70% of their tracks.
set spine_width $::env(TOP_SPINE_WIDTH)
# Channels are drawn at 11.8 um, so that snapping the slice rows to their pin grid keeps each within 12 um.
set channel_width 11.8
set site_width 0.054
set row_height 0.27

set die_width [expr {2 * $slice_width + $spine_width}]
set die_width [format %.3f [expr {ceil($die_width / $site_width) * $site_width}]]
set die_height [expr {4 * $slice_height + 5 * $channel_width}]
set die_height [format %.3f [expr {floor($die_height / $row_height) * $row_height}]]

# Rows cover the die and are cut at the slices, so cells can only stand in the spine and the channels.
# The core stops two rows short of the north and south edges, so the outermost rails keep their vias.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 [expr {2 * $row_height}] $die_width [expr {$die_height - 2 * $row_height}]]
puts "Die $die_width x $die_height um, slice $slice_width x $slice_height um, spine $spine_width um"
