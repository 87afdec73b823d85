# Every DFFHQNxN becomes SDFHxN with the same instance name and connections. Both have QN only,
# so the function is unchanged. SE goes to scan_en, and SI is held low by shared tie cells named
# scan_tie_* until the chains are stitched after global placement, which disconnects them.

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set flops_per_tie 16

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en drives no net"
}

# FLOPS TO SWAP
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]L?)$} $master_name -> drive vt]} {
        lappend flops [list [$inst getName] $inst "SDFHx${drive}_ASAP7_75t_$vt"]
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
              && ![string match ICG* $master_name] && ![string match SDFH* $master_name]} {
        utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan twin"
    }
}
set flops [lsort -index 0 $flops]

# SWAP
set count 0
foreach flop $flops {
    lassign $flop name inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "$scan_name is not in the loaded libraries"
    }
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # Flops in name order share a tie cell, which keeps each tie among related flops.
    if {$count % $flops_per_tie == 0} {
        set tie_index [expr {$count / $flops_per_tie}]
        set tie [odb::dbInst_create $block $tie_master "scan_tie_$tie_index"]
        set tie_net [odb::dbNet_create $block "scan_tie_net_$tie_index"]
        [$tie findITerm $tie_pin] connect $tie_net
    }
    [$scan_flop findITerm SI] connect $tie_net
    incr count
}

utl::info FLW 904 "Swapped $count flops for scan flops, SI held low by [expr {($count + $flops_per_tie - 1) / $flops_per_tie}] tie cells."
