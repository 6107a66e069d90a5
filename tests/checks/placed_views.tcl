# ----------------------------------------------------------------------------
# placed_views.tcl  Netlist and estimated parasitics of a placed partition
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
set views $::env(VIEWS)
file mkdir $views/layout $views/parasitics
read_db $build/place.odb
read_timing_views SS
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $views/parasitics/SS.spef
write_verilog $views/layout/final.v
