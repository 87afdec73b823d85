# METAL-ONLY ECO ON THE SPARE CELLS
# Maps the patch that scripts/eco_patch.py found onto the base's spare cells and rewires them.
# No cell is added, removed, moved or resized: a patch gate takes the nearest unused spare of
# its function, its inputs leave the group's tie cell, and the old driver of each changed
# endpoint is left with its output open. Only the nets whose pins changed lose their wires, and
# the routers route them again between the base's wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_results $::env(ECO_RESULTS_DIR)
file mkdir $eco_results

# A base net's new loads beyond this count are driven through spare buffers, in clusters of at
# most buffer_loads_max; the pixel reset flag gains 40 loads in ECO 1.
set new_loads_max 8
set buffer_loads_max 16

# SPARES
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index]} {
        dict lappend spares $kind $inst
    }
}
if {[dict size $spares] == 0} {
    utl::error FLW 996 "The base has no spare cells (spare_GROUP_KIND_N)."
}
set used [dict create]

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc net_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_point $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# Spare kinds by the function names of the patch
set spare_kinds {INV inverter BUF buffer NAND2 nand2 NOR2 nor2 AND2 and2 OR2 or2 AO21 ao21 OA21 oa21 XOR2 xor2}

proc nearest_spare {function point} {
    global spares used spare_kinds
    if {![dict exists $spare_kinds $function]} {
        utl::error FLW 997 "No spare kind serves the function $function."
    }
    set kind [dict get $spare_kinds $function]
    if {![dict exists $spares $kind]} {
        utl::error FLW 997 "No spare of kind $kind in the base."
    }
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [dict get $spares $kind] {
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 997 "Every spare of kind $kind is used."
    }
    # A used spare is logic like any other, so it loses the dont_touch that kept it whole.
    dict set used [$best getName] 1
    $best setDoNotTouch false
    return $best
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# PATCH
set cells {}
set drives {}
set patch_file [open $::env(ECO_PATCH)]
foreach line [split [read $patch_file] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        cell {lappend cells [lrange $fields 1 end]}
        drive {lappend drives [lrange $fields 1 end]}
        "" {}
        default {utl::error FLW 998 "Unread line in the patch: $line"}
    }
}
close $patch_file
utl::info FLW 999 "Patch of [llength $cells] cells and [llength $drives] changed endpoints."

proc base_net {reference} {
    global block
    foreach name [split [string range $reference 5 end] ,] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            return $net
        }
    }
    utl::error FLW 998 "No net of the base database matches $reference."
}

# Endpoint by the patch cell that drives it, for placing the cell beside its loads
set endpoint_of [dict create]
foreach drive $drives {
    lassign $drive target source
    if {[string match new:* $source]} {
        dict set endpoint_of [string range $source 4 end] $target
    }
}

proc endpoint_points {target} {
    global block
    set points {}
    if {[string match net:* $target]} {
        set net [$block findNet [string range $target 4 end]]
        if {$net eq "NULL"} {
            utl::error FLW 998 "No net [string range $target 4 end] in the base database."
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [pin_point $iterm]
            }
        }
    } else {
        regexp {^pin:(.+)/([^/]+)$} $target -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            utl::error FLW 998 "No instance $inst_name in the base database."
        }
        lappend points [pin_point [$inst findITerm $pin_name]]
    }
    return $points
}

# SPARE CHOICE
# Each patch cell sits nearest the centre of its inputs' drivers and its endpoint's loads.
set touched [dict create]
set spare_of [dict create]
set new_loads [dict create]
foreach cell $cells {
    lassign $cell key kind output inputs
    set points {}
    foreach input $inputs {
        lassign [split $input =] pin reference
        if {[string match base:* $reference]} {
            set point [net_driver_point [base_net $reference]]
            if {$point ne ""} {
                lappend points $point
            }
        }
    }
    if {[dict exists $endpoint_of $key]} {
        lappend points {*}[endpoint_points [dict get $endpoint_of $key]]
    }
    set spare [nearest_spare $kind [centroid $points]]
    dict set spare_of $key $spare
    puts [format "patch %-24s %-5s on %s" $key $kind [$spare getName]]
}

# REWIRING
# The router keeps the base's guides for every net, so it is told of the edits in one
# incremental session.
# The global route stage's layers and capacities (flow/route_pre.tcl), without its retyping
# of clock nets, which would change nets that the patch does not touch.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental

proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set patch_nets [dict create]
foreach cell $cells {
    lassign $cell key kind output
    set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} $key _]"]
    dict set patch_nets $key $net
}

