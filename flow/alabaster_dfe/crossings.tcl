# ----------------------------------------------------------------------------
# crossings.tcl  Crossing-register skew on the routed tree (top only)
# ----------------------------------------------------------------------------
# Sourced by flow/lib/eco.tcl in every session of the routed ECO stage where
# this file exists.
#
# The reset hand-overs between clk_f and clk_q (u_clocking.channel_hold_f to
# partition_reset, channel_reset to u_spine.channel_reset_capture) have a
# clk_f register on one side and a clk_q register on the other. The tree
# stage aligns them on placement estimates, and the routed tree does not keep
# that: on the build signed off on 2026-12-21, the midpoint latency of the
# clk_f registers fell by about 40 ps from the tree stage to the routed
# extraction, and that of their clk_q partners by far less, so that the worst
# pair went from 77.6 ps at the tree to 115.2 ps routed at SS (limit 100),
# with three pairs over the limit. The skew is therefore judged here, on the
# routed extraction, as the project's clock tree check judges it: the
# midpoint of the early and late arrival at each register's clock pin at SS,
# one corner in the session.
#
#   ECO_STEP=crossings
#       reads the routed database with the SS views and the flow's
#       extraction, and gives each clk_f register of a crossing whose clk_q
#       partner is more than $eco_crossing_target ps later as many
#       $eco_crossing_cell in front of its clock pin as bring it within the
#       target, one a round, measured after each round. The choice is
#       written to eco_crossings.tsv.
#   every other session of the stage
#       puts those cells in, from the table, before it times or repairs
#       hold, so that the hold tables and the hold repair see the clock as
#       it will be routed.
#
# The target leaves 15 ps of the 100 ps limit for the rerouted leaf nets,
# whose wires are routed again. A delay cell in front of one clock pin added
# 13.9 ps and 15.4 ps at SS in a probe on that build, so the target is met
# within one cell's delay. The clk_q side is never delayed: its registers
# are later than their clk_f partners in every pair of that build.

set eco_crossing_target 85
set eco_crossing_cell   BUFx12f_ASAP7_75t_L
set eco_crossing_rounds 4
set eco_crossing_table  $build/eco_crossings.tsv
set eco_crossing_nets   {}

# The same session judges clock-pin slew on the routed extraction. Sign-off
# holds every clock pin to 60 ps at TT. The tree and global route stages
# repair clock slew on estimates, and a rebuild of bd7a72b read 67.8 ps at
# TT (72.4 ps at SS here) on one decoder register's clock pin once routed,
# where a long leaf wire sets the slew, so TT reads nearly as high as SS.
# The driver of each clock pin over 60 ps at SS gets its SLVT twin, which has
# the same footprint and pins, so no wire changes, and the hold sessions
# after it time the tree with the twins in place.
set eco_clock_slew_target 60
set eco_clock_slew_rounds 2
set eco_clock_slew_table  $build/eco_clock_slew.tsv

# Midpoint latency of a register's clock pin in ps, less its clock's edge
proc eco_crossing_latency {cell} {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin eq ""} {
        error "crossing ECO: no clock pin on $cell"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "crossing ECO: $cell/CLK has [llength $clocks] clocks"
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "crossing ECO: no arrival at $cell/CLK"
    }
    return [expr {($late + $early) / 2 - [sta::time_sta_ui [[lindex $clocks 0] time rise]]}]
}

