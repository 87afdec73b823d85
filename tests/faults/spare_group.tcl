read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]

# FAULT
# Every cell of the spare group whose tie is nearest the core's centre is removed, which leaves
# the cells around it farther from a group than the check allows.
set nearest ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c[0-9]+_r[0-9]+)_tie_0$} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $core_x, $y - $core_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $group
            set best $distance
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_${nearest}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed cells of spare group $nearest"

write_db $::env(FAULT_DATABASE)
