# ----------------------------------------------------------------------------
# clock.tcl  Top clock wiring
# ----------------------------------------------------------------------------

# Clock nets are estimated as M5 wires, which the tree will use, in place of
# the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# before the registers that they talk to. Their clock pins are taken off
# before the tree, with the partitions' pins, and each is then hung on the
# leaf net of the nearest register of its own clock.
source flow/alabaster_dfe/trunk.tcl

proc before_tree {} {
    global sram_clocks
    detach_partition_clocks
    set sram_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        lappend sram_clocks [list $inst [$net getName]]
        $iterm disconnect
    }
}

# Driver instance of a net's root, through the tree's buffers
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc after_tree {} {
    global sram_clocks clock_sram_buffer
    set chip_block [ord::get_db_block]
    foreach entry $sram_clocks {
        lassign $entry sram net_name
        set root [tree_root [$chip_block findNet $net_name]]
        set pin_box [[$sram findITerm clk] getBBox]
        set best ""
        set best_distance 0
        foreach inst [$chip_block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm CLK] getNet]
            if {[tree_root $net] ne $root} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no register of [$sram getName]'s clock $net_name"
        }
        # A buffer of its own keeps the SRAM's 25 fF clock pin off the
        # registers' leaf.
        set name clock_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
        set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set sram_net [trunk_buffer $name $clock_sram_buffer $x $y $best]
        [$sram findITerm clk] connect $sram_net
        puts [format "clock: [$sram getName] clk through %s on %s, %.1f um from its register" $name [$best getName] [ord::dbu_to_microns $best_distance]]
    }
    build_trunk

    # The top's tree is then aligned with the partitions' registers.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    align_tree
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# A register placed beside its output port (place.tcl) is a lone sink far
# from the others, which the builder reaches by one long wire, with a slow
# edge and a late clock. Each gets a leaf of its own: a chain from the root
# of its clock's register tree, with as many buffers of the tree's own cell
# as the tree has stages, spread evenly on the way, so that its latency
# tracks the other registers' at every corner. The branch balance in
# align_tree then evens it out with the other leaves.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc port_register {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {DFF|^SDF} $master]} { return $driver }
        if {![regexp {^(BUF|INV)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    error "port_register_leaves: $port_name is not driven by a register through buffers"
}

# Buffer stages from a net down to each register clock pin below it
proc register_depths {net {depth 0}} {
    set depths {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {DFF|^SDF} $master]} {
            lappend depths $depth
        } elseif {[regexp {^BUF} $master] && $depth < 24} {
            lappend depths {*}[register_depths [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $depths
}

proc port_register_leaves {} {
    global port_registers
    set chip_block [ord::get_db_block]
    foreach port_name $port_registers {
        set register [port_register $port_name]
        set clock_pin [$register findITerm CLK]
        set old_net [$clock_pin getNet]

        # Root of the register tree above it
        set root ""
        set net $old_net
        for {set depth 0} {$depth < 32} {incr depth} {
            if {[regexp {^clk_[a-z]+_regs$} [$net getName]]} {
                set root $net
                break
            }
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$root eq ""} {
            error "port_register_leaves: no register tree above [$register getName]"
        }

        # Stage count and cell of the tree
        set counts [dict create]
        foreach depth [register_depths $root] {
            dict incr counts $depth
        }
        set stages 0
        set most 0
        dict for {depth count} $counts {
            if {$count > $most} {
                set stages $depth
                set most $count
            }
        }
        set cell ""
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set cell [[$iterm getInst] getMaster]
                break
            }
        }
        if {$stages < 1 || $cell eq ""} {
            error "port_register_leaves: tree at [$root getName] has no buffer stages"
        }

        # Chain from the root's driver to the register
        lassign [[net_driver $root] getLocation] x0 y0
        lassign [$register getLocation] x1 y1
        set input $root
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set fraction [expr {double($stage) / $stages}]
            set name clock_port_${port_name}_$stage
            set inst [odb::dbInst_create $chip_block $cell $name]
            set output [odb::dbNet_create $chip_block clock_port_net_${port_name}_$stage]
            $output setSigType CLOCK
            [$inst findITerm A] connect $input
            [$inst findITerm Y] connect $output
            $inst setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
            $inst setPlacementStatus PLACED
            set input $output
        }
        $clock_pin disconnect
        $clock_pin connect $input

        # Buffers left without loads on the old wire go
        set net $old_net
        while {$net ne "NULL" && $net ne $root} {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            set driver [net_driver $net]
            if {$loads > 0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
            set next [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $next
        }
        puts [format "clock: %s on a leaf of its own, %d stages of %s from %s, %.1f um" [$register getName] $stages \
            [$cell getName] [$root getName] [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
    }
}

proc after_builder {} {
    port_register_leaves
}

# ----------------------------------------------------------------------------
# Alignment with the partitions
# ----------------------------------------------------------------------------
# The top's registers talk to registers inside the partitions, which sit
# behind the trunk and the partition's own tree. First the top's clk_q is
# set to trail its clk_f as the partition's does, by delay ahead of the
# divider's gate or of the clk_f register branch. Then the top tree as a
# whole, or the trunk, is delayed until the top's clk_q registers meet the
# partitions' clk_q registers.
proc loads_of {net {except {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $except} continue
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $loads
}

# Input pin of a cell that drives a clock net
proc driver_input {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "align_tree: no net $net_name"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        return "[$inst getName]/$pin"
    }
    error "align_tree: net $net_name has no driver"
}

# A load is a pin name, or the timer's pin objects where names with
# escaped brackets would not match.
proc insert_delay {load name} {
    global clock_delay_cell
    if {[string match _*_p_Pin [lindex $load 0]]} {
        set pins $load
    } else {
        set pins [get_pins -quiet $load]
    }
    if {![llength $pins]} {
        error "align_tree: no pin $load"
    }
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pins -buffer_name $name
}

# Minimum, mean and maximum register latency (ps) of each clock at the slow
# corner
proc slow_register_latency {} {
    set figures {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners slow]} { lappend times [sta::time_sta_ui [dict get $corners slow]] }
        }
        if {![llength $times]} continue
        dict set figures $clock [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    return $figures
}

# First clock gate up the tree from a register's clock pin, through buffers
proc register_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 48} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The tree builder balances the branches behind the top's hundred clock
# gates only coarsely, which leaves them up to 110 ps apart. Registers are
# grouped by the first gate above them, and each group that comes early
# gets buffers ahead of its gate's clock pin (for the divider's gate, at the
# root of its register branch), until every group is within the settings'
# tolerance of the latest.
proc balance_gates {} {
    global gate_tolerance clock_root_gates
    set buffer_delay 16.0
    set register_root [driver_input clk_q_regs]
    for {set round 0} {$round < 4} {incr round} {
        set groups [dict create]
        dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_q] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[$inst findITerm CLK] eq "NULL"} continue
            set gate [register_gate $inst]
            if {$gate eq ""} continue
            dict lappend groups [$gate getName] [sta::time_sta_ui [dict get $corners slow]]
        }
        set means [dict create]
        dict for {gate times} $groups {
            dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set earliest [tcl::mathfunc::min {*}[dict values $means]]
        puts [format "balance: round %d, %d gate groups, means %.1f to %.1f ps" $round [dict size $means] $earliest $latest]
        if {$latest - $earliest <= $gate_tolerance} break

        set added 0
        dict for {gate mean} $means {
            set count [expr {int(floor(($latest - $mean) / $buffer_delay))}]
            if {$latest - $mean <= $gate_tolerance / 2.0 || $count < 1} continue
            set load $gate/CLK
            foreach pattern $clock_root_gates {
                if {[string match $pattern $gate]} { set load $register_root }
            }
            for {set step 0} {$step < $count} {incr step} {
                insert_delay $load clock_balance_${round}_$added
                incr added
            }
        }
        estimate_parasitics -placement
        puts "balance: round $round, $added buffers"
    }
}

# The register branches of clk_f and of the divider's gate are large trees,
# whose leaves the builder leaves up to 90 ps apart. Registers are grouped
# by the net on their clock pin. An early group gets buffers ahead of its
# leaf buffer, or, where its net also feeds further buffers, ahead of its
# own clock pins, until every group is within the tolerance of the latest.
proc balance_branch {clock gate_pattern} {
    global gate_tolerance
    set chip_block [ord::get_db_block]
    set buffer_delay 16.0
    for {set round 0} {$round < 3} {incr round} {
        set groups [dict create]
        dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} continue
            set gate [register_gate $inst]
            set gate_name [expr {$gate eq "" ? "" : [$gate getName]}]
            if {![string match $gate_pattern $gate_name]} continue
            dict lappend groups [[$clock_pin getNet] getName] [list $pin [sta::time_sta_ui [dict get $corners slow]]]
        }
        set means [dict create]
        dict for {net members} $groups {
            set times {}
            foreach member $members { lappend times [lindex $member 1] }
            dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set earliest [tcl::mathfunc::min {*}[dict values $means]]
        puts [format "balance: %s branch round %d, %d leaves, means %.1f to %.1f ps" $clock $round [dict size $means] $earliest $latest]
        if {$latest - $earliest <= $gate_tolerance} break

        set added 0
        dict for {net mean} $means {
            set count [expr {int(floor(($latest - $mean) / $buffer_delay))}]
            if {$latest - $mean <= $gate_tolerance / 2.0 || $count < 1} continue
            set members [dict get $groups $net]
            set sinks 0
            foreach iterm [[$chip_block findNet $net] getITerms] {
                if {[$iterm isInputSignal]} { incr sinks }
            }
            if {$sinks == [llength $members]} {
                set load [driver_input $net]
            } else {
                set load {}
                foreach member $members { lappend load [lindex $member 0] }
            }
            for {set step 0} {$step < $count} {incr step} {
                insert_delay $load clock_leaf_${clock}_${round}_$added
                incr added
            }
        }
        estimate_parasitics -placement
        puts "balance: $clock branch round $round, $added buffers"
    }
}

