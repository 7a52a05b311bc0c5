source [file join [file dirname [info script]] scan.tcl]

# CLOCK WIRE ESTIMATE
# The tree is routed on M5 and above, whose resistance is under half of the
# platform's clock wire value.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS OFF THE TREE
# The tree builder would balance the memories on a tree of their own, with
# its own insertion delay. Their clock pins are taken off here and hung on
# the register tree once it stands (cts_finish.tcl).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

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
