source [file join [file dirname [info script]] scan.tcl]

# Midpoint of the early and late arrival of a rising clock edge at a pin.
proc clock_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 1010 "clocks.tcl: no rising clock edge at [get_full_name $pin]"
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

proc midway { from to } {
  return [list [expr { ([lindex $from 0] + [lindex $to 0]) / 2 }] \
    [expr { ([lindex $from 1] + [lindex $to 1]) / 2 }]]
}

proc place_beside { inst position } {
  $inst setLocation [lindex $position 0] [lindex $position 1]
  $inst setPlacementStatus PLACED
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_loads { net } {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

# The first cell above a clock net that is neither a buffer nor an
# inverter: the clock gate or the port that the net belongs to.
proc clock_source { net } {
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Mean clock arrival of a list of register clock pins.
proc mean_arrival { registers corner } {
  set arrivals [lmap iterm $registers { clock_arrival [timing_pin $iterm] $corner }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

# Buffered nets of an ungated clock from its port down to the first gates.
proc ungated_tree { port_name } {
  set tree_nets {}
  foreach iterm [input_loads [[[ord::get_db_block] findBTerm $port_name] getNet]] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set tree_nets [concat $tree_nets [lindex [clock_branch [output_net $inst]] 0]]
    }
  }
  return $tree_nets
}

# CLOCK CELLS OFF THE STUBS OF ROWS AT MACROS
# A row that ends at a macro takes its supply from the last M5 strap before
# the macro's halo, and the rail beyond it is a thin stub. Each memory clock
# buffer on such a stub moves back over that strap. The tree's own buffers
# stay, since a moved root shifts every register behind it.
proc clock_cell { inst } {
  return [string match macro_clock_* [$inst getName]]
}

proc supply_straps { net_name layer_name } {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      if { [[$box getTechLayer] getName] eq $layer_name && [$box getDY] > [$box getDX] } {
        lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

proc clear_macro_stubs { halo } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr { round($halo * $dbu) }]
  set straps [supply_straps VDD M5]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { ![clock_cell $inst] } {
      continue
    }
    set box [$inst getBBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set crossing [lmap strap $straps { expr { [lindex $strap 1] <= $y && $y <= [lindex $strap 2] ? [lindex $strap 0] : [continue] } }]
    foreach macro $macros {
      if { $y < [$macro yMin] - $halo || $y > [$macro yMax] + $halo } {
        continue
      }
      set row_end [expr { [$macro xMin] - $halo }]
      set before [lmap x $crossing { expr { $x < $row_end ? $x : [continue] } }]
      if { [$box xMax] <= $row_end && [llength $before] > 0 } {
        set last [tcl::mathfunc::max {*}$before]
        if { [$box xMax] > $last + $width / 2 && [$box xMax] > $row_end - 8 * $dbu } {
          $inst setLocation [expr { $last - $width / 2 }] [$box yMin]
          incr moved
          break
        }
      }
      set row_start [expr { [$macro xMax] + $halo }]
      set after [lmap x $crossing { expr { $x > $row_start ? $x : [continue] } }]
      if { [$box xMin] >= $row_start && [llength $after] > 0 } {
        set first [tcl::mathfunc::min {*}$after]
        if { [$box xMin] < $first - $width / 2 && [$box xMin] < $row_start + 8 * $dbu } {
          $inst setLocation [expr { $first - $width / 2 }] [$box yMin]
          incr moved
          break
        }
      }
    }
  }
  return $moved
}
