# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own (ECO_STEP=extract), and the repair session
# reads its SPEF into a fresh copy of the routed database.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
source flow/lib/hold_eco.tcl

# A level whose crossing registers are aligned on the routed tree has a
# flow/BLOCK/crossings.tcl; its first session after the extraction
# (ECO_STEP=crossings) chooses the cells, and every later session puts them
# in before it times or repairs.
set eco_crossings [file exists flow/$block/crossings.tcl]
if {$eco_crossings} {
    source flow/$block/crossings.tcl
}
if {$step eq "crossings"} {
    if {!$eco_crossings} {
        error "crossing ECO: flow/$block/crossings.tcl is missing"
    }
    eco_read_design_routed SS func
    eco_crossing_choose
    exit
}
if {$step eq "slack"} {
    eco_write_slack $::env(CORNER) $::env(MODE)
    exit
}
read_db $build/detail.odb
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco_before.spef
    exit
}

read_corner_views
source $platform/setRC.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef -corner slow $build/eco_before.spef
read_spef -corner fast $build/eco_before.spef
set ::clock_tree_built 1
read_constraints $sdc_func

source flow/lib/report.tcl
report_corners eco_before

# ----------------------------------------------------------------------------
# Pins that the router cannot set up (DRT-1231)
# ----------------------------------------------------------------------------
source flow/lib/eco_access.tcl

# ----------------------------------------------------------------------------
# Hold ECO, one corner a session (hold_eco.tcl)
# ----------------------------------------------------------------------------
# Every instance is locked while the new cells are legalized, so that only
# they move, and gets its own status back after. The new cells are placed
# where insert_buffer puts them, by their loads.
if {$eco_hold_fix} {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set block_db [ord::get_db_block]
    set statuses {}
    foreach inst [$block_db getInsts] {
        lappend statuses $inst [$inst getPlacementStatus]
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set crossing_cells [expr {$eco_crossings ? [eco_apply_crossings] : 0}]
    set inserted [eco_hold_repair]
    if {$eco_crossings} {
        lappend ::eco_touched_nets {*}$::eco_crossing_nets
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    eco_access_grid
    set moved [eco_move_listed]
    if {$inserted + $crossing_cells + $moved > 0} {
        eco_access_nets
    }
    eco_destroy_touched_wires
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
    if {$inserted + $crossing_cells + $moved > 0} {
        eco_detailed_route \
            -output_drc $build/eco_drc.rpt \
            -droute_end_iter $detail_iterations \
            -verbose 1
    }
    check_antennas -report_file $build/eco_antennas.txt
    write_stage eco
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired first, since its buffers go on short paths, then setup.
# Only the changed nets are routed again. With nothing to repair the
# database passes unchanged.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" $setup_slack $hold_slack]
if {($setup_slack < 0 || $hold_slack < 0) && $eco_repair} {
    global_route -start_incremental
    if {$hold_slack < 0} {
        repair_timing -hold -hold_margin 0 -max_buffer_percent 5
    }
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 0 -max_passes 5 -skip_buffering
    }
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -output_drc $build/eco_drc.rpt \
        -droute_end_iter $detail_iterations \
        -verbose 1
    check_antennas -report_file $build/eco_antennas.txt
}

write_stage eco
