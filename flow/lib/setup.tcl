# ----------------------------------------------------------------------------
# setup.tcl  Unpack the ASAP7 Liberty files for each corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set target   [lindex $argv 0]

# Cell groups and their release dates
set groups {
    AO      211120
    INVBUF  220122
    OA      211120
    SIMPLE  211120
    SEQ     220123
}

foreach corner {SS TT FF} {
    file mkdir $target/$corner
    foreach vt {LVT RVT SLVT} {
        foreach {group date} $groups {
            set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
            set source $platform/lib/NLDM/$name
            if {[file exists $source.gz]} {
                set in [open $source.gz rb]
                zlib push gunzip $in
            } else {
                set in [open $source rb]
            }
            set out [open $target/$corner/$name wb]
            fcopy $in $out
            close $in
            close $out
        }
    }
}
