source [file join [file dirname [info script]] clocks.tcl]

# LOCKUP LATCHES ON THEIR BRANCH'S LEAVES
# The tree builder gives every lockup latch a leaf buffer of its own, since
# it opens on the other edge. A latch only has to follow its branch, so it
# moves to the leaf net of the flop that feeds it, and the lone buffer goes.
# The latch stands beside that flop, which may have moved to its pin since
# the chains were stitched, so that the leaf carries no long wire.
set block [ord::get_db_block]
set moved_latches 0
set removed_buffers 0
set latches [lmap inst [$block getInsts] { expr { [string match scan_lockup_* [$inst getName]] ? $inst : [continue] } }]
foreach latch $latches {
  set clock_pin [$latch findITerm CLK]
  set own_net [$clock_pin getNet]
  set flop [source_flop [[$latch findITerm D] getNet]]
  if { $flop eq "NULL" || [$flop findITerm CLK] eq "NULL" } {
    continue
  }
  set leaf_net [[$flop findITerm CLK] getNet]
  if { $leaf_net eq $own_net || [clock_source $leaf_net] ne [clock_source $own_net] } {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $leaf_net
  set box [$flop getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  incr moved_latches
  set driver [net_driver $own_net]
  if { [llength [input_loads $own_net]] == 0 && $driver ne "NULL" \
      && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $own_net
    incr removed_buffers
  }
}
detailed_placement
utl::info FLW 1014 "cts_finish.tcl: $moved_latches lockup latches moved to their branch's leaves,\
  $removed_buffers clock buffers removed"
estimate_parasitics -placement

# SMALL GROUPS ON THEIR GATE
# Below a clock gate the tree builder always puts a buffer, even where the
# gate has only a handful of registers. A gate with one buffer below it and
# at most GATE_DIRECT_LOADS loads drives them itself, at GATE_DIRECT_CELL,
# and the buffer goes.
set direct 0
if { $::env(GATE_DIRECT_LOADS) > 0 } {
  set gates [lmap inst [$block getInsts] { expr { [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue] } }]
  foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set below [input_loads $gate_net]
    if { [llength $below] != 1 } {
      continue
    }
    set buffer [[lindex $below 0] getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] } {
      continue
    }
    set leaf_net [output_net $buffer]
    set loads [input_loads $leaf_net]
    if { [llength $loads] > $::env(GATE_DIRECT_LOADS) } {
      continue
    }
    if { [llength [lmap iterm $loads { expr { [[[$iterm getInst] getMaster] isSequential] ? [continue] : $iterm } }]] > 0 } {
      continue
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
    foreach iterm $loads {
      $iterm connect $gate_net
    }
    $gate swapMaster [[ord::get_db] findMaster $::env(GATE_DIRECT_CELL)]
    incr direct
  }
}
utl::info FLW 1016 "cts_finish.tcl: $direct clock gates drive their registers without a buffer"
estimate_parasitics -placement

# INPUT REGISTERS EARLY
# Inputs have no minimum delay outside the slice, so hold at the input
# registers is met by their own clock, which comes early. The gate of each
# group in PORT_CLOCK_GATES, through the buffer that feeds it alone, moves
# to the net of the ungated tree that puts its registers PORT_CLOCK_EARLY
# ahead of the mean of all registers at MACRO_CLOCK_CORNER. The gate's
# enable comes from a port, so a tap must leave it PORT_GATE_SLACK of setup.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set corner $::env(MACRO_CLOCK_CORNER)
lassign [clock_branch [output_net [[lindex [input_loads [[$block findBTerm clk] getNet]] 0] getInst]]] \
  - all_registers
set target [expr { [mean_arrival $all_registers $corner] - $::env(PORT_CLOCK_EARLY) }]
set taps [ungated_tree clk]
foreach gate_name $::env(PORT_CLOCK_GATES) {
  set gate [$block findInst $gate_name]
  set registers [lindex [clock_branch [[$gate findITerm GCLK] getNet]] 1]
  set pin [$gate findITerm CLK]
  set feed [[net_driver [$pin getNet]] getInst]
  if { [string match BUF* [[$feed getMaster] getName]] && [llength [input_loads [$pin getNet]]] == 1 } {
    set pin [$feed findITerm A]
  }
  set enable [get_pins $gate_name/ENA]
  set best [$pin getNet]
  set best_miss [expr { abs([mean_arrival $registers $corner] - $target) }]
  foreach net $taps {
    if { $net eq [[$gate findITerm CLK] getNet] } {
      continue
    }
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
    set miss [expr { abs([mean_arrival $registers $corner] - $target) }]
    if { $miss < $best_miss && [get_property $enable slack_max] >= $::env(PORT_GATE_SLACK) } {
      set best $net
      set best_miss $miss
    }
  }
  $pin disconnect
  $pin connect $best
  estimate_parasitics -placement
  utl::info FLW 1015 [format "cts_finish.tcl: %s fed from %s, registers at %.1f ps against a target of %.1f (%s),\
    enable slack %.1f ps" $gate_name [$best getName] [mean_arrival $registers $corner] $target $corner \
    [get_property $enable slack_max]]
}

# MEMORY CLOCKS ON THE REGISTER TREE
# Each memory gets two buffers in a row: one beside the driver of a net of
# the register tree, so that the tree itself carries no long wire, and one
# halfway from there to the memory's clock pins. The tap is the net whose
# arrival puts the memory MACRO_CLOCK_EARLY ahead of the mean of the
# registers on its branch at MACRO_CLOCK_CORNER. Hold into the memory is
# then met by the early clock rather than by buffers on every input. The
# delay from tap to memory is fitted over all memories after each round.
set early $::env(MACRO_CLOCK_EARLY)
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
    utl::info FLW 1011 [format "cts_finish.tcl: %s clocks %d registers at a mean of %.1f ps (%s)" \
      $net_name [llength $registers] $mean $corner]
  }

  # A net named like an instance would have its nodes read as that
  # instance's pins from the parasitics, so the names differ.
  set feed [odb::dbInst_create $block $buffer_master "macro_clock_feed_$count"]
  set drive [odb::dbInst_create $block $buffer_master "macro_clock_drive_$count"]
  set feed_net [fresh_net $block "macro_clock_link_$count"]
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

