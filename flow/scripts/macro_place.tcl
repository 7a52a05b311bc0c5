set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return $found
}

proc macro_width { inst } {
  return [expr { [[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc macro_height { inst } {
  return [expr { [[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# Macros stand on the site grid in x. In y they stand on the 2.16 um grid
# shared by rows and M4 tracks, so that their M4 pins lie on tracks.
proc on_grid { value { grid 0.054 } } {
  return [format %.3f [expr { round($value / $grid) * $grid }]]
}

proc on_row_grid { value } {
  set grid 2.16
  return [format %.3f [expr { ceil($value / $grid - 1e-6) * $grid }]]
}

proc below_grid { value } {
  set grid 2.16
  return [format %.3f [expr { floor($value / $grid + 1e-6) * $grid }]]
}

# The two macros of a bank share the bank's index in their path and differ
# in their last name, low or high.
proc bank_half { banks bank half } {
  foreach inst $banks {
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp {\[([0-9]+)\]} $name -> index] && $index == $bank \
        && [string match *_$half $name] } {
      return $inst
    }
  }
  utl::error FLW 915 "macro_place.tcl: no $half macro for bank $bank"
}

# Registers named by the patterns, and the logic that feeds them back to
# the nearest registers, macros or ports.
proc register_cone { patterns } {
  set block [ord::get_db_block]
  set members [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
        dict set members [$inst getName] $inst
        lappend frontier $inst
        break
      }
    }
  }
  while { [llength $frontier] > 0 } {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        if { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ni {D} } {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set source [$driver getInst]
          if { ![$driver isOutputSignal] || [dict exists $members [$source getName]] } {
            continue
          }
          if { [[$source getMaster] isSequential] || [[$source getMaster] isBlock] } {
            continue
          }
          dict set members [$source getName] $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return [dict values $members]
}

proc put_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-45s %-20s %9.3f %9.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

switch $::env(DESIGN_NAME) {
  voq_slice {
    # PAGE BANKS ALONG THE FAR EDGE
    # The macros' pins are all on their west edge, so the low half of each
    # bank is mirrored to face the bank channel.
    set banks [macros_of fakeram_256x128]
    if { [llength $banks] != 8 } {
      utl::error FLW 911 "macro_place.tcl: [llength $banks] page-bank macros, 8 expected"
    }
    set bank_width [macro_width [lindex $banks 0]]
    set bank_height [macro_height [lindex $banks 0]]
    set channel $::env(BANK_CHANNEL_WIDTH)
    set bank_y [on_row_grid $core_bottom]
    for { set bank 0 } { $bank < 4 } { incr bank } {
      set low [bank_half $banks $bank low]
      set high [bank_half $banks $bank high]
      set x [on_grid [expr { $::env(BANK_X) + $bank * $::env(BANK_PITCH) }]]
      set high_x [on_grid [expr { $x + $bank_width + $channel }]]
      put_macro $low $x $bank_y MY
      put_macro $high $high_x $bank_y R0
      lappend bank_edges $x [expr { $high_x + $bank_width }]
      lappend channels [expr { $x + $bank_width }] $high_x
    }

    # Strips beside the pairs are too narrow for a tap, so they take no cells.
    set bank_top [expr { $bank_y + $bank_height }]
    set edges [concat $core_left $bank_edges $core_right]
    foreach {left right} $edges {
      if { $right - $left > 0.01 } {
        create_blockage -region [list $left $core_bottom $right $bank_top]
      }
    }

    # The read data of all four banks leaves at the foot of the channels.
    # Left to itself, the placer gathers the read select there, and the
    # routes of the other banks' data overflow at the channel's foot. Soft
    # blockages keep the select above the banks, though the legalizer may
    # still put single cells into the channels.
    foreach {left right} $channels {
      create_blockage -region [list $left $core_bottom $right $bank_top] -soft
    }

    # DESCRIPTOR, LINK AND POINTER MACROS IN THE MIDDLE BAND
    # They hang from the bottom of the logic band, so that their clock and
    # enable pins, at the top of the pin edge, face the logic. The descriptor
    # faces the tracker to its east, the tables face each other across the
    # pointer channel, and the link memory faces the reader to its west.
    set descriptor [macros_of fakeram7_64x256]
    set link [macros_of fakeram7_256x32]
    set pointers [macros_of fakeregfile_128x64]
    if { [llength $descriptor] != 1 || [llength $link] != 1 || [llength $pointers] != 2 } {
      utl::error FLW 912 "macro_place.tcl: middle-band macros missing or extra"
    }
    set band_top [expr { $core_top - $::env(LOGIC_BAND_HEIGHT) }]
    lassign $pointers tail head
    if { [string match *head* [$tail getName]] } {
      lassign $pointers head tail
    }
    put_macro $descriptor [on_grid $::env(DESCRIPTOR_X)] \
      [below_grid [expr { $band_top - [macro_height $descriptor] }]] MY
    set pointer_y [below_grid [expr { $band_top - [macro_height $tail] }]]
    set tail_x [on_grid $::env(POINTER_X)]
    put_macro $tail $tail_x $pointer_y MY
    put_macro $head [on_grid [expr { $tail_x + [macro_width $tail] + $::env(POINTER_CHANNEL_WIDTH) }]] \
      $pointer_y R0
    put_macro $link [on_grid $::env(LINK_X)] \
      [below_grid [expr { $band_top - [macro_height $link] }]] R0

    # POINTER CHANNEL
    # The tail forward and the table write stage stay between the tables,
    # within 20 um of both: their registers and the logic that feeds them.
    set halo $::env(MACRO_ROWS_HALO_X)
    set channel_left [expr { [[$tail getBBox] xMax] / double($dbu) + $halo }]
    set channel_right [expr { [[$head getBBox] xMin] / double($dbu) - $halo }]
    set region [odb::dbRegion_create $block pointer_channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr { round($channel_left * $dbu) }] \
      [expr { round($pointer_y * $dbu) }] [expr { round($channel_right * $dbu) }] \
      [expr { round($band_top * $dbu) }]
    set group [odb::dbGroup_create $region pointer_channel]
    set members [register_cone $::env(POINTER_CHANNEL_REGISTERS)]
    foreach inst $members {
      $group addInst $inst
    }
    utl::info FLW 916 "macro_place.tcl: [llength $members] cells kept in the pointer channel"
  }

  voq_top {
    # SLICES IN TWO ROWS ABOUT THE SPINE
    # The south row stands as built and the north row is mirrored about x,
    # so that every slice has its pins on the spine.
    set slices [macros_of voq_slice]
    if { [llength $slices] != 8 } {
      utl::error FLW 913 "macro_place.tcl: [llength $slices] slices, 8 expected"
    }
    set step [expr { $::env(SLICE_WIDTH) + $::env(SLICE_CHANNEL_WIDTH) }]
    set north_y [expr { $::env(SPINE_BOTTOM) + $::env(SPINE_HEIGHT) }]
    set south_y [expr { $::env(SPINE_BOTTOM) - $::env(SLICE_HEIGHT) }]
    foreach inst $slices {
      if { ![regexp {u_slice_([0-9]+)} [$inst getName] -> index] } {
        utl::error FLW 914 "macro_place.tcl: slice [$inst getName] has no index"
      }
      set column [expr { $index % 4 }]
      # Slices step on the M5 track pitch as well, so their pins meet the top's tracks.
      set x [on_grid [expr { $::env(SLICE_ORIGIN_X) + $column * $step }] 0.432]
      if { $index < 4 } {
        put_macro $inst $x $south_y R0
      } else {
        put_macro $inst $x $north_y MX
      }
    }
  }
}
