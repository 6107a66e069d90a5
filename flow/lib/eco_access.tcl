# ----------------------------------------------------------------------------
# eco_access.tcl  Pins that the routed ECO's detailed route cannot set up
# ----------------------------------------------------------------------------
# Sourced by eco.tcl. The detailed router works in boxes of 7 gcells, which
# its first three passes start at gcell lines 0, -2 and -5 (counted modulo
# 7). A worker takes in a pin of a net where one of the net's wire ends or
# vias inside its box lies on the pin's metal, including the end where it
# cuts a wire at its own edge, and stops with DRT-1231 ("Pin ... does not have
# access point") where its box holds none of the pin's access points. A wire
# that runs along a pin's M2 shape across a worker's edge is cut on the pin,
# so the pin is taken into the worker beyond the edge; where the pin's piece
# there has no access point, the route stops. Every stop met so far was on
# such a pin: SE, SI and D of the scan flops have M2 shapes of 0.12 to
# 1.0 um (runs/release_1_0.rst, section 8; runs/mended_layout.rst, sections
# 4 and 5).
#
# A piece of a pin is the part of one of its shapes on a routing layer
# between two neighbouring worker edges of those three passes, along the
# layer's direction. A piece is exposed where it holds none of the pin's
# preferred access points (the router may use others, so this counts more
# pieces than it needs to). Before the route, the ECO:
# - destroys the wires of every net whose wire or via lies on an exposed
#   piece of one of its pins, so that it is routed anew from its guides;
# - should the route still stop on DRT-1231, the session writes the pin's net
#   to eco_reroute.txt, or, where that net was routed anew already, the pin
#   to eco_move.txt, and exits with status 3. The Makefile runs the session
#   again, which destroys the listed nets' wires too and moves the instance
#   of each listed pin by one to four placement sites to a free place where
#   that pin has no exposed piece, and routes its nets anew. A name listed
#   twice stops the stage.
set eco_reroute_file $build/eco_reroute.txt
set eco_move_file    $build/eco_move.txt
set eco_worker_gcells 7
set eco_worker_offsets {0 -2 -5}

proc eco_listed {path} {
    if {![file exists $path]} { return {} }
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

# Worker edges along one axis: the gcell lines at which a worker of one of
# the three passes starts
proc eco_worker_lines {lines} {
    global eco_worker_gcells eco_worker_offsets
    set residues {}
    foreach offset $eco_worker_offsets {
        lappend residues [expr {((-$offset) % $eco_worker_gcells + $eco_worker_gcells) % $eco_worker_gcells}]
    }
    set edges {}
    for {set i 1} {$i < [llength $lines]} {incr i} {
        if {[lsearch -exact $residues [expr {$i % $eco_worker_gcells}]] >= 0} {
            lappend edges [lindex $lines $i]
        }
    }
    return [lsort -integer $edges]
}

proc eco_access_grid {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "ECO access: the database has no gcell grid"
    }
    set ::eco_x_edges [eco_worker_lines [lsort -integer [$grid getGridX]]]
    set ::eco_y_edges [eco_worker_lines [lsort -integer [$grid getGridY]]]
    if {[llength $::eco_x_edges] == 0 || [llength $::eco_y_edges] == 0} {
        error "ECO access: the gcell grid gives no worker edges"
    }
    set ::eco_bottom_level [[[ord::get_db_tech] findLayer [lindex $::signal_layers 0]] getRoutingLevel]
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

# A master's pin shapes on routing layers from the lowest signal layer up,
# placed in an orientation, relative to the instance box's lower left corner:
# {layer horizontal x0 y0 x1 y1} for each shape
proc eco_master_shapes {master orient mterm_name} {
    set key "[$master getName] $orient $mterm_name"
    if {[info exists ::eco_shape_cache($key)]} {
        return $::eco_shape_cache($key)
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    set mterm [$master findMTerm $mterm_name]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            if {[$layer getRoutingLevel] < $::eco_bottom_level} continue
            set x0 [$box xMin]; set x1 [$box xMax]
            set y0 [$box yMin]; set y1 [$box yMax]
            switch -- $orient {
                R0   { }
                MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                R180 {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                default { error "ECO access: [$master getName] placed $orient, which this script does not place" }
            }
            lappend shapes [list [$layer getName] [expr {[$layer getDirection] eq "HORIZONTAL"}] $x0 $y0 $x1 $y1]
        }
    }
    set ::eco_shape_cache($key) $shapes
    return $shapes
}

# Exposed pieces of a pin, with its instance moved by dx: {layer horizontal
# x0 y0 x1 y1} in database units
proc eco_exposed_pieces {iterm {dx 0}} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set ox [expr {[$box xMin] + $dx}]
    set oy [$box yMin]
    set shapes [eco_master_shapes [$inst getMaster] [$inst getOrient] [[$iterm getMTerm] getName]]
    if {[llength $shapes] == 0} { return {} }
    # Access points lie in the placed instance's frame, counted from its
    # box's lower left corner (runs/mended_layout.rst, section 5.3).
    set points {}
    foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] ax ay
        lappend points [list [expr {$ox + $ax}] [expr {$oy + $ay}]]
    }
    set pieces {}
    foreach shape $shapes {
        lassign $shape layer horizontal x0 y0 x1 y1
        set x0 [expr {$x0 + $ox}]; set x1 [expr {$x1 + $ox}]
        set y0 [expr {$y0 + $oy}]; set y1 [expr {$y1 + $oy}]
        if {$horizontal} {
            set cuts [eco_edges_between $::eco_x_edges $x0 $x1]
            set lo $x0; set hi $x1; set axis 0
        } else {
            set cuts [eco_edges_between $::eco_y_edges $y0 $y1]
            set lo $y0; set hi $y1; set axis 1
        }
        if {[llength $cuts] == 0} continue
        set bounds [concat [list $lo] $cuts [list $hi]]
        for {set i 0} {$i + 1 < [llength $bounds]} {incr i} {
            set a [lindex $bounds $i]
            set b [lindex $bounds [expr {$i + 1}]]
            set held 0
            foreach point $points {
                set c [lindex $point $axis]
                if {$c >= $a && $c <= $b} { set held 1; break }
            }
            if {$held} continue
            if {$horizontal} {
                lappend pieces [list $layer 1 $a $y0 $b $y1]
            } else {
                lappend pieces [list $layer 0 $x0 $a $x1 $b]
            }
        }
    }
    return $pieces
}

