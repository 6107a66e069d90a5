# ----------------------------------------------------------------------------
# pdn.tcl  Power grid
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_db $build/floorplan.odb
source flow/$block/grid.tcl
pdngen
write_stage pdn
