# ----------------------------------------------------------------------------
# closure.tcl  Channel partition clock tree, routing and ECO settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_gate_cell   ICGx4_ASAP7_75t_L
set clock_delay_cell  BUFx12f_ASAP7_75t_L

# clk_f and clk_h registers are delayed toward clk_q's, which sit two gates
# down, up to their share of the insertion budget from the partition pin.
set clock_tree_flags    {}
set clock_align_clocks  {clk_f clk_h}
set clock_align_offset  30
set clock_insertion_cap {clk_f 260 clk_h 300}

# Shift-mode hold is repaired last, on placement estimates. The chains'
# direct QN-to-SI paths sit at 15 to 25 ps there at FF, and none of them
# failed sign-off unrepaired, so a small margin covers the ports' paths
# without a buffer on every link.
set shift_hold_margin 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Lower layers keep room for pin access, the most on M2.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set route_hold_repair 1

# ----------------------------------------------------------------------------
# Detailed route and ECO
# ----------------------------------------------------------------------------
set detail_iterations 64
set eco_repair        1
