# ----------------------------------------------------------------------------
# place.tcl  Global and detailed placement, repair and checks
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_db $build/pdn.odb
read_timing_views SS
read_constraints $sdc_func
source $platform/setRC.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The SDC holds scan_en by case analysis, which buffer_ports and
# repair_design take for a constant and leave alone, so its port buffer and
# tree to every scan flop would be missing. The case is lifted while they run.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]
source flow/$block/eco.tcl
global_connect

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
# A database that fails the checks is kept under another name for study.
source flow/lib/report.tcl
report_stage place
if {[catch check_stage failure]} {
    write_stage place_failed
    error $failure
}
file delete $build/place_failed.odb
write_stage place