# Path points and via origins of a net's wire: {layer x y} for each point
# of a path and {layer x y} for each layer of each via
# One decoder serves every wire: deleting one in a session crashed it.
proc eco_wire_points {wire} {
    if {![info exists ::eco_wire_decoder]} {
        set ::eco_wire_decoder [odb::dbWireDecoder]
    }
    set decoder $::eco_wire_decoder
    $decoder begin $wire
    set points {}
    set segments {}
    set layer ""
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
            || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne ""} {
                lappend segments [list $layer {*}$previous {*}$point]
            } else {
                lappend segments [list $layer {*}$point {*}$point]
            }
            set previous $point
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top    [[$via getTopLayer] getName]
            if {$previous ne ""} {
                lappend segments [list $bottom {*}$previous {*}$previous]
                lappend segments [list $top {*}$previous {*}$previous]
            }
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    return $segments
}

# Whether a segment {layer xa ya xb yb} of a wire lies on a piece
proc eco_on_piece {segment piece} {
    lassign $segment layer xa ya xb yb
    lassign $piece player horizontal x0 y0 x1 y1
    if {$layer ne $player} { return 0 }
    set lx [expr {min($xa, $xb)}]; set hx [expr {max($xa, $xb)}]
    set ly [expr {min($ya, $yb)}]; set hy [expr {max($ya, $yb)}]
    return [expr {$hx >= $x0 && $lx <= $x1 && $hy >= $y0 && $ly <= $y1}]
}

# Nets whose wires lie on an exposed piece of one of their pins
proc eco_exposed_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set pins 0
    set exposed_pins 0
    foreach net [$block getNets] {
        if {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pieces {}
        foreach iterm [$net getITerms] {
            set found [eco_exposed_pieces $iterm]
            if {[llength $found] > 0} {
                incr pins
                lappend pieces {*}$found
            }
        }
        if {[llength $pieces] == 0} continue
        set on 0
        foreach segment [eco_wire_points $wire] {
            foreach piece $pieces {
                if {[eco_on_piece $segment $piece]} { set on 1; break }
            }
            if {$on} break
        }
        if {$on} {
            lappend nets $net
        }
    }
    puts "ECO access: $pins routed pins with an exposed piece; the wires of [llength $nets] nets lie on one"
    return $nets
}

