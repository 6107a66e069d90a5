# ----------------------------------------------------------------------------
# report.tcl  Stage figures and flow checks
# ----------------------------------------------------------------------------

# Worst slack and total negative slack of the setup paths captured by a clock
proc clock_slack {clock} {
    set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set worst [[lindex $paths 0] slack]
    set total 0.0
    foreach path $paths {
        set slack [$path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $paths]]
}

proc report_stage {stage} {
    global build main_clocks
    set chip_block [ord::get_db_block]

    # Cells by kind
    set cells 0
    set slvt 0
    set flops 0
    set scan_flops 0
    set gates 0
    set buffers 0
    set taps 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$chip_block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match TAPCELL* $name]} {
            incr taps
            set cell_area [expr {$cell_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} { incr slvt }
        if {[regexp {^(DFF|SDF|DFFASR)} $name]} { incr flops }
        if {[string match SDF* $name]} { incr scan_flops }
        if {[string match ICG* $name]} { incr gates }
        if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    }
    set core [$chip_block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set report [open $build/${stage}_report.txt w]
    puts $report "stage                $stage"
    puts $report "cells                $cells"
    puts $report "flops                $flops"
    puts $report "scan_flops           $scan_flops"
    puts $report "clock_gates          $gates"
    puts $report "buffers              $buffers"
    puts $report "taps                 $taps"
    puts $report [format "slvt_pct             %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $report [format "cell_area_um2        %.1f" $cell_area]
    puts $report [format "macro_area_um2       %.1f" $macro_area]
    puts $report [format "core_area_um2        %.1f" $core_area]
    puts $report [format "utilization_pct      %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    foreach clock $main_clocks {
        set figures [clock_slack $clock]
        if {![llength $figures]} {
            puts $report [format "%-20s none" wns_$clock]
            continue
        }
        lassign $figures worst total endpoints
        puts $report [format "%-20s %.1f" wns_${clock}_ps $worst]
        puts $report [format "%-20s %.1f" tns_${clock}_ps $total]
        puts $report [format "%-20s %d" endpoints_$clock $endpoints]
    }
    close $report
    puts [exec cat $build/${stage}_report.txt]

    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/${stage}_paths.txt
    report_design_area
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
proc check_stage {} {
    set failures {}
    set chip_block [ord::get_db_block]

    # Unconstrained endpoints, unclocked registers, loops. Ports that the
    # block's settings name as exempt (an asynchronous input bounded by
    # set_max_delay) are taken out of each warning's list.
    global check_exempt
    utl::teeStringBegin
    check_setup -verbose
    set messages [utl::teeStringEnd]
    set warning ""
    set names {}
    foreach line [concat [split $messages \n] "Warning: end"] {
        if {[string match Warning:* $line]} {
            if {$warning ne "" && [llength $names]} {
                lappend failures "check_setup: $warning [lrange $names 0 4]"
            }
            set warning $line
            set names {}
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            set exempt 0
            foreach pattern $check_exempt {
                if {[string match $pattern $name]} {
                    set exempt 1
                }
            }
            if {!$exempt} {
                lappend names $name
            }
        }
    }

    # Supplies
    foreach inst [$chip_block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "check_power_grid $net: $message"
        }
    }

    # Macros inside the core, placed and apart
    set core [$chip_block getCoreArea]
    set macros {}
    foreach inst [$chip_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend failures "macro [$inst getName] is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro [$inst getName] lies outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend failures "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }

    if {[llength $failures]} {
        foreach failure $failures {
            puts "FLOW CHECK FAIL: $failure"
        }
        error "[llength $failures] flow check(s) failed"
    }
    puts "FLOW CHECK PASS"
}

# ----------------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------------
# Latency of every register's clock pin from the clk_f port, by clock and
# corner (the registers and means that the SDC's port budgets use), the
# spread between clk_f and each divided clock, and each macro's clock pin.
proc report_clocks {stage} {
    global build
    set report [open $build/${stage}_clocks.txt w]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set ranges [dict create]
    puts $report [format "%-10s %-6s %9s %9s %9s %9s %9s" clock corner registers min_ps mean_ps max_ps skew_ps]
    dict for {clock pins} $latencies {
        set by_corner [dict create]
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend by_corner $corner [sta::time_sta_ui $time]
            }
        }
        dict for {corner times} $by_corner {
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set ranges $clock $corner [list $low $high]
            puts $report [format "%-10s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
        }
    }
    puts $report ""
    puts $report "spread between clk_f and a divided clock (latest minus earliest register of the pair)"
    if {[dict exists $ranges clk_f]} {
        dict for {clock corners} $ranges {
            if {$clock eq "clk_f"} continue
            dict for {corner range} $corners {
                if {![dict exists $ranges clk_f $corner]} continue
                lassign $range low high
                lassign [dict get $ranges clk_f $corner] f_low f_high
                puts $report [format "%-10s %-6s %9.1f" clk_f/$clock $corner [expr {max($high, $f_high) - min($low, $f_low)}]]
            }
        }
    }
    puts $report ""
    puts $report "macro clock pins"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name ni {clk clk_f}} continue
            set pin [sta::find_pin "[$inst getName]/$pin_name"]
            if {$pin eq "NULL" || $pin eq ""} continue
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                dict for {corner time} $corners {
                    puts $report [format "%-40s %-6s %-6s %9.1f" [$inst getName]/$pin_name $clock $corner [sta::time_sta_ui $time]]
                }
            }
        }
    }
    close $report
    puts [exec cat $build/${stage}_clocks.txt]
}

# Worst setup and hold slack of each clock at each corner
proc report_corners {stage} {
    global build main_clocks
    set report [open $build/${stage}_corners.txt w]
    puts $report [format "%-8s %-6s %10s %10s %10s %10s" clock corner wns_ps tns_ps whs_ps ths_ps]
    foreach corner_name {slow fast} {
        foreach clock $main_clocks {
            set figures {}
            foreach delay {max min} {
                set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner_name \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
                set worst 0.0
                set total 0.0
                if {[llength $paths]} {
                    set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
                    foreach path $paths {
                        set slack [sta::time_sta_ui [$path slack]]
                        if {$slack < 0} { set total [expr {$total + $slack}] }
                    }
                }
                lappend figures $worst $total
            }
            puts $report [format "%-8s %-6s %10.1f %10.1f %10.1f %10.1f" $clock $corner_name {*}$figures]
        }
    }
    close $report
    puts [exec cat $build/${stage}_corners.txt]
}
