# ----------------------------------------------------------------------------
# hold_eco.tcl  Hold repair by delay cells, one corner a session
# ----------------------------------------------------------------------------
# Sourced by hold.tcl on the global route and by eco.tcl on the routed
# database. With both corners in one session, a divided clock takes the slow
# corner's latency up to its gate at the fast corner too, so hold is judged
# here as sign-off judges it: one corner and one mode a session.
#
#   ECO_STEP=slack MODE=func|shift CORNER=SS|TT|FF
#       reads the database with that corner's views alone (global-route
#       estimates on route.odb, the flow's extraction on detail.odb) and
#       writes PREFIX_slack_MODE_CORNER.tsv: every endpoint's setup and hold
#       slack (ps). In functional mode it then puts each delay cell of
#       $eco_delay_cells in front of a few endpoints, in memory only, and
#       writes the least hold gain and the largest setup loss that it saw
#       to PREFIX_delay_CORNER.tsv.
#   ECO_STEP=repair
#       reads the tables of every mode and corner and gives each net whose
#       loads miss the hold target one chain of delay cells in front of
#       those loads: the shortest chain whose least gain covers the worst
#       miss at every corner, and whose largest loss leaves $eco_setup_guard
#       of setup slack at every corner in both modes. Every choice is
#       written to PREFIX_hold.txt.
#
# PREFIX is hold on the global route and eco on the routed database. On the
# global route the target is raised by $hold_route_margins, the most that
# the global route read above the routed figures for that class of endpoint
# and corner.

if {![info exists eco_stage]} {
    set eco_stage detail
}
set eco_prefix [expr {$eco_stage eq "route" ? "hold" : "eco"}]
foreach {name value} {
    hold_route_margins {}
    eco_hold_fix    0
    eco_hold_target 5
    eco_setup_guard 15
    eco_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
} {
    if {![info exists $name]} {
        set $name $value
    }
}
set eco_corners {SS TT FF}
set eco_modes   {func shift}

proc eco_read_design {corner mode} {
    global build sdc_func sdc_shift eco_stage platform block signal_layers clock_layers
    read_db $build/[expr {$eco_stage eq "route" ? "route" : "detail"}].odb
    define_corners $corner
    read_timing_views $corner
    set ::clock_tree_built 1
    read_constraints [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
    if {$eco_stage eq "route"} {
        source $platform/setRC.tcl
        source flow/$block/clock.tcl
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        estimate_parasitics -global_routing
    } else {
        read_spef $build/eco_before.spef
    }
}

# Hold target of an endpoint at a corner (ps)
proc eco_target {name corner} {
    global eco_stage eco_hold_target hold_route_margins
    if {$eco_stage ne "route"} {
        return $eco_hold_target
    }
    foreach {pattern margins} $hold_route_margins {
        if {[string match $pattern $name]} {
            return [expr {$eco_hold_target + [dict get $margins $corner]}]
        }
    }
    error "hold ECO: no margin for $name"
}

# Slack of a pin in ps, or "" where the pin has no path of that kind
proc eco_slack {pin kind} {
    set slack [get_property $pin $kind]
    if {$slack eq "" || abs($slack) > 1e20} {
        return ""
    }
    return $slack
}

proc eco_write_slack {corner mode} {
    global build eco_delay_cells eco_prefix
    eco_read_design $corner $mode
    set endpoints [sta::endpoints]
    if {[llength $endpoints] == 0} {
        error "hold ECO: no endpoint at $mode $corner"
    }
    set out [open $build/${eco_prefix}_slack_${mode}_${corner}.tsv w]
    puts $out "# endpoint\tsetup_ps\thold_ps ($mode, $corner, one corner loaded; written by flow/lib/hold_eco.tcl)"
    set misses 0
    set order {}
    foreach pin $endpoints {
        set name [get_full_name $pin]
        set setup [eco_slack $pin slack_max]
        set hold  [eco_slack $pin slack_min]
        puts $out "$name\t$setup\t$hold"
        if {$hold ne "" && $hold < 0} {
            incr misses
        }
        if {$hold ne "" && $setup ne "" && [get_property $pin is_port] == 0} {
            lappend order [list $name $hold]
        }
    }
    close $out
    puts [format "hold ECO: %s %s: %d endpoints, %d under 0 ps of hold slack" $mode $corner [llength $endpoints] $misses]
    if {$mode ne "func"} {
        return
    }

    # Delay of each cell, measured in front of endpoints with the least hold
    # slack: gain is the rise of hold slack, loss the fall of setup slack.
    # A new net has no global route, and the router's estimate stops on it
    # with a floating-point exception, so on the global route the cells are
    # measured on placement estimates.
    global eco_stage
    if {$eco_stage eq "route"} {
        estimate_parasitics -placement
    }
    set order [lsort -real -index 1 $order]
    set samples 6
    if {[llength $order] < $samples * [llength $eco_delay_cells]} {
        error "hold ECO: too few endpoints to measure the delay cells at $corner"
    }
    set out [open $build/${eco_prefix}_delay_${corner}.tsv w]
    puts $out "# cell\tleast_gain_ps\tlargest_loss_ps ($corner; written by flow/lib/hold_eco.tcl)"
    set index 0
    foreach cell $eco_delay_cells {
        set gains {}
        set losses {}
        for {set k 0} {$k < $samples} {incr k} {
            set name [lindex $order $index 0]
            incr index
            set pin [get_pins $name]
            set hold  [eco_slack $pin slack_min]
            set setup [eco_slack $pin slack_max]
            insert_buffer -buffer_cell $cell -load_pins [list $name] \
                -buffer_name eco_probe_$index -net_name eco_probe_net_$index
            set pin [get_pins $name]
            lappend gains  [expr {[eco_slack $pin slack_min] - $hold}]
            lappend losses [expr {$setup - [eco_slack $pin slack_max]}]
        }
        set gain [tcl::mathfunc::min {*}$gains]
        set loss [tcl::mathfunc::max {*}$losses]
        if {$gain <= 0} {
            error "hold ECO: $cell gained $gain ps of hold slack at $corner"
        }
        puts $out [format "%s\t%.2f\t%.2f" $cell $gain $loss]
        puts [format "hold ECO: %s at %s: gain %.1f ps at least, loss %.1f ps at most" $cell $corner $gain $loss]
    }
    close $out
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
proc eco_read_table {path} {
    if {![file exists $path]} {
        error "hold ECO: $path is missing"
    }
    set rows {}
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            error "hold ECO: $path: unparsed line: $line"
        }
        lappend rows $fields
    }
    close $in
    if {[llength $rows] == 0} {
        error "hold ECO: $path has no rows"
    }
    return $rows
}

