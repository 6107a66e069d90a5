# ----------------------------------------------------------------------------
# closure.tcl  Top clock tree, routing and ECO settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_gate_cell   ICGx4_ASAP7_75t_L
set clock_delay_cell  BUFx12f_ASAP7_75t_L

# The tree builder sees only the top's own sinks. The partitions hang on the
# placed trunk, and the top's tree is then delayed to meet the partitions'
# registers (clock.tcl), within the insertion caps from the port.
set clock_tree_flags    {}
# The trunk's nine buffers are SLVT, which takes about 60 ps off the way to
# the partitions' pins at SS.
set trunk_cells         {root BUFx16f_ASAP7_75t_SL run BUFx16f_ASAP7_75t_SL centre BUFx24_ASAP7_75t_SL quarter BUFx16f_ASAP7_75t_SL tap BUFx16f_ASAP7_75t_SL}
set trunk_repeaters     1
set clock_sram_buffer   BUFx6f_ASAP7_75t_L
set trunk_align_offset  20
# The top's own clk_f registers read about 50 ps earlier on the routed
# extraction than on the tree's placement estimates, and the partitions'
# registers do not move: on the top of bd7a72b, 449.1 / 458.6 / 471.7 ps at
# the tree and 398.0 to 410.0 ps routed for 120 of its 128 clk_f registers,
# against 459.3 to 526.3 ps in the partitions, 128.3 ps of flat clk_f skew at
# SS (limit 100). The tree therefore sets the top's clk_f that much later
# against its clk_q than the partitions' spread.
set clock_f_route_allowance 50
set gate_tolerance      24
set clock_insertion_cap {clk_f 595 clk_q 714}
# Sign-off holds every clock pin to 60 ps at TT, which is about 76 ps at SS.
# Leaves are repaired to 68 ps at SS on placement estimates, which read
# 20 to 35% over the routed figures on this tree.
set clock_slew_target  68
set clock_slew_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Crossing registers are aligned to 45 ps at the slow corner on placement
# estimates: the routed top of acd65dc read up to 53 ps more than its tree,
# and the limit is 100 ps.
set crossing_skew_target 45
set clock_partition_report build/dfe_channel/final_clocks.txt
set clock_partition_view   build/dfe_channel/dfe_channel_SS.lib

# Shift-mode hold is repaired last, on placement estimates. The chains'
# direct QN-to-SI paths sit at 15 to 25 ps there at FF, and none of them
# failed sign-off unrepaired, so a small margin covers the ports' paths
# without a buffer on every link.
set shift_hold_margin 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Lower layers keep room for pin access, the most on M2.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# repair_design on the global route leaves every pin under the 0.32 ns
# limit, yet the routed top of 3aa9d25 read up to 0.369 ns at SS on ten
# pins, 15% over. Slew is repaired there to 20% under the limit.
set route_slew_margin 20

# Clock pins are repaired on the global route to 50 ps at SS. On the top of
# bd7a72b the global route read 51.3 ps on the worst pin after that repair
# (a leaf with two loads 45 um from its driver, across the band), and the
# routed extraction 72.4 ps at SS, 67.8 ps at TT in sign-off. Over all 6,568
# clock pins the routed figure is 0.95 of the global route's in the median.
set clock_route_slew_target 50

# repair_timing does not repair hold on the global route at the top: with
# both corners loaded it chases the divided-clock latency trap, and one
# pass over 1,310 endpoints had not finished after 7 minutes. The hold stage
# (hold.tcl) repairs it instead, judged one mode and corner a session.
set route_hold_repair 0

# The hold stage's target is the ECO's plus the most that the global route
# read above the routed figures, at the 99th percentile of the endpoints
# within 30 ps of a miss on the top of acd65dc, by class. The partitions'
# pins read about 44 ps better there at TT and FF, since the global route
# makes the top's clock tree slower than the routed one and the trunk to the
# partitions about the same. The scan links' short wires read closest.
set hold_route_margins {
    u_channel_*/* {SS 55 TT 55 FF 65}
    */SI          {SS 25 TT 15 FF 10}
    *             {SS 30 TT 25 FF 20}
}

# ----------------------------------------------------------------------------
# Detailed route and ECO
# ----------------------------------------------------------------------------
# The first pass alone took 14 minutes on 8 threads. The search is bounded so
# that a top which does not converge still reaches sign-off with its markers
# counted.
set detail_iterations 24

# The top's routed database is not given to repair_timing: with both corners
# in one session its hold figures include the divided-clock latency trap.
# Hold is mended instead by delay cells chosen from slack judged one corner
# and one mode a session (hold_eco.tcl), which keep 15 ps of setup slack at
# every corner, and only the changed nets lose their wires. The detailed
# router still passes over the whole top again.
set eco_repair        0
set eco_hold_fix      1
set eco_hold_target   5
set eco_setup_guard   15

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# repair_design on the global route can put a repeater over a partition,
# where the nearest free row lies farther than the legalizer's default window
# (500 sites and 100 rows, about 27 um; a partition is 115.8 x 92.9 um): in
# the clean-checkout run of ad73dfc, wire13075 found no site (DPL-0036) and
# stopped the route stage. A call that fails is tried once more with a window
# of 80 um each way, which reaches a channel or the core's edge from any
# point of a partition. A call that succeeds is left as it is.
if {[info commands ::detailed_placement_in_window] eq ""} {
    rename ::detailed_placement ::detailed_placement_in_window
    proc ::detailed_placement {args} {
        if {[catch {uplevel 1 [list ::detailed_placement_in_window {*}$args]} message]} {
            if {[llength $args] > 0} {
                error $message
            }
            puts "legalization: $message; trying again with a window of 80 um"
            uplevel 1 [list ::detailed_placement_in_window -max_displacement {80 80}]
        }
    }
}
