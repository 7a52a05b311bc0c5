# RING PORT NETS
# The ring's 86 port nets climb the south channel side by side for 195 um
# on thin M7 (2.6 kohm), from the south pins to their port buffers at the
# foot of the spine, where the channel has no rows for a repeater. Beside
# two neighbours along the whole way, one of them reached 53 fF, most of it
# coupling, and a slew of 392 ps at the slow corner against the 320 ps
# limit (top-r12). Double spacing halves the coupling of each.
create_ndr -name ring_spaced -spacing {M5 0.048 M6 0.048 M7 0.064}
set spaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match {ring_in_*} [$bterm getName]] || [string match {ring_out_*} [$bterm getName]] } {
    assign_ndr -ndr ring_spaced -net [[$bterm getNet] getName]
    incr spaced
  }
}
puts "ring port nets at double spacing: $spaced"

# RING PORT NETS OFF THIN METAL
# Left to itself the router climbs some of them on M3 (about 33 ohm/um),
# and two such neighbours reached 359 ps of slew at the slow corner. In the
# channel below the spine, M3 is closed and M5 halved, so that the climb is
# made on M7.
set channel_left [expr { $::env(SLICE_ORIGIN_X) + 2 * $::env(SLICE_WIDTH) + $::env(SLICE_CHANNEL_WIDTH) }]
set channel_right [expr { $channel_left + $::env(SLICE_CHANNEL_WIDTH) }]
set climb_bottom 3.0
set climb_top [expr { $::env(SPINE_BOTTOM) - 3.0 }]
set climb [list $channel_left $climb_bottom $channel_right $climb_top]
set_global_routing_region_adjustment $climb -layer M3 -adjustment 1.0
set_global_routing_region_adjustment $climb -layer M5 -adjustment 0.5
puts "ring climb kept to M5 and M7 in [format {%.2f %.2f %.2f %.2f} {*}$climb]"
