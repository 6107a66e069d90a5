# ----------------------------------------------------------------------------
# place.tcl  Global and detailed placement, repair and checks
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_db $build/pdn.odb
read_timing_views SS
read_constraints $sdc_func
source $platform/setRC.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven

# ----------------------------------------------------------------------------
# Divider beside the clock pin
# ----------------------------------------------------------------------------
# The divider's gates, their enable logic and the phase register move next
# to the clk_f pin, so that clk_h and clk_q start one gate from the root of
# clk_f. Detailed placement legalizes them there.
set chip_block [ord::get_db_block]
set clock_pin  [lindex [[$chip_block findBTerm clk_f] getBPins] 0]
set pin_box    [$clock_pin getBBox]
set pin_x      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core       [$chip_block getCoreArea]
set root_x     [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2])}]
set root_y     [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 2])}]

set divider_cells {}
foreach pattern $clock_root_gates {
    foreach inst [$chip_block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lappend divider_cells $inst
        set frontier [list [[$inst findITerm ENA] getNet]]
        for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set driver [$iterm getInst]
                    if {$driver in $divider_cells} continue
                    lappend divider_cells $driver
                    if {[string match SDF* [[$driver getMaster] getName]]} continue
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
}
foreach inst $divider_cells {
    $inst setLocation $root_x $root_y
}
puts "place: [llength $divider_cells] divider cells moved beside the clk_f pin"

# ----------------------------------------------------------------------------
# Port registers beside their ports
# ----------------------------------------------------------------------------
# A register that drives an output port alone, through inverters
# and buffers, moves to the port with them, so that its clock comes from a
# leaf of its own there (clock.tcl) and not down a long wire from the
# nearest group of registers.
if {![info exists port_registers]} {
    set port_registers {}
}
foreach port_name $port_registers {
    set port [$chip_block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "place: no port $port_name"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 2])}]
    set net [$port getNet]
    set moved {}
    for {set depth 0} {$depth < 6} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        lappend moved $driver
        set master [[$driver getMaster] getName]
        if {[regexp {DFF|^SDF} $master] || ![regexp {^(BUF|INV)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $moved] || ![regexp {DFF|^SDF} [[[lindex $moved end] getMaster] getName]]} {
        error "place: $port_name is not driven by a register through buffers"
    }
    foreach inst $moved {
        $inst setLocation $x $y
    }
    puts "place: [[lindex $moved end] getName] and [expr {[llength $moved] - 1}] cells moved beside $port_name"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/lib/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Each load gets a tie cell of its own beside it. One tie net across the die
# breaks the slew limit, and repair_design leaves constant nets alone.
set tie_pins {}
foreach inst [$chip_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> level]} {
        dict set tie_pins $master [expr {$level eq "HI" ? "H" : "L"}]
    }
}
dict for {master pin} $tie_pins {
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    repair_tie_fanout -separation 1 $library/$master/$pin
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The SDC holds scan_en by case analysis, which buffer_ports and
# repair_design take for a constant and leave alone, so its port buffer and
# tree to every scan flop would be missing. The case is lifted while they run.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]
source flow/$block/eco.tcl
global_connect

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# Mirroring and the stage's checks follow in a session of their own
# (mirror.tcl).
detailed_placement
write_stage place_legal
