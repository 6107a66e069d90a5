# ----------------------------------------------------------------------------
# mirror_probe.tcl  Instances' place and orientation, optionally after a new
#                   optimize_mirroring, for comparing two runs' databases
# ----------------------------------------------------------------------------
# openroad -exit -no_init -threads 1 scripts/mirror_probe.tcl with
#   DB      the database to read
#   OUT     the listing to write: one line an instance (name, x, y in DBU,
#           orientation, master, status)
#   MIRROR  1 to run optimize_mirroring before the listing (default 0)
#   PAD     bytes of a string allocated before the database is read, which
#           moves the heap that the database's objects take (default 0)
# Read only: the database is not written.
foreach name {DB OUT} {
    if {![info exists ::env($name)]} {
        error "mirror_probe: $name is not set"
    }
}
set pad [string repeat x [expr {[info exists ::env(PAD)] ? $::env(PAD) : 0}]]
read_db $::env(DB)
if {[info exists ::env(MIRROR)] && $::env(MIRROR)} {
    optimize_mirroring
}
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[$inst getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]"
}
close $out
