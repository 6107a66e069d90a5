# ----------------------------------------------------------------------------
# floorplan.tcl  Scan flops, outline, pins, macros and taps
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_db $build/synth.odb
read_timing_views SS

# Scan flops
source flow/lib/scan_swap.tcl

# Outline, macros and pins
source flow/$block/floorplan.tcl

# Taps
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

write_stage floorplan