# ----------------------------------------------------------------------------
# Crossing registers
# ----------------------------------------------------------------------------
# The reset crossings between clk_f and clk_q (channel_reset to the spine's
# capture, channel_hold_f to partition_reset) have a clk_f register on one
# side, which the alignment leaves up to 70 ps ahead of its clk_q partner at
# the slow corner on placement estimates, and the routed top read 53 ps more
# (acd65dc). Each clk_f register of a crossing gets delay buffers in front of
# its own clock pin, one a round, until it is within $crossing_skew_target
# of its latest clk_q partner at the slow corner. The fast corner is not
# judged here, since with both corners loaded clk_q takes the slow corner's
# latency up to its gate.
proc slow_pin_latency {name} {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise] {
        if {[dict exists $corners slow]} {
            return [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return ""
}

proc align_crossings {} {
    global crossing_skew_target clock_delay_cell clock_insertion_cap
    if {![info exists crossing_skew_target]} return
    set cap_f [dict get $clock_insertion_cap clk_f]
    for {set round 0} {$round < 6} {incr round} {
        set partners [dict create]
        foreach {from to} {clk_q clk_f clk_f clk_q} {
            foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                             -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
                set start [get_full_name [get_property $end startpoint]]
                set stop [get_full_name [$end pin]]
                if {[string first / $start] < 0 || [string first / $stop] < 0} continue
                set start_clock "[file dirname $start]/CLK"
                set stop_clock "[file dirname $stop]/CLK"
                if {[sta::find_pin $start_clock] in {"" NULL} || [sta::find_pin $stop_clock] in {"" NULL}} continue
                set register [expr {$from eq "clk_f" ? $start_clock : $stop_clock}]
                set partner [expr {$from eq "clk_f" ? $stop_clock : $start_clock}]
                dict set partners $register $partner 1
            }
        }
        set late {}
        set worst 0.0
        dict for {register others} $partners {
            set own [slow_pin_latency $register]
            set latest $own
            foreach partner [dict keys $others] {
                set latest [expr {max($latest, [slow_pin_latency $partner])}]
            }
            set skew [expr {$latest - $own}]
            set worst [expr {max($worst, $skew)}]
            if {$skew > $crossing_skew_target && $own + 20 < $cap_f} {
                lappend late $register
            }
        }
        puts [format "crossings: round %d, %d clk_f registers, worst %.1f ps behind clk_q at the slow corner, %d to delay" \
            $round [dict size $partners] $worst [llength $late]]
        if {![llength $late]} break
        set index 0
        foreach register $late {
            insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $register] \
                -buffer_name clock_crossing_${round}_$index
            incr index
        }
        estimate_parasitics -placement
    }
}