# clk_f register -> list of its clk_q partners, from every timed path between
# the two clocks in both directions. A scan input carries data in shift only,
# and a partition's pin or a latch is no register of a crossing.
proc eco_crossing_pairs {} {
    set found {}
    foreach {launch capture} {clk_f clk_q clk_q clk_f} {
        foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set start_cell [get_cells -of_objects [get_property $end startpoint]]
            set end_cell   [get_cells -of_objects [$end pin]]
            if {[get_property [$end pin] lib_pin_name] eq "SI"} continue
            lappend found [list $launch [get_full_name $start_cell] [get_property $start_cell ref_name] \
                               [get_full_name $end_cell] [get_property $end_cell ref_name]]
        }
    }
    set pairs [dict create]
    foreach entry $found {
        lassign $entry launch start start_ref stop stop_ref
        if {[regexp {^(DLL|DHL|ICG)} $start_ref] || [regexp {^(DLL|DHL|ICG)} $stop_ref]} continue
        if {[get_pins -quiet $start/CLK] eq "" || [get_pins -quiet $stop/CLK] eq ""} continue
        if {$launch eq "clk_f"} {
            dict set pairs $start $stop 1
        } else {
            dict set pairs $stop $start 1
        }
    }
    return $pairs
}

# Worst lateness of each clk_f register's partners (ps)
proc eco_crossing_skews {pairs} {
    set latency [dict create]
    set skews [dict create]
    dict for {register partners} $pairs {
        set own [eco_crossing_latency $register]
        set worst -1e9
        foreach partner [dict keys $partners] {
            if {![dict exists $latency $partner]} {
                dict set latency $partner [eco_crossing_latency $partner]
            }
            set worst [expr {max($worst, [dict get $latency $partner] - $own)}]
        }
        dict set skews $register $worst
    }
    return $skews
}

# One delay cell in front of a register's clock pin, beside the pin; the
# nets whose pins change are kept for the router.
proc eco_crossing_insert {register index} {
    global eco_crossing_cell eco_crossing_nets
    set pin [get_pins $register/CLK]
    set iterm [sta::sta_to_db_pin $pin]
    lappend eco_crossing_nets [$iterm getNet]
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    insert_buffer -buffer_cell $eco_crossing_cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
        -buffer_name eco_crossing_$index -net_name eco_crossing_net_$index
    lappend eco_crossing_nets [[sta::sta_to_db_pin [get_pins $register/CLK]] getNet]
}

proc eco_crossing_choose {} {
    global eco_crossing_target eco_crossing_rounds eco_crossing_table
    set pairs [eco_crossing_pairs]
    if {[dict size $pairs] == 0} {
        error "crossing ECO: no crossing between clk_f and clk_q found"
    }
    set before [eco_crossing_skews $pairs]
    set skews $before
    set count [dict create]
    set index 0
    for {set round 0} {$round < $eco_crossing_rounds} {incr round} {
        set late {}
        dict for {register skew} $skews {
            if {$skew > $eco_crossing_target} {
                lappend late $register
            }
        }
        set worst [tcl::mathfunc::max {*}[dict values $skews]]
        puts [format "crossing ECO: round %d, %d clk_f registers, worst %.1f ps behind clk_q at SS, %d to delay" \
            $round [dict size $skews] $worst [llength $late]]
        if {![llength $late]} break
        foreach register $late {
            eco_crossing_insert $register [incr index]
            dict incr count $register
        }
        set skews [eco_crossing_skews $pairs]
    }
    set out [open $eco_crossing_table w]
    puts $out "# register\tcells\tskew_before_ps\tskew_after_ps (SS, routed extraction; written by flow/alabaster_dfe/crossings.tcl)"
    set cells 0
    dict for {register skew} $before {
        set n [expr {[dict exists $count $register] ? [dict get $count $register] : 0}]
        incr cells $n
        puts $out [format "%s\t%d\t%.2f\t%.2f" $register $n $skew [dict get $skews $register]]
    }
    close $out
    set worst_before [tcl::mathfunc::max {*}[dict values $before]]
    set worst_after  [tcl::mathfunc::max {*}[dict values $skews]]
    puts [format "crossing ECO: %d cells on %d of %d clk_f registers, worst %.1f ps before and %.1f ps after at SS" \
        $cells [dict size $count] [dict size $before] $worst_before $worst_after]
    if {$worst_after > $eco_crossing_target} {
        puts "crossing ECO: the worst pair is still over the target of $eco_crossing_target ps"
    }
    eco_clock_slew_choose
}

