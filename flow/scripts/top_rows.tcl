# SPINE EDGE ROWS
# The spine's first and last rows have their outer rails on the slices'
# edges, where the rails between two slices touch the slices' corners (a
# short on M1 and M2 at each corner). Without those two rows every rail of
# the spine lies a row inside it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_bottom [expr { round($::env(SPINE_BOTTOM) * $dbu) }]
set spine_top [expr { round(($::env(SPINE_BOTTOM) + $::env(SPINE_HEIGHT)) * $dbu) }]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] == $spine_bottom || [$box yMax] == $spine_top } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 1130 "top_rows.tcl: $removed rows on the spine's edges removed"
