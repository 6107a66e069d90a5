# ----------------------------------------------------------------------------
# link.tcl  Netlist into the first database
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_physical_views
read_timing_views SS
read_verilog $build/synth.v
link_design $top
write_stage synth
