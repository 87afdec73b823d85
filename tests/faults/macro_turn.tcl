set database build/flow/results/asap7/funen_mci/base/3_place.odb

read_db $database
set block [ord::get_db_block]

# FAULT
# The westmost macro of the next frame's row is turned to R0, which puts its pins on the
# wrong side of its channel. The macro is unlocked for the turn only.
set west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*cache_next*" [$inst getName]]} {
        if {$west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} {
            set west $inst
        }
    }
}
puts "[$west getName] turned from [$west getOrient] to R0"
set status [$west getPlacementStatus]
$west setPlacementStatus PLACED
$west setOrient R0
$west setPlacementStatus $status

write_db $database.fault
file rename -force $database.fault $database