proc align_tree {} {
    global clock_partition_report clock_partition_view trunk_align_offset clock_delay_cell clock_insertion_cap clock_root_gates
    global clock_f_route_allowance
    set chip_block [ord::get_db_block]
    set inside [partition_register_latency $clock_partition_report $clock_partition_view]
    set inside_spread [expr {[dict get $inside clk_q] - [dict get $inside clk_f]}]
    set cap_f [dict get $clock_insertion_cap clk_f]
    set cap_q [dict get $clock_insertion_cap clk_q]

    balance_branch clk_q [lindex $clock_root_gates 0]
    balance_branch clk_f {}
    balance_gates

    set gates {}
    foreach inst [$chip_block getInsts] {
        foreach pattern $clock_root_gates {
            if {[string match $pattern [$inst getName]]} { lappend gates "[$inst getName]/CLK" }
        }
    }
    if {![llength $gates]} {
        error "align_tree: no divider gate matches $clock_root_gates"
    }
    set register_root [driver_input clk_f_regs]

    # clk_q against clk_f
    set moved {}
    for {set added 0} {$added < 16} {incr added} {
        set figures [slow_register_latency]
        lassign [dict get $figures clk_f] f_low f_mean f_high
        lassign [dict get $figures clk_q] q_low q_mean q_high
        set spread [expr {$q_mean - $f_mean}]
        set spread_target [expr {$inside_spread - $clock_f_route_allowance}]
        if {$spread < $spread_target - $trunk_align_offset && $q_high + 20 < $cap_q} {
            set loads $gates
            lappend moved clk_q
        } elseif {$spread > $spread_target + $trunk_align_offset && $f_high + 20 < $cap_f} {
            set loads $register_root
            lappend moved clk_f
        } else {
            break
        }
        insert_delay $loads clock_align_spread_$added
        estimate_parasitics -placement
    }
    puts [format "align: %d buffers (%s) for the clk_f to clk_q spread, top clk_f mean %.1f ps, clk_q mean %.1f ps, partition spread %.1f ps, target %.1f ps" \
        $added [join $moved ,] $f_mean $q_mean $inside_spread $spread_target]

    # Top tree against the trunk
    set port_net [[$chip_block findBTerm clk_f] getNet]
    set moved {}
    for {set added 0} {$added < 24} {incr added} {
        lassign [partition_pin_latency] pin_low pin_mean pin_high
        set figures [slow_register_latency]
        lassign [dict get $figures clk_f] f_low f_mean f_high
        lassign [dict get $figures clk_q] q_low q_mean q_high
        set target [expr {$pin_mean + [dict get $inside clk_q]}]
        if {$q_mean < $target - $trunk_align_offset && $q_high + 20 < $cap_q && $f_high + 20 < $cap_f} {
            set loads [loads_of $port_net clock_trunk_root]
            lappend moved top
        } elseif {$q_mean > $target + $trunk_align_offset && $pin_high + [dict get $inside clk_q] + 40 < $cap_q} {
            set loads clock_trunk_root/A
            lappend moved trunk
        } else {
            break
        }
        insert_delay $loads clock_align_top_$added
        estimate_parasitics -placement
    }
    puts [format "align: %d buffers (%s) between the top tree and the trunk; partition pins %.1f to %.1f ps, partition clk_q registers about %.1f ps; top clk_f %.1f / %.1f / %.1f ps, clk_q %.1f / %.1f / %.1f ps" \
        $added [join $moved ,] $pin_low $pin_high [expr {$pin_mean + [dict get $inside clk_q]}] $f_low $f_mean $f_high $q_low $q_mean $q_high]

    align_crossings
}
