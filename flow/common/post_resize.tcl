# LONG WIRES
# Nets longer than MAX_WIRE_LENGTH_UM are buffered before the tree, since their slew and load at sign-off
# exceed what placement estimates.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose
