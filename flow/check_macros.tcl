# MACRO LEGALITY
set block [ord::get_db_block]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::error FLW 951 "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 952 "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
        utl::error FLW 953 "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst
            && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 954 "$name overlaps [$other getName]"
        }
    }
}
utl::info FLW 955 "[llength $macros] macros fixed, inside the core, on grid and apart."
