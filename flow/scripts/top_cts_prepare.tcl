# CLOCK WIRE ESTIMATE
# The trunk from the south pin and the spine's tree are routed on M5 and
# above, whose resistance is under half of the platform's clock wire value.
set_wire_rc -clock -layer M5
