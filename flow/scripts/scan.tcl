proc dbu_per_micron { } {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

# SCAN FLOP SWAP
# Every plain flop gets the mux-D twin of the same drive and threshold
# voltage. The twin keeps the flop's name, so timing reports and the
# register checks still find it.
proc scan_twin { master_name } {
  if { [regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt] } {
    return "SDF${edge}${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc swap_scan_flops { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_port [$block findBTerm scan_en]
  if { $enable_port eq "NULL" || [$enable_port getNet] eq "NULL" } {
    utl::error FLW 920 "scan.tcl: no scan_en port to drive the scan enables"
  }
  set enable_net [$enable_port getNet]

  set swapped 0
  set unswappable {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![[$inst getMaster] isSequential] || [string match ICG* $master_name] } {
      continue
    }
    set twin [scan_twin $master_name]
    if { $twin eq "" } {
      if { [string match DFF* $master_name] } {
        lappend unswappable "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      if { $net ne "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }

  if { [llength $unswappable] > 0 } {
    utl::error FLW 921 "scan.tcl: flops without a scan twin: [lrange $unswappable 0 9]"
  }
  utl::info FLW 922 "scan.tcl: $swapped flops swapped for scan flops"
}

# CLOCK TRACING
# A flop's branch is the net on its clock pin. Its root is the port reached
# through clock gates, buffers and inverters.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc passes_through { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [string match ICG* $name] } {
    return [$inst findITerm CLK]
  }
  if { [regexp {^(BUF|INV|CKINV|HB)} $name] } {
    return [$inst findITerm A]
  }
  return "NULL"
}

proc clock_root { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set input [passes_through [$driver getInst]]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc source_flop { net } {
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# A first synchronizer stage takes its data straight from a flop of the
# other clock.
proc is_first_sync_stage { inst root } {
  set source [source_flop [[$inst findITerm D] getNet]]
  if { $source eq "NULL" } {
    return 0
  }
  set clock_pin [$source findITerm CLK]
  if { $clock_pin eq "NULL" } {
    return 0
  }
  set source_root [clock_root [$clock_pin getNet]]
  return [expr { $source_root ne "" && $source_root ne $root }]
}

# CHAIN ORDER
# Flops of one branch are taken together in a serpentine over strips of
# rows, and branches follow each other from the scan input onwards.
proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc serpentine { insts strip } {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set band [expr { int($y / $strip) }]
    set key [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc order_branches { branches start } {
  set ordered {}
  set here $start
  set strip [expr { 5.4 * [dbu_per_micron] }]
  while { [dict size $branches] > 0 } {
    set best ""
    set best_distance 0
    set best_reverse 0
    dict for {branch insts} $branches {
      set path [serpentine $insts $strip]
      set to_first [distance $here [inst_centre [lindex $path 0]]]
      set to_last [distance $here [inst_centre [lindex $path end]]]
      set reverse [expr { $to_last < $to_first }]
      set reach [expr { min($to_first, $to_last) }]
      if { $best eq "" || $reach < $best_distance } {
        set best $branch
        set best_distance $reach
        set best_reverse $reverse
        set best_path $path
      }
    }
    if { $best_reverse } {
      set best_path [lreverse $best_path]
    }
    lappend ordered $best $best_path
    set here [inst_centre [lindex $best_path end]]
    dict unset branches $best
  }
  return $ordered
}

proc port_position { bterm } {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    return {0 0}
  }
  set box [[lindex $pins 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# STITCHING
proc fresh_net { block name } {
  set candidate $name
  set count 0
  while { [$block findNet $candidate] ne "NULL" } {
    set candidate "${name}_$count"
    incr count
  }
  return [odb::dbNet_create $block $candidate]
}

proc lockup_latch { block chain count clock_net data_net position } {
  set master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
  set latch [odb::dbInst_create $block $master "scan_lockup_${chain}_$count"]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set output [fresh_net $block "scan_lockup_${chain}_${count}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation [lindex $position 0] [lindex $position 1]
  $latch setPlacementStatus PLACED
  return $output
}

# The scan output is tied low in the RTL. Its tie, and the port buffer if
# there is one, give way to the last flop of the chain.
proc drive_scan_output { block port net } {
  set target $port
  set old_net [$port getNet]
  if { $old_net ne "NULL" } {
    set driver [net_driver $old_net]
    if { $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] \
        && [llength [$old_net getITerms]] == 1 } {
      set target [[$driver getInst] findITerm A]
      set old_net [$target getNet]
    }
  }
  if { $old_net ne "NULL" } {
    $target disconnect
    # A tie net that keeps other loads must not keep the port's name, or the
    # netlist written from the database ties the port as well.
    if { [$old_net getName] eq [$port getName] } {
      set count 0
      while { [$block findNet "scan_out_tie_$count"] ne "NULL" } {
        incr count
      }
      $old_net rename "scan_out_tie_$count"
    }
    if { [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0 } {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if { [string match TIE* [[$inst getMaster] getName]] } {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $target connect $net
}

# Scan flops of one clock, by branch, and the first synchronizer stages
# among them.
proc scan_flops { root } {
  set branches [dict create]
  set first_stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set branch [[$inst findITerm CLK] getNet]
    if { $branch eq "NULL" || [clock_root $branch] ne $root } {
      continue
    }
    dict lappend branches [$branch getName] $inst
    if { [is_first_sync_stage $inst $root] } {
      lappend first_stages $inst
    }
  }
  return [list $branches $first_stages]
}

# A chain must not end on a first synchronizer stage: the last flop
# changes places with the latest one before it that is not.
proc keep_off_first_stage { path first_stages chain } {
  set end [expr { [llength $path] - 1 }]
  for { set index $end } { $index >= 0 } { incr index -1 } {
    if { [lsearch -exact $first_stages [lindex $path $index]] < 0 } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 932 "scan.tcl: chain $chain can only end on a first synchronizer stage"
  }
  if { $index != $end } {
    set keep [lindex $path $index]
    set path [lreplace $path $index $index]
    lappend path $keep
  }
  return $path
}

# Chain elements are flops or chains of hardened blocks, each a list of
# scan input pin, scan output pin, clock net and branch. A lockup latch
# on the earlier element's clock goes wherever the branch changes, and
# after the last flop of a chain that leaves a hardened block. A block's
# chain already ends on its own latch, so none follows a block.
proc flop_element { flop } {
  set clock [[$flop findITerm CLK] getNet]
  return [list [$flop findITerm SI] [$flop findITerm QN] $clock [$clock getName]]
}

proc connect_chain { chain elements scan_in scan_out { end_latch 0 } } {
  set block [ord::get_db_block]
  set in_port [$block findBTerm $scan_in]
  set out_port [$block findBTerm $scan_out]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    utl::error FLW 930 "scan.tcl: chain $chain needs ports $scan_in and $scan_out"
  }
  if { [$in_port getNet] eq "NULL" } {
    $in_port connect [fresh_net $block $scan_in]
  }
  set data_net [$in_port getNet]
  set previous ""
  set latches 0
  set count 0
  foreach element $elements {
    lassign $element input output clock branch
    if { $previous ne "" && [lindex $previous 3] ne $branch \
        && ![[[[lindex $previous 1] getInst] getMaster] isBlock] } {
      set box [[[lindex $previous 1] getInst] getBBox]
      set data_net [lockup_latch $block $chain $latches [lindex $previous 2] $data_net \
        [list [$box xMin] [$box yMin]]]
      incr latches
    }
    if { [$input getNet] ne "NULL" } {
      $input disconnect
    }
    $input connect $data_net
    set data_net [$output getNet]
    if { $data_net eq "NULL" } {
      set data_net [fresh_net $block "scan_${chain}_${count}_q"]
      $output connect $data_net
    }
    set previous $element
    incr count
  }
  if { $end_latch } {
    set box [[[lindex $previous 1] getInst] getBBox]
    set data_net [lockup_latch $block $chain $latches [lindex $previous 2] $data_net \
      [list [$box xMin] [$box yMin]]]
    incr latches
  }
  drive_scan_output $block $out_port $data_net
  return $latches
}

# SLICE CHAINS
proc stitch_chain { chain root scan_in scan_out } {
  lassign [scan_flops $root] branches first_stages
  if { [dict size $branches] == 0 } {
    utl::error FLW 931 "scan.tcl: no scan flops on clock $root"
  }
  set in_port [[ord::get_db_block] findBTerm $scan_in]
  set ordered [order_branches $branches [port_position $in_port]]
  lset ordered end [keep_off_first_stage [lindex $ordered end] $first_stages $chain]

  set elements {}
  foreach {branch path} $ordered {
    foreach flop $path {
      lappend elements [flop_element $flop]
    }
  }
  set latches [connect_chain $chain $elements $scan_in $scan_out 1]
  utl::info FLW 933 "scan.tcl: chain $chain on $root: [llength $elements] flops,\
    [dict size $branches] branches, $latches lockup latches, $scan_in to $scan_out"
}

# TOP CHAINS
# Chain k on clk enters slice k's own clk chain at scan_in[k], then takes
# the top's clk flops nearest that slice. The ring chain takes the ring
# chains of all eight slices in turn, as the RTL joins them, then the top's
# ring_clk flops. The slice inputs then match the RTL.
proc slice_element { slice clock_pin scan_in scan_out } {
  set clock [[$slice findITerm $clock_pin] getNet]
  return [list [$slice findITerm $scan_in] [$slice findITerm $scan_out] $clock \
    "block [$slice getName]"]
}

proc pin_edge_centre { slice } {
  set box [$slice getBBox]
  set y [expr { [$slice getOrient] eq "MX" ? [$box yMin] : [$box yMax] }]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $y]
}

proc stitch_top_chains { } {
  set block [ord::get_db_block]
  set slices [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "voq_slice" \
        && [regexp {u_slice_([0-9]+)} [$inst getName] -> index] } {
      dict set slices $index $inst
    }
  }
  if { [dict size $slices] != 8 } {
    utl::error FLW 934 "scan.tcl: [dict size $slices] slices, 8 expected"
  }

  lassign [scan_flops clk] branches first_stages
  set shares [dict create]
  dict for {branch flops} $branches {
    foreach flop $flops {
      set here [inst_centre $flop]
      set nearest ""
      dict for {index slice} $slices {
        set reach [distance $here [pin_edge_centre $slice]]
        if { $nearest eq "" || $reach < $best } {
          set nearest $index
          set best $reach
        }
      }
      dict lappend shares $nearest $branch $flop
    }
  }
  dict for {index slice} $slices {
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    set share [dict create]
    if { [dict exists $shares $index] } {
      foreach {branch flop} [dict get $shares $index] {
        dict lappend share $branch $flop
      }
    }
    set elements [list [slice_element $slice clk "scan_in\[0\]" "scan_out\[0\]"]]
    if { [dict size $share] > 0 } {
      set ordered [order_branches $share [pin_edge_centre $slice]]
      lset ordered end [keep_off_first_stage [lindex $ordered end] $first_stages $index]
      foreach {branch path} $ordered {
        foreach flop $path {
          lappend elements [flop_element $flop]
        }
      }
    }
    set latches [connect_chain $index $elements $scan_in $scan_out]
    utl::info FLW 935 "scan.tcl: chain $index on clk: [$slice getName], then\
      [expr { [llength $elements] - 1 }] top flops, $latches lockup latches"
  }

  set elements {}
  foreach index [lsort -integer [dict keys $slices]] {
    lappend elements [slice_element [dict get $slices $index] ring_clk "scan_in\[1\]" \
      "scan_out\[1\]"]
  }
  lassign [scan_flops ring_clk] branches first_stages
  set top_flops 0
  if { [dict size $branches] > 0 } {
    set last_slice [dict get $slices [lindex [lsort -integer [dict keys $slices]] end]]
    set ordered [order_branches $branches [pin_edge_centre $last_slice]]
    lset ordered end [keep_off_first_stage [lindex $ordered end] $first_stages 8]
    foreach {branch path} $ordered {
      foreach flop $path {
        lappend elements [flop_element $flop]
        incr top_flops
      }
    }
  }
  set latches [connect_chain 8 $elements "scan_in\[8\]" "scan_out\[8\]"]
  utl::info FLW 935 "scan.tcl: chain 8 on ring_clk: the eight slices, then $top_flops top\
    flops, $latches lockup latches"
}
