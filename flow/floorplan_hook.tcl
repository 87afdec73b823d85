source [file join [file dirname [info script]] scan_swap.tcl]

# repair_tie_fanout places its tie cells before any load has a place, which stacks them off the
# rows where the grid check counts them as unconnected. Global placement places them again.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

source [file join [file dirname [info script]] check_constraints.tcl]
