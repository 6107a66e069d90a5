# ----------------------------------------------------------------------------
# clock.tcl  Top clock wiring
# ----------------------------------------------------------------------------

# Clock nets are estimated as M5 wires, which the tree will use, in place of
# the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs on the macro tree with the partitions, whose
# Liberty carries their internal latency, so the SRAMs would be clocked well
# before the registers that they talk to. Their clock pins are taken off
# before the tree, and each is then hung on the leaf net of the nearest
# register of its own clock.
proc before_tree {} {
    global sram_clocks
    set sram_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        lappend sram_clocks [list $inst [$net getName]]
        $iterm disconnect
    }
}

# Driver instance of a net's root, through the tree's buffers
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc after_tree {} {
    global sram_clocks
    set chip_block [ord::get_db_block]
    foreach entry $sram_clocks {
        lassign $entry sram net_name
        set root [tree_root [$chip_block findNet $net_name]]
        set pin_box [[$sram findITerm clk] getBBox]
        set best ""
        set best_distance 0
        foreach inst [$chip_block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm CLK] getNet]
            if {[tree_root $net] ne $root} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no register of [$sram getName]'s clock $net_name"
        }
        [$sram findITerm clk] connect $best
        puts [format "clock: [$sram getName] clk on %s, %.1f um from its register" [$best getName] [ord::dbu_to_microns $best_distance]]
    }
}
