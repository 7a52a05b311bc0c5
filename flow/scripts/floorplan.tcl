source [file join [file dirname [info script]] scan.tcl]

# SHARED TIES
# The flow gives every tied memory pin a tie cell of its own. The pins of
# one memory share a tie instead, in groups of a few neighbouring pins, so
# that each tie's net stays short.
proc tie_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc share_memory_ties { size } {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match TIE* $master] } {
      continue
    }
    set output [tie_output $inst]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set load [lindex $loads 0]
    if { ![[[$load getInst] getMaster] isBlock] } {
      continue
    }
    dict lappend groups "[[$load getInst] getName] $master" \
      [list [[$load getMTerm] getName] $inst $net $load]
  }
  set removed 0
  dict for {key ties} $groups {
    set ties [lsort -dictionary -index 0 $ties]
    for { set first 0 } { $first < [llength $ties] } { incr first $size } {
      set chunk [lrange $ties $first [expr { $first + $size - 1 }]]
      set shared [lindex $chunk 0 2]
      foreach tie [lrange $chunk 1 end] {
        lassign $tie pin inst net load
        $load disconnect
        $load connect $shared
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  return $removed
}

switch $::env(DESIGN_NAME) {
  voq_slice {
    set removed [share_memory_ties $::env(TIE_GROUP)]
    utl::info FLW 1017 "floorplan.tcl: $removed memory pin ties removed, the rest shared by up to $::env(TIE_GROUP) pins"
  }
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
