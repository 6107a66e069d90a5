# ----------------------------------------------------------------------------
# setup.tcl  Channel partition settings by stage
# ----------------------------------------------------------------------------

set top             dfe_channel

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_vt        L
set abc_period      888.9
set synth_options   {}
set hard_blocks     {}
set macro_lefs      {}
set macro_libs      {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization     0.58
set aspect          1.25
set core_margin     1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.70
set signal_layers   {M2 M6}
set clock_layers    {M4 M6}

# ----------------------------------------------------------------------------
# Scan and clock tree
# ----------------------------------------------------------------------------
set scan_chains     {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
set scan_column     8.64
set clock_root_gates {*u_divider.u_gate_half.u_gate *u_divider.u_gate_quarter.u_gate}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30

# ----------------------------------------------------------------------------
# Repair after the tree and routing
# ----------------------------------------------------------------------------
set setup_margin    10
set hold_margin     10

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set sdc_func        constraints/dfe_channel.func.sdc
set sdc_shift       constraints/dfe_channel.shift.sdc
set main_clocks     {clk_f clk_h clk_q}
set check_exempt    {}
