# ----------------------------------------------------------------------------
# markers.tcl  The routed top's markers against the power grid's via stacks
# ----------------------------------------------------------------------------
# The detailed route of the 3bbc7d9 rebuild left 5 markers in one spot of the
# band, and the routed ECO after it 1: an M3 signal wire against the VDD via
# stack from the M2 rail up to the M5 strap at x = 228.372 um, y = 123.93 um,
# where the memory interface's staging inverters and the decoder's copy
# registers are packed around the strap. The router cannot move a supply
# net's shapes, and 24 passes did not move the signal wires off them.
#
# This stage reads the ECO's database and the marker report of the route that
# made it: the ECO's own ($build/eco_drc.rpt) when it is newer than the
# detailed route's database, else the detailed route's. For each marker that
# names a supply net, it removes that net's via stack (every via from M2 up
# to M5 at that point, with its pads on M3 and M4) wherever one of its vias
# touches the marker. The rail keeps the straps 5.4 um on either side, and
# sign-off's IR-drop, grid, LVS and DRC checks judge the layout as written.
# Markers between signal nets are listed as left, for sign-off's routing and
# DRC checks to judge; the stage changes nothing else.

# Then it times the result at SS in functional mode on the flow's extraction
# of the ECO's database (written by a session of its own, MARKERS_STEP=extract,
# since extraction drops the router's patches from the database in memory),
# and gives the driver of each pin over the slew limit its SLVT twin, which
# has the same footprint and pins: no wire changes. In the 3bbc7d9 rebuild
# one net missed (an AO21x1 driving a NAND2 81 um along the band: 336.3 ps at
# the load against 320 ps at SS), which the global route's repair with its
# 20% margin had read under the limit.

source flow/lib/common.tcl

if {[info exists ::env(MARKERS_STEP)] && $::env(MARKERS_STEP) eq "extract"} {
    read_db $build/eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/markers.spef
    exit
}

# The markers of a detailed route's report: {srcs {x1 y1 x2 y2}} in
# database units, srcs the names after "net:"
proc markers_read {report} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set markers {}
    set srcs {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> names]} {
            set srcs {}
            foreach name [regexp -all -inline {net:\S+} $names] {
                lappend srcs [string range $name 4 end]
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list $srcs [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                                              [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]]
        } elseif {[regexp {^\s*violation type:} $line] || [string trim $line] eq ""} {
            continue
        } else {
            error "markers: unparsed line in $report: $line"
        }
    }
    close $file
    return $markers
}

# Removes the supply net's via stack (every via of that net from M2 up to
# M5 at one point, and its pads on M3 and M4) where a marker naming that net
# touches one of its vias. A pad left alone floats: sign-off's grid check
# failed on the M3 pad of the first version of this stage (PSM-0069).
proc markers_clear_grid_vias {markers log} {
    set block [ord::get_db_block]
    set removed 0
    foreach marker $markers {
        lassign $marker srcs box
        lassign $box mx1 my1 mx2 my2
        foreach name $srcs {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
            set points {}
            set vias {}
            set pads {}
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} {
                        # The stack's pads between the rail and the strap
                        # (pdngen's DRCFILL on M3 and M4)
                        set level [[$sbox getTechLayer] getRoutingLevel]
                        if {$level >= 3 && $level <= 4} {
                            lappend pads $sbox
                        }
                        continue
                    }
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    set bottom [[$via getBottomLayer] getRoutingLevel]
                    set top [[$via getTopLayer] getRoutingLevel]
                    if {$bottom < 2 || $top > 5} continue
                    lappend vias $sbox
                    if {[$sbox xMax] < $mx1 || [$sbox xMin] > $mx2 || [$sbox yMax] < $my1 || [$sbox yMin] > $my2} continue
                    lappend points [$sbox getViaXY]
                }
            }
            if {[llength $points] > 0} {
                lappend ::cleared_markers $marker
            }
            foreach point [lsort -unique $points] {
                foreach sbox $vias {
                    if {[$sbox getViaXY] ne $point} continue
                    puts $log "removed [$net getName] via [[expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}] getName] at $point (dbu)"
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
                lassign $point x y
                foreach sbox $pads {
                    if {[$sbox xMin] > $x || [$sbox xMax] < $x || [$sbox yMin] > $y || [$sbox yMax] < $y} continue
                    puts $log "removed [$net getName] [[$sbox getTechLayer] getName] pad [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] at $point (dbu)"
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
        }
    }
    return $removed
}


read_db $build/eco.odb
set report $build/eco_drc.rpt
if {![file exists $report] || [file mtime $report] < [file mtime $build/detail.odb]} {
    set report $build/detail_drc.rpt
}
if {![file exists $report]} {
    error "markers: no marker report at $report"
}
set markers [markers_read $report]
set log [open $build/markers.txt w]
puts $log "# Markers of $report and the grid vias and pads removed under them (flow/lib/markers.tcl)"
set ::cleared_markers {}
set ::markers_swapped {}
set removed [markers_clear_grid_vias $markers $log]
set left 0
foreach marker $markers {
    lassign $marker srcs box
    set state [expr {[lsearch -exact $::cleared_markers $marker] >= 0 ? "at a removed via stack" : "left"}]
    if {$state eq "left"} {
        incr left
    }
    puts $log "marker $state: [join $srcs { }] at $box (dbu)"
}
puts $log "# [llength $markers] markers, $removed grid vias and pads removed, $left markers left"
close $log
puts "markers: [llength $markers] markers of the ECO's route, $removed grid vias and pads removed, $left markers left"

# ----------------------------------------------------------------------------
# Signal slew at SS: drivers of the pins over the limit to SLVT
# ----------------------------------------------------------------------------
read_timing_views SS
source $platform/setRC.tcl
source flow/$block/clock.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
read_spef $build/markers.spef
set slew_log [open $build/markers_slew.txt w]
puts $slew_log "# Signal pins over the slew limit at SS (func) on markers.spef, and their drivers swapped to SLVT"
set swapped 0
set before 0
set block_db [ord::get_db_block]
set db [ord::get_db]
proc markers_slew_report {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -no_line_splits
    return [utl::teeStringEnd]
}
foreach line [split [markers_slew_report] \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} continue
    incr before
    puts $slew_log "over: $pin slew $slew limit $limit"
    set sta_pin [get_pins $pin]
    set net [get_nets -of_objects $sta_pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [$block_db findInst [get_full_name [get_cells -of_objects $driver]]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavor]} continue
        set twin [$db findMaster ${base}SL]
        if {$twin eq "NULL"} {
            error "markers: no SLVT twin of $master"
        }
        if {[lsearch -exact $::markers_swapped [$inst getName]] >= 0} continue
        $inst swapMaster $twin
        lappend ::markers_swapped [$inst getName]
        puts $slew_log "swapped: [$inst getName] $master -> ${base}SL"
        incr swapped
    }
}
set after 0
foreach line [split [markers_slew_report] \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        incr after
        puts $slew_log "left: $pin slew $slew limit $limit"
    }
}
puts $slew_log "# $before pins over the limit, $swapped drivers swapped, $after pins over after"
close $slew_log
puts "markers: $before pins over the slew limit at SS, $swapped drivers swapped to SLVT, $after over after"
write_stage markers
