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
