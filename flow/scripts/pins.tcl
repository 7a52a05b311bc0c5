proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports -quiet $pattern] {
      lappend matches [get_full_name $port]
    }
    foreach name [lsort -dictionary $matches] {
      if { [lsearch -exact $names $name] < 0 } {
        lappend names $name
      }
    }
  }
  return $names
}

# Nearest track of the layer across the edge, in microns.
proc on_track { layer_name position vertical } {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer_name]]
  set lines [expr { $vertical ? [$grid getGridX] : [$grid getGridY] }]
  set origin [lindex $lines 0]
  set step [expr { [lindex $lines 1] - $origin }]
  set index [expr { round(($position * $dbu - $origin) / double($step)) }]
  return [expr { ($origin + $index * $step) / double($dbu) }]
}

# A row of pins along one edge, from a start at a fixed spacing. Each pin
# is of the layer's least width and 84 nm deep.
proc pin_row { names edge layer start spacing } {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr { [[$tech findLayer $layer] getWidth] / double($dbu) }]
  set vertical [expr { $edge in {top bottom} }]
  set position $start
  foreach name $names {
    set along [on_track $layer $position $vertical]
    switch $edge {
      top { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
      bottom { set location [list $along [expr { [$die yMin] / double($dbu) }]] }
      left { set location [list [expr { [$die xMin] / double($dbu) }] $along] }
      right { set location [list [expr { [$die xMax] / double($dbu) }] $along] }
    }
    set size [expr { $vertical ? [list $width 0.084] : [list 0.084 $width] }]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $spacing }]
  }
  return [llength $names]
}

# A group centred on a point of its edge.
proc centred_row { names edge layer centre spacing } {
  set start [expr { $centre - ([llength $names] - 1) * $spacing / 2.0 }]
  return [pin_row $names $edge $layer $start $spacing]
}

switch $::env(DESIGN_NAME) {
  voq_slice {
    # SLICE: ALL SIGNAL PINS ON THE SPINE EDGE
    # Ingress to the west and egress to the east, so that the spine sees the
    # pins of both rows in one order. clk takes the middle of the centre group.
    set edge $::env(PIN_EDGE)
    set spacing $::env(PIN_SPACING)
    set ingress [port_names {in_valid in_sop in_eop in_queue* in_bytes* in_data*}]
    set egress [port_names {out_valid out_sop out_eop out_queue* out_bytes* out_data*}]
    set before_clock [port_names {ring_in_valid ring_in_data* ring_rst_n ring_clk
      scan_in[1] scan_out[1] scan_en scan_in[0] scan_out[0] rst_n send* ready in_hold ret_slot
      ret_pages[0] ret_pages[1] ret_pages[2]}]
    set after_clock [port_names {ret_pages[3] ret_pages[4] ret_pages[5] ret_pages[6] req_valid
      req_port req_beats* ring_out_valid ring_out_data*}]
    set centre [concat $before_clock clk $after_clock]

    set placed 0
    incr placed [pin_row $ingress $edge M5 $::env(INGRESS_PINS_FROM) $spacing]
    incr placed [pin_row $centre $edge M5 [expr { $::env(CLOCK_PIN_AT) \
      - [llength $before_clock] * $spacing }] $spacing]
    incr placed [pin_row $egress $edge M5 $::env(EGRESS_PINS_FROM) $spacing]
  }

  voq_top {
    # TOP: WEST INGRESS, EAST EGRESS, SOUTH CONTROL
    # Stream pins are centred on the spine and control pins on the channel
    # between columns 1 and 2. The north edge and its strip have none.
    set spine_centre [expr { $::env(SPINE_BOTTOM) + $::env(SPINE_HEIGHT) / 2.0 }]
    set channel_centre [expr { $::env(SLICE_ORIGIN_X) + 2 * $::env(SLICE_WIDTH) \
      + 1.5 * $::env(SLICE_CHANNEL_WIDTH) }]
    set placed 0
    foreach {stream edge} {ing0 left ing1 left egr0 right egr1 right} {
      set names [port_names [list ${stream}_valid ${stream}_ready ${stream}_credit ${stream}_sop \
        ${stream}_eop ${stream}_queue* ${stream}_bytes* ${stream}_data*]]
      if { [string index $stream end] eq "0" } {
        incr placed [centred_row $names $edge M4 $spine_centre 0.144]
      } else {
        incr placed [centred_row $names $edge M6 $spine_centre 0.128]
      }
    }
    set ring [port_names {ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
    incr placed [centred_row $ring bottom M5 $channel_centre 0.096]
    set control [port_names {scan_in* rst_n ring_rst_n clk ring_clk test_mode scan_en
      scan_out*}]
    incr placed [centred_row $control bottom M7 $channel_centre 0.192]
  }
}

if { $placed != [llength [get_ports *]] } {
  utl::error FLW 901 "pins.tcl: $placed of [llength [get_ports *]] ports have a place"
}

# The pins are final here. Fixed, they stay where they are when the flow
# places pins again after the power grid.
foreach port [[ord::get_db_block] getBTerms] {
  foreach pin [$port getBPins] {
    $pin setPlacementStatus FIRM
  }
}
