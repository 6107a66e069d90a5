# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# ----------------------------------------------------------------------------

# Each scan flop is sorted by the clock tree that reaches it (clk_f, then
# clk_h, then clk_q), and inside a domain by a serpentine walk over columns
# of the placement. The ordered list is cut into the block's chains, and a
# cut moves to a domain boundary when one lies near it, so that few chains
# change tree. Where a chain does change tree, a lockup latch clocked by the
# launching tree holds the bit for half a cycle. SDFH has only QN, so every
# flop inverts the bit that it passes on. The chains and their inversions
# are written to build/BLOCK/scan_chains.json for the scan shift simulation.

set chip_block [ord::get_db_block]
set db         [ord::get_db]
set lockup     [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set domains    {clk_f clk_h clk_q}

# Clock domain of a clock net, traced back through buffers, inverters and
# clock gates to the clk_f port or a divider gate
proc clock_domain {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return clk_f
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[string match *u_divider*u_gate_half* [$inst getName]]} { return clk_h }
            if {[string match *u_divider*u_gate_quarter* [$inst getName]]} { return clk_q }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------
set flops [dict create]
foreach domain $domains {
    dict set flops $domain {}
}
foreach inst [$chip_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain ni $domains} {
        error "scan_stitch: no clock domain for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Columns of scan_column um, walked up and down in turn. A level whose chain
# ports sit at one end of a long, low band walks rows instead: two rows a
# chain, out along one and back along the next, so that every chain starts
# and ends beside its ports.
set walk_rows [expr {[info exists scan_walk] && $scan_walk eq "rows"}]
if {$walk_rows} {
    set low_y {}
    set high_y {}
    foreach domain $domains {
        foreach entry [dict get $flops $domain] {
            set y [lindex $entry 1]
            if {$low_y eq "" || $y < $low_y} { set low_y $y }
            if {$high_y eq "" || $y > $high_y} { set high_y $y }
        }
    }
    set row_height [expr {max(($high_y - $low_y) / (2.0 * [llength $scan_chains]), 0.27)}]
}
set ordered {}
set boundaries {}
foreach domain $domains {
    set walk {}
    foreach entry [dict get $flops $domain] {
        lassign $entry x y inst
        if {$walk_rows} {
            set column [expr {min(int(floor(($y - $low_y) / $row_height)), 2 * [llength $scan_chains] - 1)}]
            set along [expr {$column % 2 ? -$x : $x}]
        } else {
            set column [expr {int(floor($x / $scan_column))}]
            set along [expr {$column % 2 ? -$y : $y}]
        }
        lappend walk [list $column $along $domain $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $walk]] {
        lappend ordered [lrange $entry 2 3]
    }
    lappend boundaries [llength $ordered]
}
set total [llength $ordered]
puts [format "scan_stitch: %d flops, clk_f %d, clk_h %d, clk_q %d" $total \
    [llength [dict get $flops clk_f]] [llength [dict get $flops clk_h]] [llength [dict get $flops clk_q]]]

# ----------------------------------------------------------------------------
# Cut into chains
# ----------------------------------------------------------------------------
# A cut within 5% of a chain's length from a domain boundary moves onto it.
set chain_count [llength $scan_chains]
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set cut [expr {round(double($chain) * $total / $chain_count)}]
    foreach boundary $boundaries {
        if {abs($boundary - $cut) <= 0.05 * $total / $chain_count} {
            set cut $boundary
        }
    }
    lappend cuts $cut
}
lappend cuts $total

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# The scan output's RTL tie, or the buffer that synthesis put behind it, is
# replaced by a buffer from the last flop.
proc drive_port {port_name source_net name} {
    global chip_block port_buffer
    set port_net [[$chip_block findBTerm $port_name] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $driver }
            }
        }
    }
    set buffer [odb::dbInst_create $chip_block $port_buffer $name]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $port_net
    return $buffer
}

proc place_beside {inst reference} {
    lassign [$reference getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set report {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $scan_chains $chain] scan_in scan_out
    set members [lrange $ordered [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
    set net [[$chip_block findBTerm $scan_in] getNet]
    set previous ""
    set previous_domain ""
    set elements {}
    foreach member $members {
        lassign $member domain inst
        if {$previous ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $chip_block $lockup scan_lockup_${chain}_$lockups]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $chip_block scan_lockup_${chain}_${lockups}_q]
            [$latch findITerm Q] connect $net
            place_beside $latch $previous
            lappend elements [list [$latch getName] [[$latch getMaster] getName] $previous_domain latch 0]
            incr lockups
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        lappend elements [list [$inst getName] [[$inst getMaster] getName] $domain flop 1]
        set previous $inst
        set previous_domain $domain
    }
    place_beside [drive_port $scan_out $net scan_out_buffer_$chain] $previous
    lappend report [list $chain $scan_in $scan_out $elements]
}
puts "scan_stitch: $chain_count chains, cuts at [lrange $cuts 1 end-1], $lockups lockup latches"

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
# Names as written in the Verilog netlist, without the escape before brackets
proc json_string {text} {
    set text [string map {\\\[ \[ \\\] \]} $text]
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set file [open $build/scan_chains.json w]
puts $file "\{"
puts $file "  \"generated_by\": \"flow/lib/scan_stitch.tcl\","
puts $file "  \"block\": [json_string $top],"
puts $file "  \"format\": \"elements run from scan_in to scan_out; a flop with inverts 1 passes on the complement of its state (SDFH QN), a lockup latch passes it unchanged and adds no shift cycle\","
puts $file "  \"chains\": \["
set chain_entries {}
foreach entry $report {
    lassign $entry chain scan_in scan_out elements
    set flop_count 0
    set inversions 0
    set lines {}
    foreach element $elements {
        lassign $element name cell domain kind inverts
        set state_inverted [expr {$inversions % 2}]
        if {$kind eq "flop"} { incr flop_count }
        lappend lines [format "        {\"name\": %s, \"cell\": %s, \"clock\": %s, \"kind\": %s, \"inverts\": %d, \"state_inverted\": %d}" \
            [json_string $name] [json_string $cell] [json_string $domain] [json_string $kind] $inverts $state_inverted]
        incr inversions $inverts
    }
    set text "    {\"chain\": $chain, \"scan_in\": [json_string $scan_in], \"scan_out\": [json_string $scan_out],"
    append text " \"length\": $flop_count, \"inversions\": $inversions, \"output_inverted\": [expr {$inversions % 2}],"
    append text " \"elements\": \[\n[join $lines ",\n"]\n    \]}"
    lappend chain_entries $text
}
puts $file [join $chain_entries ",\n"]
puts $file "  \],"

# Chains of hardened blocks, which pass through this level's ports
set through {}
foreach inst [$chip_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $hard_blocks} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} continue
        set out_net [[$inst findITerm scan_out\[$index\]] getNet]
        set in_ports [lmap bterm [[$iterm getNet] getBTerms] {$bterm getName}]
        set out_ports [lmap bterm [$out_net getBTerms] {$bterm getName}]
        lappend through [format "    {\"scan_in\": %s, \"scan_out\": %s, \"instance\": %s, \"block\": %s, \"block_chain\": %d}" \
            [json_string [lindex $in_ports 0]] [json_string [lindex $out_ports 0]] [json_string [$inst getName]] [json_string $master] $index]
    }
}
puts $file "  \"block_chains\": \["
puts $file [join [lsort -dictionary $through] ",\n"]
puts $file "  \]"
puts $file "\}"
close $file
