# ----------------------------------------------------------------------------
# clock.tcl  Channel partition clock wiring
# ----------------------------------------------------------------------------

# Clock nets are estimated as M5 wires, which the tree will use, in place of
# the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
