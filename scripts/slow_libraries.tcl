# The slow corner's Liberty for every standard cell flavour and for the cache macro, read by the
# reports that time or power the block at SS. Sets nldm and flow_home for the caller.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set nldm $flow_home/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
        foreach library [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
            read_liberty $library
        }
    }
}
read_liberty $nldm/fakeram7_64x256.lib