# Whether the instance's box, moved by dx (dbu), stays in its row and
# overlaps no other instance
proc eco_move_free {inst dx} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] + $dx}]
    set x2 [expr {[$box xMax] + $dx}]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set in_row 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y1 && [$row_box xMin] <= $x1 && [$row_box xMax] >= $x2} {
            set in_row 1
            break
        }
    }
    if {!$in_row} { return 0 }
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
            return 0
        }
    }
    return 1
}

# Moves the instance of each listed pin by one to four sites to a free place
# where that pin has no exposed piece, with the fewest exposed pieces on its
# other pins (a scan flop's 1 um SE shape reaches across an edge wherever it
# stands); its nets are routed anew.
proc eco_move_listed {} {
    global eco_move_file
    set block [ord::get_db_block]
    set moved 0
    foreach pin [eco_listed $eco_move_file] {
        set slash [string last / $pin]
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
            error "ECO access: no pin $pin"
        }
        set listed [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {[$inst isFixed]} {
            error "ECO access: $name is fixed and cannot be moved"
        }
        set width [[[$inst getMaster] getSite] getWidth]
        set best ""
        set best_count 0
        # Even moves first: they keep the instance's offset to the M1 and M3
        # tracks (two sites are 0.108 um, three pitches), so that its access
        # points move with it. On the partition's routed database of 87f1756,
        # each of the first 16 flops whose SI pin had an exposed piece had a
        # free place within four sites where it had none, 14 within two.
        foreach sites {-2 2 -4 4 -1 1 -3 3} {
            set dx [expr {$sites * $width}]
            if {[llength [eco_exposed_pieces $listed $dx]] > 0} continue
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} continue
                incr count [llength [eco_exposed_pieces $iterm $dx]]
            }
            if {$best ne "" && $count >= $best_count} continue
            if {![eco_move_free $inst $dx]} continue
            set best $dx
            set best_count $count
        }
        if {$best eq ""} {
            error "ECO access: no free place within four sites of $name where $pin has no exposed piece"
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $best}] $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
                lappend ::eco_touched_nets $net
            }
        }
        puts [format "ECO access: %s moved by %.3f um (%d exposed pieces left on its pins)" $name [ord::dbu_to_microns $best] $best_count]
        incr moved
    }
    return $moved
}

# Nets routed anew for access: those whose wires lie on an exposed piece and
# those listed by earlier sessions' stops
proc eco_access_nets {} {
    global eco_reroute_file
    set block [ord::get_db_block]
    set nets [eco_exposed_nets]
    foreach name [eco_listed $eco_reroute_file] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO access: no net $name"
        }
        lappend nets $net
        puts "ECO access: $name, listed by an earlier route's DRT-1231, is routed anew"
    }
    lappend ::eco_touched_nets {*}$nets
    return [llength $nets]
}

# Appends a name to a list file; a name listed already stops the stage.
proc eco_list {path name repeated} {
    if {[lsearch -exact [eco_listed $path] $name] >= 0} {
        error "ECO access: $repeated"
    }
    set file [open $path a]
    puts $file $name
    close $file
}

# The detailed route of the ECO. On DRT-1231 it lists the pin's net in
# eco_reroute.txt, or the pin in eco_move.txt where the net is routed anew
# already, and exits with status 3; any other error stops the stage.
proc eco_detailed_route {args} {
    global eco_reroute_file eco_move_file
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
        error $message
    }
    # The router prints the database's names, escapes included.
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO access: DRT-1231 names $pin, which is no connected pin of the database"
    }
    set net [$iterm getNet]
    set name [$net getName]
    if {[lsearch -exact [lsort -unique $::eco_touched_nets] $net] < 0} {
        eco_list $eco_reroute_file $name "$pin has no access point although its net $name was listed"
        puts "ECO access: $pin has no access point in a worker of the route; its net $name is listed for routing anew"
    } else {
        eco_list $eco_move_file $pin "$pin has no access point although its instance was moved"
        puts "ECO access: $pin has no access point in a worker of the route, and its net $name is routed anew; the pin is listed for a move of $inst_name"
    }
    exit 3
}
