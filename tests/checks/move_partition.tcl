# ----------------------------------------------------------------------------
# move_partition.tcl  Top database with one partition moved east
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
set partition [[ord::get_db_block] findInst u_channel_1]
$partition setPlacementStatus PLACED
set location [$partition getLocation]
$partition setLocation [expr {[lindex $location 0] + [ord::microns_to_dbu 5.0]}] [lindex $location 1]
write_db $::env(BAD_DATABASE)
