# UNMATCHED NAMES
# The constraints are read again to catch every get_* pattern that matches nothing, which
# OpenSTA reports only as a warning.
tee -variable sdc_messages -quiet [list read_sdc $::env(FUNEN_SDC)]
set unmatched [regexp -all -inline {[^\n]*not found[^\n]*} $sdc_messages]
if {[llength $unmatched]} {
    utl::error FLW 941 "the constraints name objects that do not exist:\n[join $unmatched \n]"
}

# UNCONSTRAINED PATHS
if {![check_setup -verbose]} {
    utl::error FLW 942 "check_setup is not clean"
}

# CROSSINGS
# The constraints bound every path between the clocks by naming the clocks only. Each such
# path must end in the configuration synchronizer, which this finds by name.
set strays {}
set endings 0
foreach {launch capture} {fab_clk pix_clk pix_clk fab_clk} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set owner [get_full_name [get_property $path endpoint]]
        if {[string match *config_sync/* $owner]} {
            incr endings
        } else {
            lappend strays "$launch to $owner"
        }
    }
}
if {!$endings || [llength $strays]} {
    utl::error FLW 943 "crossings end outside the configuration synchronizer ($endings inside):\n[join [lrange $strays 0 9] \n]"
}
utl::info FLW 944 "$endings crossing endpoints, all in the configuration synchronizer."
