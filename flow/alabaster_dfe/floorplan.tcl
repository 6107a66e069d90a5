# ----------------------------------------------------------------------------
# floorplan.tcl  Top outline, partitions, SRAMs, keep-out and pins
# ----------------------------------------------------------------------------

set db         [ord::get_db]
set chip_block [ord::get_db_block]

# Snap a coordinate (um) down to a grid
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two rows of four partitions with the band between them. The partition's
# size comes from its abstract, so the die follows the partition's outline.
set partition_master [$db findMaster dfe_channel]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

set die_width  [expr {2 * $edge_margin + 4 * $partition_width + 3 * $channel_width}]
set die_height [expr {2 * $edge_margin + 2 * $partition_height + $band_height}]
set band_low   [expr {$edge_margin + $partition_height}]
set band_high  [expr {$band_low + $band_height}]
set centre_x   [expr {$die_width / 2}]
set centre_y   [expr {$die_height / 2}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, band %.3f to %.3f um" \
    $partition_width $partition_height $die_width $die_height $band_low $band_high]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Column c holds channel c in the north row (R0) and channel c + 4 in the
# south row (MX), so that both rows have their band-facing pins toward the
# band.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$edge_margin + $column * ($partition_width + $channel_width)}]
    place_macro -macro_name u_channel_$column -location [list $x $band_high] -orientation $north_row -exact
    place_macro -macro_name u_channel_[expr {$column + 4}] -location [list $x $edge_margin] -orientation $south_row -exact
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The context SRAMs of a column stand side by side under it, pin edges facing
# each other across a strip for the column's memory logic: the north channel's
# SRAM on the west (MY, pins east), the south channel's on the east (R0, pins
# west). Both straddle the band's centre line. Column 0's pair keeps clear of
# the keep-out.
set keepout_width  [lindex $keepout_size 0]
set keepout_height [lindex $keepout_size 1]

foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_256x32"} continue
    if {![regexp {context_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> channel]} {
        error "context SRAM [$inst getName] has no channel index"
    }
    set column     [expr {$channel % 4}]
    set ram_width  [ord::dbu_to_microns [$master getWidth]]
    set ram_height [ord::dbu_to_microns [$master getHeight]]
    set column_centre [expr {$edge_margin + $column * ($partition_width + $channel_width) + $partition_width / 2}]
    set column_centre [expr {max($column_centre, $keepout_width + $macro_halo + $ram_width + $ram_strip / 2)}]
    set y [snap [expr {$centre_y - $ram_height / 2}] 0.048]
    if {$channel < 4} {
        set x [snap [expr {$column_centre - $ram_strip / 2 - $ram_width}] 0.054]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $west_context -exact
    } else {
        set x [snap [expr {$column_centre + $ram_strip / 2}] 0.054]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $east_context -exact
    }
}

# The coefficient store sits at the band centre under the configuration pins,
# with its pins toward the decoder on its west side.
foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_64x256"} continue
    set ram_width  [ord::dbu_to_microns [$master getWidth]]
    set ram_height [ord::dbu_to_microns [$master getHeight]]
    set x [snap [expr {$centre_x - $ram_width / 2}] 0.054]
    set y [snap [expr {$centre_y - $ram_height / 2}] 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $coefficient -exact
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The ADC's sampling-clock PLL sits centred on the west edge: no cells there
# and no routing below M6.
set keepout_low  [expr {$centre_y - $keepout_height / 2}]
set keepout_high [expr {$centre_y + $keepout_height / 2}]
create_blockage -region [list 0 $keepout_low $keepout_width $keepout_high]

# Rows that cross it, or pass within 1.08 um of it, start at its east side,
# since tapcell would otherwise put taps and end caps inside, and the rails
# stop short of the obstructions.
set keepout_east [ord::microns_to_dbu $keepout_width]
set row_low      [ord::microns_to_dbu [expr {$keepout_low - 1.08}]]
set row_high     [ord::microns_to_dbu [expr {$keepout_high + 1.08}]]
foreach row [$chip_block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_low || [$box yMin] >= $row_high} continue
    set site       [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set skipped [expr {int(ceil(double($keepout_east - $x) / $site_width))}]
    set name    [$row getName]
    set orient  [$row getOrient]
    set count   [expr {[$row getSiteCount] - $skipped}]
    odb::dbRow_destroy $row
    odb::dbRow_create $chip_block $name $site [expr {$x + $skipped * $site_width}] $y $orient HORIZONTAL $count $site_width
}
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $chip_block [[$db getTech] findLayer $layer] \
        [ord::microns_to_dbu 0] [ord::microns_to_dbu $keepout_low] \
        [ord::microns_to_dbu $keepout_width] [ord::microns_to_dbu $keepout_high]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West: the samples beside the keep-out's north side, clock and reset beside
# its south side, and below them the top's own scan chains. The chains stay
# in the band, because buffers on a wire from a pin beside a partition find
# no row within reach.
constrain_pin_group [port_names adc_*]        left [expr {$keepout_high + 1}] [expr {$band_high - 1}]
constrain_pin_group {clk_f rst_n}             left [expr {$keepout_low - 4}] [expr {$keepout_low - 1}]
set top_chains {scan_en}
for {set bit 32} {$bit < 36} {incr bit} {
    lappend top_chains scan_in\[$bit\] scan_out\[$bit\]
}
constrain_pin_group $top_chains left [expr {$band_low + 1}] [expr {$keepout_low - 5}]

# East: corrections, then the demodulator stream and its clock phase
constrain_pin_group [port_names tc_*]         right [expr {$band_low + 2}] [expr {$band_low + 16}]
constrain_pin_group [concat [port_names dm_*] q_phase_east] right [expr {$band_low + 18}] [expr {$band_high - 2}]

# North: configuration and its clock phase at the centre channel
constrain_pin_group [concat [port_names cfg_*] q_phase_north] top \
    [expr {$centre_x - $channel_width / 2}] [expr {$centre_x + $channel_width / 2}]

# North and south: each partition's chains over it
for {set channel 0} {$channel < 8} {incr channel} {
    set column [expr {$channel % 4}]
    set middle [expr {$edge_margin + $column * ($partition_width + $channel_width) + $partition_width / 2}]
    set chains {}
    for {set bit [expr {4 * $channel}]} {$bit < 4 * $channel + 4} {incr bit} {
        lappend chains scan_in\[$bit\] scan_out\[$bit\]
    }
    set edge [expr {$channel < 4 ? "top" : "bottom"}]
    constrain_pin_group $chains $edge [expr {$middle - 4}] [expr {$middle + 4}]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096
