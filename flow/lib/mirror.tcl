# ----------------------------------------------------------------------------
# mirror.tcl  Cell mirroring and the placement stage's checks
# ----------------------------------------------------------------------------
# optimize_mirroring runs on the legalized database read afresh, in a
# session of one thread. In the placement session itself, after the threaded
# global placement, it gave the top two outcomes on the same inputs (7,820 or
# 7,821 instances mirrored); on a database read afresh it gave one outcome in
# 20 of 20 runs.

source flow/lib/common.tcl

read_db $build/place_legal.odb
read_timing_views SS
read_constraints $sdc_func
source $platform/setRC.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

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
