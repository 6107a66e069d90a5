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
# The detailed router stops with DRT-1231 where it sets up a routed net's pin
# in a worker's box that holds part of the pin but none of its access points.
# In the top's ECO of cd5a831 that was a scan flop's SE pin whose shape
# reaches 5 nm across the edge of a pass-0 worker, with its via 9 nm inside
# the neighbouring one (runs/release_1_0.rst, section 8); moving the pin's
# instance by a site only moved the stop to another pin (runs/mended_layout.rst,
# section 4). A net without wires is routed from its guides, as in the first
# detailed route, which set these pins up without error. So:
# - before routing, the wires of every net are destroyed that has a pin
#   across the edge of a pass-0 worker (7 gcells) with one of its preferred
#   access points within eco_edge_reach of that edge;
# - should the route still stop on DRT-1231, the session writes the pin's net
#   to eco_reroute.txt and exits with status 3; the Makefile runs it again,
#   and the new session destroys the wires of the listed nets as well. A net
#   listed twice stops the stage.
set eco_reroute_file $build/eco_reroute.txt
# The via of the stop in cd5a831 stood 9 nm from the edge. Within 10 nm, the
# partition's routed database of 5cced85 has 1,402 such pins on 1,291 of its
# 42,957 routed nets (3%); within 100 nm, 5,440 nets.
set eco_edge_reach   [ord::microns_to_dbu 0.01]
set eco_worker_gcells 7

proc eco_reroute_names {} {
    global eco_reroute_file
    if {![file exists $eco_reroute_file]} { return {} }
    set file [open $eco_reroute_file]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

# Edges of the pass-0 workers along one axis: every seventh gcell line
proc eco_worker_edges {lines} {
    global eco_worker_gcells
    set edges {}
    for {set i $eco_worker_gcells} {$i < [llength $lines]} {incr i $eco_worker_gcells} {
        lappend edges [lindex $lines $i]
    }
    return $edges
}

# The edges of a sorted list that lie strictly between lo and hi
proc eco_edges_between {edges lo hi} {
    set found {}
    set i [lsearch -sorted -integer -bisect $edges $lo]
    for {incr i} {$i < [llength $edges] && [lindex $edges $i] < $hi} {incr i} {
        if {[lindex $edges $i] > $lo} { lappend found [lindex $edges $i] }
    }
    return $found
}

# Nets with a pin across a pass-0 worker edge and one of its preferred access
# points near that edge; a pin without preferred access points counts too.
proc eco_edge_nets {} {
    global eco_edge_reach
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "ECO edge pins: the database has no gcell grid"
    }
    set x_edges [eco_worker_edges [lsort -integer [$grid getGridX]]]
    set y_edges [eco_worker_edges [lsort -integer [$grid getGridY]]]
    set nets {}
    set pins 0
    set no_access 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} continue
            if {[$net getWire] eq "NULL"} continue
            set box [$iterm getBBox]
            set crossed_x [eco_edges_between $x_edges [$box xMin] [$box xMax]]
            set crossed_y [eco_edges_between $y_edges [$box yMin] [$box yMax]]
            if {[llength $crossed_x] + [llength $crossed_y] == 0} continue
            set points [$iterm getPrefAccessPoints]
            set near 0
            if {[llength $points] == 0} {
                set near 1
                incr no_access
            }
            # Access points lie in the placed instance's frame, counted from
            # its box's lower left corner (every point of a partition's
            # routed database lies in its pin's box so).
            set inst_box [$inst getBBox]
            foreach point $points {
                lassign [$point getPoint] ax ay
                set px [expr {[$inst_box xMin] + $ax}]
                set py [expr {[$inst_box yMin] + $ay}]
                foreach edge $crossed_x {
                    if {abs($px - $edge) <= $eco_edge_reach} { set near 1 }
                }
                foreach edge $crossed_y {
                    if {abs($py - $edge) <= $eco_edge_reach} { set near 1 }
                }
            }
            if {$near} {
                dict set nets [$net getName] $net
                incr pins
            }
        }
    }
    puts "ECO edge pins: $pins pins across a pass-0 worker edge with access near it ($no_access without preferred access points), on [dict size $nets] nets"
    return [dict values $nets]
}

# Nets listed by earlier sessions' DRT-1231 stops and nets with edge pins;
# their wires are destroyed with the ECO's own nets.
proc eco_reroute_nets {} {
    set block [ord::get_db_block]
    set nets [eco_edge_nets]
    foreach name [eco_reroute_names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO reroute: no net $name"
        }
        lappend nets $net
        puts "ECO reroute: $name, listed by an earlier route's DRT-1231, is routed anew"
    }
    lappend ::eco_touched_nets {*}$nets
    return [llength $nets]
}

# The detailed route of the ECO. On DRT-1231 it lists the pin's net in
# eco_reroute.txt and exits with status 3; any other error stops the stage.
proc eco_detailed_route {args} {
    global eco_reroute_file
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
        error $message
    }
    # The router prints the database's names, escapes included.
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO reroute: DRT-1231 names $pin, which is no connected pin of the database"
    }
    set name [[$iterm getNet] getName]
    if {[lsearch -exact [eco_reroute_names] $name] >= 0} {
        error "ECO reroute: $pin has no access point although its net $name was routed anew"
    }
    set file [open $eco_reroute_file a]
    puts $file $name
    close $file
    puts "ECO reroute: $pin has no access point in a worker of the route; its net $name is listed for routing anew"
    exit 3
}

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
    if {$inserted + $crossing_cells > 0} {
        eco_reroute_nets
    }
    eco_destroy_touched_wires
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
    if {$inserted + $crossing_cells > 0} {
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
