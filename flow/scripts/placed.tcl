set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

# MACRO LEGALITY
# Each macro must lie inside the die, on the manufacturing grid, fixed in
# place and clear of every other macro.
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend faults "[$inst getName] outside the die"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend faults "[$inst getName] off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "[$inst getName] not fixed ([$inst getPlacementStatus])"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if { [llength $faults] > 0 } {
  utl::error FLW 970 "placed.tcl: illegal macros: [join $faults {; }]"
}

# CELL LEGALITY
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_check_placement.rpt

# PLACED DESIGN FOR OTHER TOOLS
# The layout goes out as DEF as well, since other tools can't read the database.
write_def $::env(RESULTS_DIR)/3_place.def
utl::info FLW 971 "placed.tcl: [llength $macros] macros legal, placement checked"
