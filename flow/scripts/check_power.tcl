# SUPPLY CONNECTIONS
# Every supply pin must be on a supply net of its kind, and every part of
# each supply net must join the pins, or the stage stops here.
global_connect

set block [ord::get_db_block]
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $faults] > 0 } {
  utl::error FLW 950 "check_power.tcl: [llength $faults] supply pins off their supply net, such as\
    [lrange $faults 0 4]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning \
    -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}
utl::info FLW 951 "check_power.tcl: every supply pin connected, VDD and VSS grids whole"
