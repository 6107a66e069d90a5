# ----------------------------------------------------------------------------
# alabaster_dfe.func.sdc  Top level, functional mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_f
# ----------------------------------------------------------------------------
create_clock -name clk_f -period 888.9 [get_ports clk_f]
set_clock_uncertainty -setup 25 [get_clocks clk_f]
set_clock_uncertainty -hold 8 [get_clocks clk_f]

# ----------------------------------------------------------------------------
# clk_q
# ----------------------------------------------------------------------------
set gate_q [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *u_clocking*u_divider*u_gate_quarter*] -filter "direction == output"]

# The top's divider gate passes every fourth clk_f pulse, so clk_q is a pulse
# of half a clk_f period rising with clk_f edges 1 and 9.
create_generated_clock -name clk_q -source [get_ports clk_f] -edges {1 2 9} $gate_q

set_clock_uncertainty -setup 100 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks clk_q]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the clock gates' test enable off, so clk_q runs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have one typical view, so their own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# ADC samples (adc_, clk_f, west)
# ----------------------------------------------------------------------------
set clk_f_arrival [at_mean_arrival clk_f]
set_input_delay {*}$clk_f_arrival -max 400 [get_ports adc_*]
set_input_delay {*}$clk_f_arrival -min 0   [get_ports adc_*]

# ----------------------------------------------------------------------------
# Reset (rst_n, west)
# ----------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the reset synchronizer, so it is
# bounded to one clk_f period and has no hold check.
set_max_delay -ignore_clock_latency 888.9 -from [get_ports rst_n]

# Same port: its edges come at any time, so hold against clk_f means nothing.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock phase outputs (q_phase_, clk_f, north and east)
# ----------------------------------------------------------------------------
set_output_delay {*}$clk_f_arrival -max 355 [get_ports q_phase_*]
set_output_delay {*}$clk_f_arrival -min 0   [get_ports q_phase_*]

# ----------------------------------------------------------------------------
# Demodulator stream and corrections (dm_, tc_, clk_q, east)
# ----------------------------------------------------------------------------
set clk_q_arrival [at_mean_arrival clk_q]
set_output_delay {*}$clk_q_arrival -max 1780 [get_ports {dm_data* dm_valid dm_sob dm_eob dm_abort dm_chan*}]
set_output_delay {*}$clk_q_arrival -min 0    [get_ports {dm_data* dm_valid dm_sob dm_eob dm_abort dm_chan*}]
set_input_delay  {*}$clk_q_arrival -max 1780 [get_ports {dm_ready tc_*}]
set_input_delay  {*}$clk_q_arrival -min 0    [get_ports {dm_ready tc_*}]

# ----------------------------------------------------------------------------
# Configuration packets (cfg_, clk_q, north)
# ----------------------------------------------------------------------------
set_input_delay  {*}$clk_q_arrival -max 1420 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay  {*}$clk_q_arrival -min 0    [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_output_delay {*}$clk_q_arrival -max 1420 [get_ports {cfg_out_data* cfg_out_valid cfg_in_ready}]
set_output_delay {*}$clk_q_arrival -min 0    [get_ports {cfg_out_data* cfg_out_valid cfg_in_ready}]

# ----------------------------------------------------------------------------
# Scan chains (scan_in, scan_out)
# ----------------------------------------------------------------------------
# The chains stay wired in functional mode, so their ports keep a clk_f
# budget there and no port is left unconstrained.
set_input_delay  {*}$clk_f_arrival -max 400 [get_ports scan_in*]
set_input_delay  {*}$clk_f_arrival -min 0   [get_ports scan_in*]
set_output_delay {*}$clk_f_arrival -max 355 [get_ports scan_out*]
set_output_delay {*}$clk_f_arrival -min 0   [get_ports scan_out*]

# A scan_in port reaches only the SI pin of its chain's first flop, which
# samples SI only with scan_en high (scripts/scan_inputs.tcl checks the
# netlists). Functional mode holds scan_en low, so these paths are false
# here. They keep a check of two clk_f periods, so that no first flop is
# left unconstrained, and shift mode times them against scan_clk. The
# partition's timing view is written without these two lines (abstract.tcl),
# so that the top's shift mode sees the arcs.
set_multicycle_path -setup -end 2 -from [get_ports scan_in*]
# Hold stays at the capture edge before, as for any other port. Both count
# capture periods, since a chain may begin on a clk_q flop.
set_multicycle_path -hold -end 1 -from [get_ports scan_in*]

# A lockup latch, where a chain changes clock tree, drives only the SI pin of
# the next flop in its chain (scripts/scan_inputs.tcl checks the netlists),
# so its paths are false in functional mode for the same reason. The latch
# opens on clk_f's falling edge, and the top's clk_f registers stand later
# than its clk_q registers (flow/alabaster_dfe/clock.tcl), so a link into a
# clk_q flop keeps less than half a clk_f period in functional mode; shift
# mode times it against scan_clk. The same two capture periods apply, and
# hold stays at the capture edge before. The latches are stitched in at
# placement, so the netlists before it have none.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    # Lockup links, functional mode: two capture periods for setup
    set_multicycle_path -setup -end 2 -from [get_cells scan_lockup_*]
    # Lockup links, functional mode: hold at the capture edge before
    set_multicycle_path -hold -end 1 -from [get_cells scan_lockup_*]
}

# ----------------------------------------------------------------------------
# Partition clk_q pins
# ----------------------------------------------------------------------------
set partition_inputs  [get_pins {u_channel_*/ctl_* u_channel_*/tc_*}]
set partition_outputs [get_pins u_channel_*/out_*]

# A partition's timing view times its clk_q pins against its clk_f pin. The
# top's clk_q and every partition's clk_q rise at the same clk_f edge, since
# all dividers load phase 0 from one sync, so a top clk_q register captured
# in a partition has one clk_q period: four clk_f periods, counted at the
# capturing end.
set_multicycle_path -setup -end 4 -to $partition_inputs

# Same pins: hold goes back to the launching clk_q edge.
set_multicycle_path -hold -end 3 -to $partition_inputs

# Symbols are launched by a partition clk_q register and captured by a top
# clk_q register, so the four clk_f periods count at the launching end.
set_multicycle_path -setup -start 4 -through $partition_outputs

# Same pins: hold goes back to the capturing clk_q edge.
set_multicycle_path -hold -start 3 -through $partition_outputs