# Clock pins over a slew at SS, as a list of {pin slew}, worst first
proc eco_clock_slew_over {target} {
    set over {}
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $target} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $over]
}

proc eco_clock_slew_swap {inst_name twin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$inst eq "NULL" || $twin eq "NULL"} {
        error "clock slew ECO: no instance $inst_name or no master $twin_name"
    }
    $inst swapMaster $twin
}

proc eco_clock_slew_choose {} {
    global eco_clock_slew_target eco_clock_slew_rounds eco_clock_slew_table
    set out [open $eco_clock_slew_table w]
    puts $out "# driver\tmaster\ttwin\tworst_pin_slew_ps (SS, routed extraction; written by flow/alabaster_dfe/crossings.tcl)"
    set swapped {}
    for {set round 0} {$round < $eco_clock_slew_rounds} {incr round} {
        set over [eco_clock_slew_over $eco_clock_slew_target]
        set worst [expr {[llength $over] ? [lindex $over 0 1] : 0.0}]
        puts [format "clock slew ECO: round %d, %d clock pins over %d ps at SS, worst %.1f ps" \
            $round [llength $over] $eco_clock_slew_target $worst]
        set changed 0
        foreach entry $over {
            lassign $entry pin slew
            foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
                set cell   [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
                set master [get_property [get_cells -of_objects $driver] ref_name]
                if {[lsearch -exact $swapped $cell] >= 0} continue
                if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavor]} continue
                eco_clock_slew_swap $cell ${base}SL
                lappend swapped $cell
                puts $out [format "%s\t%s\t%s\t%.1f" $cell $master ${base}SL $slew]
                puts "clock slew ECO: $cell $master to ${base}SL ($pin, [format %.1f $slew] ps)"
                incr changed
            }
        }
        if {!$changed} break
    }
    close $out
    set over [eco_clock_slew_over $eco_clock_slew_target]
    puts [format "clock slew ECO: %d drivers to SLVT, %d clock pins over %d ps at SS after" \
        [llength $swapped] [llength $over] $eco_clock_slew_target]
}

proc eco_apply_clock_slew {} {
    global eco_clock_slew_table
    if {![file exists $eco_clock_slew_table]} {
        error "clock slew ECO: $eco_clock_slew_table is missing"
    }
    set in [open $eco_clock_slew_table]
    set rows 0
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            error "clock slew ECO: $eco_clock_slew_table: unparsed line: $line"
        }
        eco_clock_slew_swap [lindex $fields 0] [lindex $fields 2]
        incr rows
    }
    close $in
    puts "clock slew ECO: $rows clock drivers swapped to SLVT from $eco_clock_slew_table"
}

# The cells of the table, put in by every session after the first
proc eco_apply_crossings {} {
    global eco_crossing_table
    eco_apply_clock_slew
    if {![file exists $eco_crossing_table]} {
        error "crossing ECO: $eco_crossing_table is missing"
    }
    set in [open $eco_crossing_table]
    set rows 0
    set cells 0
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 1]]} {
            error "crossing ECO: $eco_crossing_table: unparsed line: $line"
        }
        incr rows
        lassign $fields register n
        if {[get_pins -quiet $register/CLK] eq ""} {
            error "crossing ECO: no clock pin on $register"
        }
        for {set k 0} {$k < $n} {incr k} {
            eco_crossing_insert $register [incr cells]
        }
    }
    close $in
    if {$rows == 0} {
        error "crossing ECO: $eco_crossing_table has no rows"
    }
    puts "crossing ECO: $cells cells put in front of clk_f crossing registers from $eco_crossing_table"
    return $cells
}

# The slack sessions time the database with the cells in place.
rename eco_read_design eco_read_design_routed
proc eco_read_design {corner mode} {
    eco_read_design_routed $corner $mode
    eco_apply_crossings
}
