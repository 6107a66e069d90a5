# ----------------------------------------------------------------------------
# eco_route.tcl  Detailed route of a routed ECO, and its markers
# ----------------------------------------------------------------------------
# On a routed database the router keeps every net that still has its wire
# (its first three passes rip up only nets without one, RipUpMode::INCR), but
# each of those passes still visits the whole die. Here the ECO hands it the
# nets whose pins changed and the nets beside the markers that the detailed
# route left, and clears the grid's via stacks that those markers name.
#
#   eco_route_nets NETS RADIUS ARGS
#       NETS     the nets whose pins changed, their wires already destroyed
#       RADIUS   (um) the wires of the signal nets within RADIUS of a marker
#                of the routed database ($build/detail_drc.rpt) are
#                destroyed too, so that the router routes them afresh
#       ARGS     detailed_route's options
#   A marker that names a supply net (a signal wire against a via stack
#   from the M2 rails to the M5 straps) has that stack removed at the rail
#   crossing (eco_clear_grid_vias): the rail is still fed by the straps on
#   either side, 5.4 um away, and sign-off's IR-drop check judges the grid
#   as built. Every routed net is then checked to have a wire shape on each
#   of its pins (eco_unconnected_pins). Returns the number of nets routed.

# The markers of a detailed route's report: {srcs {x1 y1 x2 y2}} in
# database units, srcs the names after "net:"
proc eco_markers {report} {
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
            error "eco_route: unparsed line in $report: $line"
        }
    }
    close $file
    return $markers
}

proc eco_marker_boxes {report} {
    set boxes {}
    foreach marker [eco_markers $report] {
        lappend boxes [lindex $marker 1]
    }
    return $boxes
}

# Removes the supply net's via stack (every via of that net from M2 up to
# M5 at one point) where a marker naming that net touches one of its vias.
proc eco_clear_grid_vias {markers} {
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
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} continue
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    set bottom [[$via getBottomLayer] getRoutingLevel]
                    set top [[$via getTopLayer] getRoutingLevel]
                    if {$bottom < 2 || $top > 5} continue
                    lappend vias $sbox
                    if {[$sbox xMax] < $mx1 || [$sbox xMin] > $mx2 || [$sbox yMax] < $my1 || [$sbox yMin] > $my2} continue
                    lappend points [$sbox getViaXY]
                }
            }
            foreach point [lsort -unique $points] {
                foreach sbox $vias {
                    if {[$sbox getViaXY] ne $point} continue
                    puts "eco route: removed [$net getName] via [[expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}] getName] at $point (dbu)"
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
        }
    }
    return $removed
}

# The signal nets with a wire shape within radius (dbu) of one of the boxes
proc eco_nets_near {boxes radius} {
    set block [ord::get_db_block]
    set windows {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend windows [list [expr {$x1 - $radius}] [expr {$y1 - $radius}] \
                              [expr {$x2 + $radius}] [expr {$y2 + $radius}]]
    }
    set nets {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set hit 0
        $itr begin $wire
        while {!$hit && [$itr getNextPath $path]} {
            while {!$hit && [$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                foreach window $windows {
                    lassign $window wx1 wy1 wx2 wy2
                    if {[$shape xMax] < $wx1 || [$shape xMin] > $wx2 || [$shape yMax] < $wy1 || [$shape yMin] > $wy2} continue
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend nets $net
        }
    }
    return $nets
}

# The pins of the nets that touch no shape of their net's wire on one of
# their layers: segments, vias (each of their boxes) and patches. A net
# without a wire has every pin listed.
proc eco_wire_boxes {wire} {
    set boxes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape getType] == 2} {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } elseif {[$shape getType] == 1} {
                lassign [$shape getViaXY] x y
                foreach box [[$shape getTechVia] getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                error "eco_route: shape of type [$shape getType] on [[$wire getNet] getName]"
            }
        }
    }
    return $boxes
}

proc eco_touches {boxes layer x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box name bx1 by1 bx2 by2
        if {$name eq $layer && $bx1 <= $x2 && $bx2 >= $x1 && $by1 <= $y2 && $by2 >= $y1} {
            return 1
        }
    }
    return 0
}

proc eco_unconnected_pins {nets} {
    set open {}
    foreach net $nets {
        set wire [$net getWire]
        set boxes [expr {$wire eq "NULL" ? {} : [eco_wire_boxes $wire]}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set touched 0
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[eco_touches $boxes [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
                    set touched 1
                    break
                }
            }
            if {!$touched} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            set touched 0
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[eco_touches $boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                        set touched 1
                        break
                    }
                }
                if {$touched} break
            }
            if {!$touched} {
                lappend open [$bterm getName]
            }
        }
    }
    return $open
}

proc eco_route_nets {nets radius_um args} {
    global build
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set route [dict create]
    foreach net $nets {
        dict set route [$net getId] $net
    }
    set markers [eco_markers $build/detail_drc.rpt]
    set near [eco_nets_near [eco_marker_boxes $build/detail_drc.rpt] [expr {round($radius_um * $dbu)}]]
    foreach net $near {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set route [$net getId] $net
    }
    puts "eco route: [llength $markers] markers of the routed database, [llength $near] nets within $radius_um um of them routed afresh"
    set removed [eco_clear_grid_vias $markers]
    puts "eco route: $removed grid vias removed under markers that name a supply net"
    puts "eco route: [dict size $route] nets to route"

    detailed_route {*}$args

    set unrouted {}
    dict for {id net} $route {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] > 0} {
        error "eco route: [llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]"
    }
    set open [eco_unconnected_pins [dict values $route]]
    if {[llength $open] > 0} {
        error "eco route: [llength $open] pins of the routed nets touch no wire shape: [lrange $open 0 9]"
    }
    puts "eco route: every pin of the [dict size $route] routed nets touches a wire shape of its net"
    return [dict size $route]
}
