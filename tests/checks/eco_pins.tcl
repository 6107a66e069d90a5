# ----------------------------------------------------------------------------
# eco_pins.tcl  The ECO's pin check must pass on routed nets and fail on a
#               net without its wire and on a pin moved off its wire
# ----------------------------------------------------------------------------
# Reads a routed database ($::env(ROUTED_DB)) and runs eco_unconnected_pins
# (flow/lib/eco_route.tcl) on 200 routed signal nets, then spoils two of them.
source flow/lib/eco_route.tcl
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set nets {}
set i 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] < 2} continue
    if {[incr i] % 100 == 0 && [llength $nets] < 200} {
        lappend nets $net
    }
}
set status 0
set open [eco_unconnected_pins $nets]
if {[llength $open] != 0} {
    puts "eco_pins: FAIL, [llength $open] pins of routed nets read as open: [lrange $open 0 4]"
    set status 1
} else {
    puts "eco_pins: [llength $nets] routed nets, no open pin"
}

# A net whose wire is gone: every pin is open
set bare [lindex $nets 0]
set pins [llength [$bare getITerms]]
odb::dbWire_destroy [$bare getWire]
set open [eco_unconnected_pins [list $bare]]
if {[llength $open] != $pins} {
    puts "eco_pins: FAIL, [$bare getName] without its wire gives [llength $open] of $pins pins open"
    set status 1
} else {
    puts "eco_pins: [$bare getName] without its wire: $pins of $pins pins open, as it must"
}

# A net whose load is moved 5 um away from its wire
set moved [lindex $nets 1]
set iterm {}
foreach candidate [$moved getITerms] {
    if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
    }
}
set inst [$iterm getInst]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
set open [eco_unconnected_pins [list $moved]]
set name "[$inst getName]/[[$iterm getMTerm] getName]"
if {[lsearch -exact $open $name] < 0} {
    puts "eco_pins: FAIL, $name moved 5 um off its wire is not listed (open: $open)"
    set status 1
} else {
    puts "eco_pins: $name moved 5 um off its wire is listed open, as it must"
}
exit $status
