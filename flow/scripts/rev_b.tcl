source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REV_B_BASE_ODB) $::env(REV_B_BASE_SDC)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X

# Worst setup and hold slack over both corners, on wires extracted afresh
proc extracted_slack { stage } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/rev_b.spef
  read_spef $::env(OBJECTS_DIR)/rev_b.spef
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 1204 "rev_b.tcl: $stage, worst setup slack [format %.1f $setup] ps, hold slack\
    [format %.1f $hold] ps"
  return [list $setup $hold]
}
extracted_slack "base"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cut [expr { [$die yMax] - round($::env(NORTH_STRIP_HEIGHT) * $dbu) }]
utl::info FLW 1200 "rev_b.tcl: north edge from [expr { [$die yMax] / double($dbu) }] to\
  [expr { $cut / double($dbu) }] um"

# STRIP CONTENTS
# The base keeps rows, cells, signal pins and signal wires out of the
# strip. Whatever is found there is reported, and cells and wires are
# taken out of it.
set rows 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > $cut } {
    odb::dbRow_destroy $row
    incr rows
  }
}

set blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMax] <= $cut } {
    continue
  }
  if { [$box yMin] < $cut } {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] $cut
  }
  odb::dbBlockage_destroy $blockage
  incr blockages
}

set obstructions 0
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] yMax] > $cut } {
    odb::dbObstruction_destroy $obstruction
    incr obstructions
  }
}

set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if { [[$bpin getBBox] yMax] > $cut } {
      lappend pins [$bterm getName]
    }
  }
}
if { [llength $pins] > 0 } {
  utl::error FLW 1201 "rev_b.tcl: [llength $pins] signal pins in the strip, such as [lrange $pins 0 4]"
}

set fill 0
set moved {}
foreach inst [$block getInsts] {
  if { [[$inst getBBox] yMax] <= $cut } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] } {
    utl::error FLW 1202 "rev_b.tcl: [$inst getName] reaches into the strip"
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    odb::dbInst_destroy $inst
    incr fill
  } else {
    lappend moved $inst
  }
}

set touched {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  if { [[[$net getWire] getBBox] yMax] > $cut } {
    lappend touched $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched } {
      lappend touched $net
    }
  }
}
utl::info FLW 1203 "rev_b.tcl: in the strip $rows rows, $blockages blockages, $obstructions\
  obstructions, $fill fill and tap cells, [llength $moved] other cells, [llength $touched] signal nets"

# OUTLINE
# Die and core lose the strip, and the core keeps its inset on the north
# edge. Tracks are made again so that they end at the new edge.
set inset [expr { [$die yMax] - [$core yMax] }]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] $cut]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr { $cut - $inset }]]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

# POWER GRID
# The base's grid goes whole, with its supply pins, and the top's grid
# script lays it again on the cut outline. Its straps keep their places,
# since they follow the core's south-west corner and the slices' pins, so
# the bumps land on the same M9 straps.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)

# CELLS AND WIRES OUT OF THE STRIP
# A cell in the strip goes down to the highest row and is legalized there
# with the fill taken out, and every net that reached into the strip is
# routed again.
global_route -start_incremental
if { [llength $moved] > 0 } {
  set top_row 0
  foreach row [$block getRows] {
    set top_row [expr { max($top_row, [[$row getBBox] yMin]) }]
  }
  remove_fillers
  foreach inst $moved {
    $inst setLocation [[$inst getBBox] xMin] $top_row
  }
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
}
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/rev_b_drc.rpt -verbose 1

# TIMING
# Only a corner that fails is repaired, by sizing and buffering alone so
# that the netlist keeps its logic, and the repaired cells are placed and
# routed again.
lassign [extracted_slack "after the cut"] setup hold
if { $setup < 0 || $hold < 0 } {
  remove_fillers
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_timing_helper -skip_pin_swap -skip_gate_cloning
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/rev_b_repair_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extracted_slack "after repair"
}

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
