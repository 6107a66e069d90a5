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
# Timing
# ----------------------------------------------------------------------------
set sdc_func        constraints/dfe_channel.func.sdc
set sdc_shift       constraints/dfe_channel.shift.sdc
set main_clocks     {clk_f clk_h clk_q}
set check_exempt    {}
