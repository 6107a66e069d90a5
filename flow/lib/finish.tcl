# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

set input_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "detail"}]
read_db $build/$input_stage.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_stage final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
read_corner_views
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
read_constraints $sdc_func

source flow/lib/report.tcl
report_stage final
report_corners final
report_clocks final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt
