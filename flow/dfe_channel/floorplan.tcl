# ----------------------------------------------------------------------------
# floorplan.tcl  Channel partition outline and pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the cells at the planned utilization, with the proportions
# of the planned 100 x 80 um block. Height is whole groups of four rows and
# width a multiple of 0.432 um, so that the block lands on the top's sites
# and signal tracks.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_height [expr {ceil(sqrt($cell_area / $utilization / $aspect) / 1.08) * 1.08}]
set core_width  [expr {ceil($core_height * $aspect / 0.432) * 0.432}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South edge faces the band in the north row (R0), and the mirrored south
# row (MX) turns it north, toward the band again. Groups follow the data
# flow: samples enter at the west end, control near the middle, symbols
# leave at the east end.
place_pin -pin_name clk_f -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.384} -force_to_die_boundary
constrain_pin_group [port_names in_*]                          bottom [expr {0.04 * $die_width}] [expr {0.40 * $die_width}]
constrain_pin_group [concat [port_names ctl_*] [port_names tc_*]] bottom [expr {0.56 * $die_width}] [expr {0.76 * $die_width}]
constrain_pin_group [port_names out_*]                         bottom [expr {0.78 * $die_width}] [expr {0.98 * $die_width}]

# Scan ports on the outer edge
constrain_pin_group [port_names scan_*]                        top    [expr {0.40 * $die_width}] [expr {0.60 * $die_width}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