# Chains of one to three delay cells, each with its gain and loss per corner
proc eco_chains {} {
    global build eco_corners eco_delay_cells eco_prefix
    foreach corner $eco_corners {
        foreach row [eco_read_table $build/${eco_prefix}_delay_${corner}.tsv] {
            lassign $row cell gain loss
            set delay($cell,$corner) [list $gain $loss]
        }
    }
    set singles {}
    foreach cell $eco_delay_cells {
        lappend singles [list $cell]
    }
    set chains $singles
    foreach a $singles {
        foreach b $singles {
            lappend chains [concat $a $b]
            foreach c $singles {
                lappend chains [concat $a $b $c]
            }
        }
    }
    set result {}
    foreach chain $chains {
        set figures {}
        foreach corner $eco_corners {
            set gain 0.0
            set loss 0.0
            foreach cell $chain {
                if {![info exists delay($cell,$corner)]} {
                    error "hold ECO: no delay for $cell at $corner"
                }
                lassign $delay($cell,$corner) g l
                set gain [expr {$gain + $g}]
                set loss [expr {$loss + $l}]
            }
            lappend figures $gain $loss
        }
        lappend result [list $chain $figures]
    }
    # Fewest cells first, then the least loss at the first corner
    return [lsort -command eco_chain_order $result]
}

proc eco_chain_order {a b} {
    set count [expr {[llength [lindex $a 0]] - [llength [lindex $b 0]]}]
    if {$count != 0} {
        return $count
    }
    set loss_a [lindex $a 1 1]
    set loss_b [lindex $b 1 1]
    return [expr {$loss_a < $loss_b ? -1 : ($loss_a > $loss_b ? 1 : 0)}]
}

proc eco_hold_repair {} {
    global build eco_corners eco_modes eco_hold_target eco_setup_guard eco_prefix eco_stage

    # Worst need and least room per endpoint and corner, over both modes
    foreach mode $eco_modes {
        foreach corner $eco_corners {
            foreach row [eco_read_table $build/${eco_prefix}_slack_${mode}_${corner}.tsv] {
                lassign $row name setup hold
                if {$hold ne ""} {
                    set need [expr {[eco_target $name $corner] - $hold}]
                    if {![info exists need_of($name,$corner)] || $need > $need_of($name,$corner)} {
                        set need_of($name,$corner) $need
                    }
                    if {$need > 0} {
                        set missing($name) 1
                    }
                }
                if {$setup ne ""} {
                    set room [expr {$setup - $eco_setup_guard}]
                    if {![info exists room_of($name,$corner)] || $room < $room_of($name,$corner)} {
                        set room_of($name,$corner) $room
                    }
                }
            }
        }
    }

    # Loads that miss, grouped by the net that feeds them
    set report [open $build/${eco_prefix}_hold.txt w]
    puts $report "# Hold repair on the [expr {$eco_stage eq "route" ? "global route" : "routed database"}] (flow/lib/hold_eco.tcl): target $eco_hold_target ps of hold slack[expr {$eco_stage eq "route" ? " and the margins of hold_route_margins" : ""}],"
    puts $report "# $eco_setup_guard ps of setup slack kept, at [join $eco_corners {, }] in [join $eco_modes { and }] mode"
    set ports 0
    set groups {}
    foreach name [lsort [array names missing]] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            # An output port takes its cells ahead of the one-input cell that
            # drives it (its port buffer), with the port's need and room.
            set input ""
            set port [get_ports -quiet -filter "direction == output" $name]
            set term [[ord::get_db_block] findBTerm $name]
            if {$port ne "" && $term ne "NULL"} {
                set driver [get_pins -quiet -of_objects [get_nets [[$term getNet] getName]] -filter "direction==output"]
                if {[llength $driver] == 1} {
                    set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
                }
            }
            if {[llength $input] != 1} {
                puts $report "skip $name: a port without a one-input driver"
                incr ports
                continue
            }
            set port_name $name
            set name [get_full_name $input]
            set pin $input
            foreach corner $eco_corners {
                foreach table {need_of room_of} {
                    if {[info exists ${table}($port_name,$corner)]} {
                        set ${table}($name,$corner) [set ${table}($port_name,$corner)]
                    }
                }
            }
            puts $report "port $port_name: cells ahead of $name"
        }
        set net_object [get_nets -of_objects $pin]
        set net [get_full_name $net_object]
        if {![info exists loads($net)]} {
            lappend groups $net
            set db_net($net) [sta::sta_to_db_net $net_object]
        }
        lappend loads($net) $name
    }

    set chains [eco_chains]
    set ::eco_touched_nets {}
    set inserted 0
    set short 0
    set index 0
    foreach net $groups {
        set needs {}
        set rooms {}
        foreach corner $eco_corners {
            set need -1e9
            set room 1e9
            foreach name $loads($net) {
                if {[info exists need_of($name,$corner)]} {
                    set need [expr {max($need, $need_of($name,$corner))}]
                }
                if {[info exists room_of($name,$corner)]} {
                    set room [expr {min($room, $room_of($name,$corner))}]
                }
            }
            lappend needs $need
            lappend rooms $room
        }
        # The first chain that covers every need within every room, else the
        # one within every room that leaves the smallest miss
        set chosen ""
        set best ""
        set best_miss 1e9
        foreach entry $chains {
            lassign $entry chain figures
            set fits 1
            set miss 0.0
            foreach {gain loss} $figures need $needs room $rooms {
                if {$loss > $room} {
                    set fits 0
                }
                set miss [expr {max($miss, $need - $gain)}]
            }
            if {!$fits} {
                continue
            }
            if {$miss <= 0} {
                set chosen $chain
                break
            }
            if {$miss < $best_miss} {
                set best $chain
                set best_miss $miss
            }
        }
        set line [format "%s: %d loads, need %s ps, room %s ps" $net [llength $loads($net)] \
            [join [lmap n $needs {format %.1f $n}] /] [join [lmap r $rooms {format %.1f $r}] /]]
        if {$chosen eq ""} {
            set chosen $best
            incr short
            set line "$line, short by [format %.1f $best_miss] ps"
        }
        if {$chosen eq ""} {
            puts $report "none $line"
            continue
        }
        puts $report "[join $chosen +] $line"

        # Each cell goes in front of the loads, the last one nearest to them
        set x 0
        set y 0
        foreach name $loads($net) {
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            if {$iterm eq "" || $iterm eq "NULL"} {
                error "hold ECO: no pin $name in the database"
            }
            lassign [$iterm getAvgXY] found px py
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set px [expr {([$box xMin] + [$box xMax]) / 2}]
                set py [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set n [llength $loads($net)]
        set location [list [ord::dbu_to_microns [expr {$x / $n}]] [ord::dbu_to_microns [expr {$y / $n}]]]
        lappend ::eco_touched_nets $db_net($net)
        foreach cell $chosen {
            incr index
            insert_buffer -buffer_cell $cell -load_pins $loads($net) -location $location \
                -buffer_name eco_hold_$index -net_name eco_hold_net_$index
            # insert_buffer makes the names unique with a number of its own:
            # the new net is found from the loads
            lappend ::eco_touched_nets [[sta::sta_to_db_pin [get_pins [lindex $loads($net) 0]]] getNet]
            incr inserted
        }
    }
    puts $report "# $inserted cells on [llength $groups] nets, $short nets short of the target, $ports port endpoints left alone"
    close $report
    puts "hold ECO: $inserted cells on [llength $groups] nets, $short short of the target, $ports ports left alone"
    return $inserted
}

# The wires of every net whose pins changed are destroyed, so that no old
# wire runs on to a pin that now belongs to another net, and the router
# routes those nets from their new guides.
proc eco_destroy_touched_wires {} {
    set destroyed 0
    foreach net [lsort -unique $::eco_touched_nets] {
        if {$net eq "" || $net eq "NULL"} {
            error "hold ECO: a changed net is missing from the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "hold ECO: wires of $destroyed nets destroyed for routing again"
}
