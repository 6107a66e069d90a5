# ----------------------------------------------------------------------------
# scan_inputs.tcl  Scan-in ports and lockup latches reach only scan-data pins
# ----------------------------------------------------------------------------

# The functional SDCs give every path from a scan_in port, and the top's SDC
# every path from a lockup latch, two capture periods, since a chain's flop
# samples SI only with scan_en high. That holds only while each scan_in port
# and each lockup latch's output reaches nothing but SI pins, through buffers
# and the partitions' boundaries, which this check shows on the linked
# netlists.
set top_out     $::env(TOP_OUT)
set channel_out $::env(CHANNEL_OUT)
set ports       [expr {[info exists ::env(SCAN_PORTS)] ? $::env(SCAN_PORTS) : "scan_in*"}]
set lockups     [expr {[info exists ::env(SCAN_LOCKUPS)] ? $::env(SCAN_LOCKUPS) : "scan_lockup_*"}]
suppress_msg 1212

foreach file [list $top_out/layout/final.v $channel_out/layout/final.v] {
    if {![file exists $file]} {
        puts "FAIL  scan inputs: missing $file"
        exit 1
    }
}
foreach lib [lsort [glob build/lib/SS/*.lib]] {
    read_liberty $lib
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_verilog $channel_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design alabaster_dfe

# ----------------------------------------------------------------------------
# Fanout of each port
# ----------------------------------------------------------------------------
# Every register and output port is timed against one clock with no
# exception, so that the paths from a port reach each endpoint that it
# drives through any logic.
create_clock -name check -period 1000 [get_ports clk_f]
set_input_delay 0 -clock check [get_ports $ports]
set_output_delay 0 -clock check [all_outputs]

set checked 0
set wrong {}
set port_list [get_ports $ports]
if {![llength $port_list]} {
    puts "FAIL  scan inputs: no port matches $ports"
    exit 1
}
foreach port $port_list {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
        lappend wrong "[get_full_name $port] reaches no endpoint"
        continue
    }
    foreach end $ends {
        set pin [$end pin]
        incr checked
        if {![string match */SI [get_full_name $pin]]} {
            lappend wrong "[get_full_name $port] reaches [get_full_name $pin]"
        }
    }
}
if {[llength $wrong]} {
    puts "FAIL  scan inputs: [llength $wrong] of $checked endpoints are not SI pins: [join [lrange $wrong 0 4] {; }]"
    exit 1
}
puts "PASS  scan inputs: [llength $port_list] ports reach $checked endpoints, all SI pins"

# ----------------------------------------------------------------------------
# Fanout of each lockup latch
# ----------------------------------------------------------------------------
# The divided clocks are not created here, so a clk_q flop is unclocked and
# its SI pin ends only unconstrained paths: those count too. Every output
# pin of each matched cell is followed.
set latch_checked 0
set cell_list [get_cells $lockups]
if {![llength $cell_list]} {
    puts "FAIL  scan lockups: no cell matches $lockups"
    exit 1
}
foreach cell $cell_list {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} {
        lappend wrong "[get_full_name $cell] has no output pin"
        continue
    }
    foreach output $outputs {
        set ends [find_timing_paths -through $output -path_delay max -unconstrained -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $ends]} {
            lappend wrong "[get_full_name $output] reaches no endpoint"
            continue
        }
        foreach end $ends {
            set pin [$end pin]
            incr latch_checked
            if {![string match */SI [get_full_name $pin]]} {
                lappend wrong "[get_full_name $output] reaches [get_full_name $pin]"
            }
        }
    }
}
if {[llength $wrong]} {
    puts "FAIL  scan lockups: [llength $wrong] of $latch_checked endpoints are not SI pins: [join [lrange $wrong 0 4] {; }]"
    exit 1
}
puts "PASS  scan lockups: [llength $cell_list] latches reach $latch_checked endpoints, all SI pins"
