# PORT REFERENCES BY CORNER
# The sign-off times each corner alone, with port delays counted from the
# register nearest that corner's mean clock arrival. A session of both
# corners hands the constraints the slow corner's register for the late
# delays and the fast corner's for the early ones. The tree must stand.
source $::env(CLOCK_ARRIVAL_TCL)

proc corner_references { corner } {
  set references {}
  foreach clock [all_clocks] {
    set pins [dict get [::clock_arrival::sinks $clock] $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr { abs($time - $mean) }] [get_full_name $pin] }]
    dict set references [get_name $clock] [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  }
  return $references
}

set ::port_references_late [corner_references slow]
set ::port_references_early [corner_references fast]
utl::info FLW 1021 "port_references.tcl: port delays count from $::port_references_late (late) and\
  $::port_references_early (early)"
