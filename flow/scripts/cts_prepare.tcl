source [file join [file dirname [info script]] scan.tcl]

# CLOCK WIRE ESTIMATE
# The tree is routed on M4 to M6, whose resistance is under half of the
# platform's clock wire value.
set_wire_rc -clock -layer M5

# CLOCK SOURCES
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# PORT REGISTERS BESIDE THEIR PINS
# Every slice port is registered within PORT_REGISTER_REACH of its pin. The
# placer leaves some registers far inside, pulled by their other end (the
# output registers by the page banks' read data), so those are moved to the
# pin, with the buffers between them and the pin, before the tree is built.
# The gate that an input enables (in_valid) goes with its register.
proc port_cells { port } {
  set cells {}
  set net [$port getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { [$port getIoType] eq "OUTPUT" } {
      set driver [net_driver $net]
      if { $driver eq "NULL" } {
        return {}
      }
      set inst [$driver getInst]
      lappend cells $inst
      if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        return [expr { [[$inst getMaster] isSequential] ? $cells : {} }]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] } }]
      set ends [lmap inst $loads { expr { [[$inst getMaster] isSequential] ? $inst : [continue] } }]
      if { [llength $ends] > 0 && [llength $ends] == [llength $loads] } {
        return [concat $cells $ends]
      }
      if { [llength $loads] != 1 || ![regexp {^(BUF|INV)} [[[lindex $loads 0] getMaster] getName]] } {
        return {}
      }
      lappend cells [lindex $loads 0]
      set net [[[lindex $loads 0] findITerm Y] getNet]
    }
  }
  return {}
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr { round($dbu) }]
set reach [expr { round($::env(PORT_REGISTER_REACH) * $dbu) }]
set moved 0
foreach port [$block getBTerms] {
  if { [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports } {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { min(max([$box xMin], [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max([$box yMin], [$core yMin] + $inset), [$core yMax] - $inset) }]
  set cells [port_cells $port]
  set far 0
  foreach inst $cells {
    if { [[$inst getMaster] isSequential] && [distance [inst_centre $inst] [list $x $y]] > $reach } {
      set far 1
    }
  }
  if { $far } {
    foreach inst $cells {
      $inst setLocation $x $y
    }
    incr moved
  }
}

# OUTPUT BUFFERS
# The scan chains are stitched after the flow has buffered the ports, and
# a scan output can be left driven by its last flop: every output that has
# no buffer of its own gets one at its pin.
set buffered 0
foreach port [$block getBTerms] {
  if { [$port getSigType] ne "SIGNAL" || [$port getIoType] ne "OUTPUT" } {
    continue
  }
  set driver [net_driver [$port getNet]]
  if { $driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { min(max([$box xMin], [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu) }]
  set y [expr { min(max([$box yMin], [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu) }]
  insert_buffer -buffer_cell $::env(OUTPUT_BUFFER) -net [get_nets [[$port getNet] getName]] \
    -location [list $x $y] -buffer_name output_buffer -net_name output_net
  incr buffered
}
detailed_placement
utl::info FLW 1002 "cts_prepare.tcl: registers of $moved ports moved to their pins,\
  $buffered outputs buffered"

# MEMORY CLOCK PINS OFF THE TREE
# The tree builder would balance the memories on a tree of their own, with
# its own insertion delay. Their clock pins are taken off here and hung on
# the register tree once it stands (cts_finish.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [clock_root $net] ni $clock_ports } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 1001 "cts_prepare.tcl: [llength $::macro_clock_pins] memory clock pins taken off the tree"
