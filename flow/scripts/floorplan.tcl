source [file join [file dirname [info script]] scan.tcl]

switch $::env(DESIGN_NAME) {
  voq_top {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr { [$die dx] / double($dbu) }]
    set die_height [expr { [$die dy] / double($dbu) }]
    set spine_bottom $::env(SPINE_BOTTOM)
    set spine_top [expr { $spine_bottom + $::env(SPINE_HEIGHT) }]

    # NORTH STRIP
    # The strip goes to the traffic manager in the next revision: no rows,
    # cells or pins may stand in it.
    set strip_bottom [expr { $die_height - $::env(NORTH_STRIP_HEIGHT) }]
    create_blockage -region [list 0 $strip_bottom $die_width $die_height]

    # ROWS ONLY IN THE SPINE
    # Slices and channels hold no top cells, so rows outside the spine are
    # removed and the channels between slices get hard blockages.
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMin] < $spine_bottom * $dbu || [$box yMax] > $spine_top * $dbu } {
        odb::dbRow_destroy $row
      }
    }
    set step [expr { $::env(SLICE_WIDTH) + $::env(SLICE_CHANNEL_WIDTH) }]
    for { set column 0 } { $column < 3 } { incr column } {
      set left [expr { $::env(SLICE_ORIGIN_X) + $column * $step + $::env(SLICE_WIDTH) }]
      set right [expr { $left + $::env(SLICE_CHANNEL_WIDTH) }]
      create_blockage -region [list $left [expr { $spine_bottom - $::env(SLICE_HEIGHT) }] \
        $right $spine_bottom]
      create_blockage -region [list $left $spine_top $right \
        [expr { $spine_top + $::env(SLICE_HEIGHT) }]]
    }
  }
}

swap_scan_flops
