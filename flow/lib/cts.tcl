# ----------------------------------------------------------------------------
# cts.tcl  Clock tree
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_db $build/place.odb
read_corner_views
read_constraints $sdc_func
source $platform/setRC.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The RTL's gate wrapper holds the smallest ICG. Every gate in the tree gets
# the faster cell of the settings, which shortens the divided clocks' branch
# by tens of picoseconds at the slow corner.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Block settings may take sinks off the tree first (the top's SRAMs) and put
# them back on the register tree afterwards.
if {[info procs before_tree] ne ""} {
    before_tree
}
# The builder's dummy loads are CKINVDC cells, which have no layout in the
# kit's LEF, so they are not used.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets \
    -dont_use_dummy_load \
    {*}$clock_tree_flags
if {[info procs after_tree] ne ""} {
    after_tree
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Domain alignment
# ----------------------------------------------------------------------------
# The tree builder balances each gated branch on its own, so the registers
# of clk_f and clk_h come out earlier than those of clk_q, which sit behind
# two gates. Buffers are added at the root of an early domain's register
# branch, one at a time, until its mean latency is within the settings'
# offset of clk_q's or its latest register reaches its insertion cap.
proc slow_latencies {} {
    set figures {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                if {$corner eq "slow"} { lappend times [sta::time_sta_ui $time] }
            }
        }
        if {![llength $times]} continue
        dict set figures $clock [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    return $figures
}

# Loads on a clock net whose buffer tree leads to registers only, with no
# divider gate or hardened block below
proc register_branch {net} {
    global clock_root_gates
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set frontier [list $inst]
        set divider 0
        for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
            set next {}
            foreach current $frontier {
                foreach pattern $clock_root_gates {
                    if {[string match $pattern [$current getName]]} { set divider 1 }
                }
                if {[[$current getMaster] isBlock]} { set divider 1 }
                if {![regexp {^BUF} [[$current getMaster] getName]]} continue
                foreach sink [[[$current findITerm Y] getNet] getITerms] {
                    if {[$sink isInputSignal]} { lappend next [$sink getInst] }
                }
            }
            set frontier $next
        }
        if {!$divider} {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

if {[info exists clock_align_offset]} {
    set chip_block [ord::get_db_block]
    set roots [dict create clk_f [[$chip_block findBTerm clk_f] getNet]]
    foreach inst [$chip_block getInsts] {
        if {[string match *u_divider.u_gate_half* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            dict set roots clk_h [[$inst findITerm GCLK] getNet]
        }
    }
    foreach clock $clock_align_clocks {
        set root_net [dict get $roots $clock]
        for {set added 0} {$added < 24} {incr added} {
            set figures [slow_latencies]
            lassign [dict get $figures $clock] low mean high
            lassign [dict get $figures clk_q] q_low q_mean q_high
            set cap [dict get $clock_insertion_cap $clock]
            if {$q_mean - $mean <= $clock_align_offset || $high + 20 > $cap} break
            set branch_root [$chip_block findInst clkbuf_regs_0_$clock]
            if {$added == 0 && $branch_root ne "NULL"} {
                set loads [list clkbuf_regs_0_$clock/A]
            } else {
                set loads [register_branch $root_net]
            }
            if {![llength $loads]} break
            insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $loads] -buffer_name clock_align_${clock}_$added
            lassign [split [lindex $loads 0] /] load_inst load_pin
            set root_net [[[$chip_block findInst $load_inst] findITerm $load_pin] getNet]
            estimate_parasitics -placement
        }
        puts [format "cts: %d buffers at the root of %s's registers, latency %.1f to %.1f ps, clk_q %.1f to %.1f ps" \
            $added $clock $low $high $q_low $q_high]
    }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/lib/report.tcl
report_clocks tree
write_stage tree
