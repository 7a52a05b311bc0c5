source $::env(PLATFORM_DIR)/setRC.tcl

# SIGNAL WIRE ESTIMATE
# The platform prices every signal wire between M2 and M3. The nets long
# enough to need repeaters run on M4 to M6, at under two thirds of that
# resistance, so placement and its repairs take M4 and M5 instead.
set_wire_rc -signal -layers {M4 M5}