foreach cell $cells {
    lassign $cell key kind output inputs
    set spare [dict get $spare_of $key]
    foreach input $inputs {
        lassign [split $input =] pin reference
        if {[string match base:* $reference]} {
            set net [base_net $reference]
            dict lappend new_loads [$net getName] [$spare findITerm $pin]
        } elseif {[string match new:* $reference]} {
            set net [dict get $patch_nets [string range $reference 4 end]]
        } else {
            utl::error FLW 998 "Patch input $reference of $key is neither a base net nor a patch cell."
        }
        reconnect [$spare findITerm $pin] $net
    }
    reconnect [$spare findITerm $output] [dict get $patch_nets $key]
}

# The old driver of a changed net keeps its inputs and leaves its output open, as a spare's is,
# and the patch cell takes the net's name and loads.
set detached 0
foreach drive $drives {
    lassign $drive target source
    if {[string match new:* $source]} {
        set source_net [dict get $patch_nets [string range $source 4 end]]
    } else {
        set source_net [base_net $source]
    }
    if {[string match net:* $target] && [string match new:* $source]} {
        set net [$block findNet [string range $target 4 end]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                incr detached
            }
        }
        touch $net
        foreach iterm [$source_net getITerms] {
            reconnect $iterm $net
        }
    } elseif {[string match net:* $target]} {
        set net [$block findNet [string range $target 4 end]]
        if {[llength [$net getBTerms]] > 0} {
            utl::error FLW 998 "The changed net [$net getName] drives a port, and the patch gives it no cell."
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                reconnect $iterm $source_net
            }
        }
    } else {
        regexp {^pin:(.+)/([^/]+)$} $target -> inst_name pin_name
        reconnect [[$block findInst $inst_name] findITerm $pin_name] $source_net
    }
}
foreach net [dict values $patch_nets] {
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# BUFFERS
# A base net that gains many loads drives them through spare buffers, each placed at the
# centre of a cluster of loads taken in order along x.
set buffers 0
dict for {net_name loads} $new_loads {
    if {[llength $loads] <= $new_loads_max} {
        continue
    }
    set net [$block findNet $net_name]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [pin_point $iterm] 0] $iterm]
    }
    set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set clusters [expr {([llength $ordered] + $buffer_loads_max - 1) / $buffer_loads_max}]
    set size [expr {([llength $ordered] + $clusters - 1) / $clusters}]
    for {set start 0} {$start < [llength $ordered]} {incr start $size} {
        set group [lrange $ordered $start [expr {$start + $size - 1}]]
        set buffer [nearest_spare BUF [centroid [lmap iterm $group {pin_point $iterm}]]]
        set buffered [odb::dbNet_create $block "eco_buffer_$buffers"]
        reconnect [$buffer findITerm A] $net
        reconnect [$buffer findITerm Y] $buffered
        foreach iterm $group {
            reconnect $iterm $buffered
        }
        puts [format "buffer %s drives %d loads of %s" [$buffer getName] [llength $group] $net_name]
        incr buffers
    }
}

# WIRES
# Every net whose pins changed loses its wires, so the router routes it afresh.
set rewired 0
dict for {name net} $touched {
    if {[$net isSpecial]} {
        utl::error FLW 998 "The patch touches the special net $name."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
utl::info FLW 999 "Mapped [llength $cells] patch cells and $buffers buffers onto spares; $detached old drivers detached; [dict size $touched] nets touched, $rewired of them had wires."


# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
# The router can stop on a pin without an access point on a net that the patch did not touch
# (DRT-1231), as on this base at fill_next/write_word[230]'s SE. Such a net loses its wires
# too, and the route runs again.
set access_reroutes {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 || $attempt > 6} {
        error $message
    }
    global_route -start_incremental
    foreach {line pin_name} $pins {
        regexp {^(.+)/([^/]+)$} $pin_name -> inst_name term_name
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend access_reroutes [$net getName]
        utl::info FLW 999 "Pin $pin_name has no access point; its net [$net getName] is routed again."
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}
# Nets routed again for pin access count as touched.
set touched_file [open $eco_results/eco_nets.txt w]
puts $touched_file [join [lsort -unique [concat [dict keys $touched] $access_reroutes]] \n]
close $touched_file

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 998 "Nets are left unrouted after the ECO's detailed route."
}

orfs_write_db $eco_results/6_1_fill.odb
orfs_write_sdc $eco_results/6_1_fill.sdc
