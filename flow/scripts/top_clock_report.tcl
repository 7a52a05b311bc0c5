# The flow's copy of the constraints, read as with the tree built. The
# stage's own written constraints name the slow library's driving cell.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(REPORT_STAGE).odb 1_2_yosys.sdc
source [file join [file dirname [info script]] clocks.tcl]

# One corner a session, as sign-off times them.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 1120 "top_clock_report.tcl: one corner a session, not $corner"
}
set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { [string match 5_* $::env(REPORT_STAGE)] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Mean of the early and late clock tree path of a slice clock pin, from the
# slice's timing view of a corner, at the clock slew TOP_SLICE_CLOCK_SLEW.
# The paths are scalars in a view of a placed slice and tables over the
# input slew in one of a routed slice.
proc view_latency { corner pin_name } {
  set file [open [file join $::env(TOP_SLICE_VIEWS) voq_slice_$corner.lib]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  set end [string first "pin(" $text [expr { $start + 1 }]]
  set section [string range $text $start $end]
  set slew $::env(TOP_SLICE_CLOCK_SLEW)
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9., ]+)"} $kind]
    if { ![regexp $pattern $section -> template row] } {
      utl::error FLW 1110 "top_clock_report.tcl: no $kind clock tree path for $pin_name in the $corner view"
    }
    set row [split [string map {" " ""} $row] ,]
    if { $template eq "scalar" } {
      lappend values [lindex $row 0]
      continue
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([-0-9., ]+)"} $template]
    regexp $pattern $text -> index
    set index [split [string map {" " ""} $index] ,]
    set value [lindex $row end]
    for { set point 1 } { $point < [llength $index] } { incr point } {
      set low [lindex $index [expr { $point - 1 }]]
      set high [lindex $index $point]
      if { $slew <= $high } {
        set share [expr { ($slew - $low) / double($high - $low) }]
        set value [expr { [lindex $row [expr { $point - 1 }]] \
          + $share * ([lindex $row $point] - [lindex $row [expr { $point - 1 }]]) }]
        break
      }
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}

proc summary { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [llength $values] $low $high $mean [expr { $high - $low }]]
}

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]
puts $report "stage $::env(REPORT_STAGE), corner $corner, times in ps, clock arrivals midway between early and late"
puts $report ""

# TOP REGISTERS
puts $report [format "%-10s %9s %9s %9s %9s %9s" clock registers min max mean skew]
set means [dict create]
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
      continue
    }
    lappend arrivals [clock_arrival $pin $corner]
  }
  lassign [summary $arrivals] count low high mean skew
  dict set means $clock $mean
  puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $clock $count $low $high $mean $skew]
}

# SLICE CLOCK PINS
# A slice's registers see its pin's arrival plus the slice's own insertion
# from its timing view; the offset is that sum less the top's mean.
puts $report ""
puts $report [format "%-10s %-9s %9s %9s %9s %9s" slice pin arrival view sum offset]
foreach clock {clk ring_clk} {
  set latency [view_latency $corner $clock]
  set sums {}
  for { set index 0 } { $index < 8 } { incr index } {
    set arrival [clock_arrival [get_pins u_slice_$index/$clock] $corner]
    set sum [expr { $arrival + $latency }]
    lappend sums $sum
    puts $report [format "%-10s %-9s %9.1f %9.1f %9.1f %9.1f" u_slice_$index $clock $arrival $latency \
      $sum [expr { $sum - [dict get $means $clock] }]]
  }
  lassign [summary $sums] count low high mean spread
  puts $report [format "%-10s %-9s %39s %9.1f" slices $clock "spread" $spread]
}

# CLOCK GATES
# A gate sees the clock early by the insertion below it, so its enable has
# that much less time.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set arrivals [lmap inst $gates { clock_arrival [get_pins [$inst getName]/CLK] $corner }]
set slacks {}
foreach inst $gates {
  set path [lindex [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max] 0]
  if { $path ne "" } {
    lappend slacks [get_property $path slack]
  }
}
lassign [summary $arrivals] count low high mean
puts $report ""
puts $report [format "clock gates %d, clock at %.1f to %.1f ps, worst enable setup slack %.1f ps" \
  $count $low $high [tcl::mathfunc::min {*}$slacks]]

# SLACK
proc reported { command } {
  with_output_to_variable text $command
  regexp {(-?[0-9.]+)\s*$} $text -> value
  return $value
}

puts $report ""
foreach {check side} {setup -max hold -min} {
  puts $report [format "%-6s WNS %9.1f TNS %11.1f" $check [reported "report_worst_slack $side -digits 1"] \
    [reported "report_tns $side -digits 1"]]
}
close $report

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