# Each memory keeps its own miss from the fitted line, since the loads of
# its clock pins differ.
set fixed $::env(MACRO_CLOCK_BUFFER_DELAY)
set per_micron $::env(MACRO_CLOCK_WIRE_DELAY)
set own [dict create]
foreach memory $hung {
  dict set own [lindex $memory 0] 0.0
}
for { set round 0 } { $round < 4 } { incr round } {
  set changed 0
  foreach memory $hung {
    lassign $memory inst_name net_name first feed drive
    lassign [dict get $branches $net_name] mean taps
    set tap [nearest_tap $taps [expr { $mean - $early }] [iterm_centre $first] \
      [expr { $fixed + [dict get $own $inst_name] }] $per_micron]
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
    place_beside $drive [midway $place [iterm_centre $first]]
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
    lappend samples [list $reach [expr { $arrival - $tap_arrival }] $inst_name]
  }
  lassign [fit_delay $samples] fixed per_micron
  foreach sample $samples {
    lassign $sample reach delay inst_name
    dict set own $inst_name [expr { $delay - $fixed - $per_micron * $reach }]
  }
  utl::info FLW 1013 [format "cts_finish.tcl: round %d moved %d taps; tap to memory %.1f ps\
    and %.3f ps/um" $round $changed $fixed $per_micron]
}

foreach memory $hung {
  lassign $memory inst_name net_name first feed
  set target [expr { [lindex [dict get $branches $net_name] 0] - $early }]
  set arrival [clock_arrival [timing_pin $first] $corner]
  utl::info FLW 1012 [format "cts_finish.tcl: %s on %s, %.1f ps against a target of %.1f (%s)" \
    $inst_name [[[$feed findITerm A] getNet] getName] $arrival $target $corner]
}

# Memory clock buffers at the ends of rows beside a memory dropped 10 mV on
# VSS in slice-v3, so they stand over the rows' last straps.
set moved [clear_macro_stubs $::env(CLOCK_STUB_HALO)]
detailed_placement
estimate_parasitics -placement
utl::info FLW 1016 "cts_finish.tcl: $moved memory clock buffers moved off the row stubs beside the memories"

# The repairs that follow must leave these buffers as placed here.
foreach memory $hung {
  lassign $memory inst_name net_name first feed drive
  $feed setDoNotTouch 1
  $drive setDoNotTouch 1
}
global_connect

# TIMING REPAIR ON THE BUILT TREE
# Port delays follow the tree's mean arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement
# The delay cells share the dont-use pattern of the smallest cells, but a
# hold buffer is meant to be slow: one of them does the work of three.
if { $::env(HOLD_DELAY_CELLS) ne "" } {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper
detailed_placement
check_placement -verbose
