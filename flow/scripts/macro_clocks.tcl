source [file join [file dirname [info script]] scan.tcl]

# Midpoint of the early and late arrival of a rising clock edge at a pin.
proc clock_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 1010 "macro_clocks.tcl: no rising clock edge at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc timing_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc microns { length } {
  return [expr { $length / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# Buffered nets of the tree below a clock net, and the registers that it
# clocks, behind clock gates too. The net of the gate itself is left out:
# a clock gate has the drive for its own tree alone.
proc clock_branch { root } {
  set tree_nets {}
  set registers {}
  set frontier [list [list $root 1]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach item $frontier {
      lassign $item net on_tree
      if { $on_tree && [string match BUF* [[[[net_driver $net] getInst] getMaster] getName]] } {
        lappend tree_nets $net
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match BUF* $master] } {
          lappend next [list [[$inst findITerm Y] getNet] $on_tree]
        } elseif { [string match ICG* $master] } {
          lappend next [list [[$inst findITerm GCLK] getNet] 0]
        } elseif { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
          lappend registers $iterm
        }
      }
    }
    set frontier $next
  }
  return [list $tree_nets $registers]
}

# The tree net whose arrival, with the delay expected from there to the
# memory, comes nearest to the target.
proc nearest_tap { taps target position fixed per_micron } {
  set best ""
  foreach tap $taps {
    lassign $tap net arrival place
    set expected [expr { $arrival + $fixed + $per_micron * [microns [distance $place $position]] }]
    set miss [expr { abs($expected - $target) }]
    if { $best eq "" || $miss < $best_miss } {
      set best $tap
      set best_miss $miss
    }
  }
  return $best
}

# Least-squares line through the delays from tap to memory over distance.
proc fit_delay { samples } {
  set count [llength $samples]
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach sample $samples {
    lassign $sample x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    set sum_xx [expr { $sum_xx + $x * $x }]
    set sum_xy [expr { $sum_xy + $x * $y }]
  }
  set spread [expr { $count * $sum_xx - $sum_x * $sum_x }]
  if { $count < 2 || $spread < 1e-6 } {
    return [list [expr { $sum_y / $count }] 0.0]
  }
  set slope [expr { max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread) }]
  return [list [expr { ($sum_y - $slope * $sum_x) / $count }] $slope]
}

proc place_beside { inst position } {
  $inst setLocation [lindex $position 0] [lindex $position 1]
  $inst setPlacementStatus PLACED
}

# MEMORY CLOCKS ON THE REGISTER TREE
# Each memory gets a buffer at its clock pins, fed from a second buffer
# that stands beside the driver of a net of the register tree, so that the
# tree itself carries no long wire. The tap is the net whose arrival puts
# the memory MACRO_CLOCK_EARLY ahead of the mean of the registers on its
# branch at MACRO_CLOCK_CORNER, where hold binds. Hold into the memory is
# then met by the early clock rather than by buffers on every input. The
# delay from tap to memory is fitted over all memories after each round.
set corner $::env(MACRO_CLOCK_CORNER)
set early $::env(MACRO_CLOCK_EARLY)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
estimate_parasitics -placement

set memories [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend memories $inst_name [list $pin_name $net_name]
}

set branches [dict create]
set hung {}
set count 0
dict for {inst_name pins} $memories {
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  if { ![dict exists $branches $net_name] } {
    lassign [clock_branch [$block findNet $net_name]] tree_nets registers
    set arrivals [lmap iterm $registers { clock_arrival [timing_pin $iterm] $corner }]
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set taps {}
    foreach net $tree_nets {
      set driver [net_driver $net]
      lappend taps [list $net [clock_arrival [timing_pin $driver] $corner] \
        [inst_centre [$driver getInst]]]
    }
    dict set branches $net_name [list $mean $taps]
    utl::info FLW 1011 [format "macro_clocks.tcl: %s clocks %d registers at a mean of %.1f ps (%s)" \
      $net_name [llength $registers] $mean $corner]
  }

  set feed [odb::dbInst_create $block $buffer_master "macro_clock_feed_$count"]
  set drive [odb::dbInst_create $block $buffer_master "macro_clock_drive_$count"]
  set feed_net [fresh_net $block "macro_clock_feed_$count"]
  set drive_net [fresh_net $block "macro_clock_$count"]
  [$feed findITerm Y] connect $feed_net
  [$drive findITerm A] connect $feed_net
  [$drive findITerm Y] connect $drive_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $drive_net
  }
  set first [$inst findITerm [lindex $pins 0 0]]
  place_beside $drive [iterm_centre $first]
  lappend hung [list $inst_name $net_name $first $feed $drive]
  incr count
}

set fixed $::env(MACRO_CLOCK_BUFFER_DELAY)
set per_micron $::env(MACRO_CLOCK_WIRE_DELAY)
for { set round 0 } { $round < 3 } { incr round } {
  set changed 0
  foreach memory $hung {
    lassign $memory inst_name net_name first feed drive
    lassign [dict get $branches $net_name] mean taps
    set tap [nearest_tap $taps [expr { $mean - $early }] [iterm_centre $first] $fixed $per_micron]
    lassign $tap net arrival place
    set input [$feed findITerm A]
    if { [$input getNet] eq $net } {
      continue
    }
    if { [$input getNet] ne "NULL" } {
      $input disconnect
    }
    $input connect $net
    place_beside $feed $place
    incr changed
  }
  if { $changed == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement

  set samples {}
  foreach memory $hung {
    lassign $memory inst_name net_name first feed
    set tap_driver [net_driver [[$feed findITerm A] getNet]]
    set tap_arrival [clock_arrival [timing_pin $tap_driver] $corner]
    set arrival [clock_arrival [timing_pin $first] $corner]
    set reach [microns [distance [inst_centre [$tap_driver getInst]] [iterm_centre $first]]]
    lappend samples [list $reach [expr { $arrival - $tap_arrival }]]
  }
  lassign [fit_delay $samples] fixed per_micron
  utl::info FLW 1013 [format "macro_clocks.tcl: round %d moved %d taps; tap to memory %.1f ps\
    and %.3f ps/um" $round $changed $fixed $per_micron]
}

foreach memory $hung {
  lassign $memory inst_name net_name first feed
  set target [expr { [lindex [dict get $branches $net_name] 0] - $early }]
  set arrival [clock_arrival [timing_pin $first] $corner]
  utl::info FLW 1012 [format "macro_clocks.tcl: %s on %s, %.1f ps against a target of %.1f (%s)" \
    $inst_name [[[$feed findITerm A] getNet] getName] $arrival $target $corner]
}
# The repairs that follow must leave these buffers as placed here.
foreach memory $hung {
  lassign $memory inst_name net_name first feed drive
  $feed setDoNotTouch 1
  $drive setDoNotTouch 1
}
global_connect
