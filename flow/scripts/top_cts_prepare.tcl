# CLOCK WIRE ESTIMATE
# The trunk from the south pin and the spine's tree are routed on M5 and
# above, whose resistance is under half of the platform's clock wire value.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# The placement's repairs can take an input's port buffer into the logic
# behind it (ing1_bytes[7] and [8] in top-v11), which leaves gates on the
# port. Each input with a gate among its loads gets a buffer at its pin
# again, held from here on. Inputs into flops alone get their hold cells
# later.
set ::clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ::clock_ports [get_full_name $source]
  }
}
proc buffer_gated_inputs { clock_ports } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rebuffered 0
  foreach port [$block getBTerms] {
    if { [$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || [$port getName] in $clock_ports } {
      continue
    }
    set net [$port getNet]
    set gates {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [$master getName]] && ![$master isSequential] \
          && ![$master isBlock] } {
        lappend gates $iterm
      }
    }
    if { [llength $gates] == 0 } {
      continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -location [list $x $y] \
      -buffer_name port_input -net_name port_input]
    set_dont_touch [get_cells [get_name $buffer]]
    incr rebuffered
  }
  if { $rebuffered > 0 } {
    detailed_placement
  }
  return $rebuffered
}

set rebuffered [buffer_gated_inputs $::clock_ports]
utl::info FLW 1018 "top_cts_prepare.tcl: $rebuffered input ports buffered again at their pins"
