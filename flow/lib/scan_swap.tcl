# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace each D flop by its scan twin
# ----------------------------------------------------------------------------

# Every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt.
# SE goes to scan_en. SI takes the flop's own output until the chains are
# stitched, so that no input floats.
set db          [ord::get_db]
set chip_block  [ord::get_db_block]
set scan_enable [$chip_block findNet scan_en]
set swapped     0

foreach inst [$chip_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for [$inst getName] ($master_name)"
    }

    set name     [$inst getName]
    set data     [[$inst findITerm D] getNet]
    set clock    [[$inst findITerm CLK] getNet]
    set output   [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $chip_block $twin $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"
