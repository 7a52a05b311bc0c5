# The routed top's last hold misses, mended on the extracted wires. The
# constraints are read again with each corner's own port reference, as the
# sign-off reads them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 1_2_yosys.sdc
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_references.tcl]
source $::env(TOP_TREE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc extracted_slack { stage } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/top_eco.spef
  read_spef $::env(OBJECTS_DIR)/top_eco.spef
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 1300 "top_eco.tcl: $stage, worst setup slack [format %.1f $setup] ps, hold slack\
    [format %.1f $hold] ps"
  return [list $setup $hold]
}
extracted_slack "routed"

# HOLD CELLS ON THE SHORT BRANCH
# Each end under TOP_ECO_HOLD_FLOOR gets a hold cell in front of the input
# pin of its worst hold path that has the most setup slack, so that the
# late paths into the same end keep their time. The smallest cell that
# lifts the end to the floor, and keeps TOP_ECO_SETUP_FLOOR on every path
# through it, stays.
set hold_floor $::env(TOP_ECO_HOLD_FLOOR)
set setup_floor $::env(TOP_ECO_SETUP_FLOOR)
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set added {}
set tried {}

proc pin_slack { pin side } {
  set slack [get_property $pin slack_$side]
  if { $slack eq "" || $slack eq "INF" } {
    return 1e9
  }
  return $slack
}

global_route -start_incremental
remove_fillers
for { set round 0 } { $round < 1000 } { incr round } {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_floor]
  set paths [lmap path $paths {
    if { [dict exists $tried [get_full_name [get_property $path endpoint]]] } continue
    set path
  }]
  if { [llength $paths] == 0 } {
    break
  }
  set path [lindex $paths 0]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  dict set tried $end_name 1

  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] || [get_property $pin direction] ne "input" } {
      continue
    }
    lappend pins [list [pin_slack $pin max] [get_full_name $pin]]
  }

  # Each of the three pins with the most setup slack takes each hold cell on
  # trial, but for pins on the held input nets. The trial that lifts the end most and keeps the setup floor on
  # every path through its cell is made.
  set choice {}
  set choice_hold [expr { [pin_slack $end min] + 0.5 }]
  foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 0 2] {
    set pin_name [lindex $entry 1]
    foreach cell $hold_cells {
      if { [catch { insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -buffer_name eco_trial \
          -net_name eco_trial } buffer] } {
        break
      }
      set hold [pin_slack $end min]
      set setup [pin_slack [get_pins [get_name $buffer]/Y] max]
      remove_buffers [list [get_name $buffer]]
      if { $setup < $setup_floor } {
        break
      }
      if { $hold > $choice_hold } {
        set choice [list $pin_name $cell]
        set choice_hold $hold
      }
      if { $hold >= $hold_floor } {
        break
      }
    }
  }
  if { [llength $choice] == 0 } {
    utl::warn FLW 1301 "top_eco.tcl: no hold cell lifts $end_name and keeps the setup floor"
    continue
  }
  lassign $choice kept_pin kept_cell
  lassign [[[$block findITerm $kept_pin] getInst] getLocation] x y
  set buffer [insert_buffer -buffer_cell $kept_cell -load_pins [list $kept_pin] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco_hold -net_name eco_hold]
  set kept [get_name $buffer]
  set kept_hold [pin_slack $end min]
  if { $kept_hold < $hold_floor } {
    dict unset tried $end_name
  }
  lappend added $kept
  utl::info FLW 1302 "top_eco.tcl: $kept_cell before $kept_pin, $end_name hold [format %.1f $kept_hold] ps,\
    setup through it [format %.1f [pin_slack [get_pins $kept/Y] max]] ps"
}

# PLACEMENT AND ROUTES OF THE NEW CELLS
# Only the new cells move in legalization, and the nets they cut are routed
# again from their remaining wires.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/top_eco_drc.rpt -verbose 1

utl::info FLW 1303 "top_eco.tcl: [llength $added] hold cells added"
extracted_slack "after the hold cells"
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
