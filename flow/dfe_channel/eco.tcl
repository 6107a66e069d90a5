# ----------------------------------------------------------------------------
# eco.tcl  Channel partition timing repair after placement
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -max_passes 5
