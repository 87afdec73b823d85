# FAULT_VARIANT=eco_status plants the fault in ECO 1's database.
set variant [expr {[info exists ::env(FAULT_VARIANT)] ? $::env(FAULT_VARIANT) : "eco"}]
set database build/flow_back/results/asap7/funen_mci/$variant/6_final.odb

read_db $database
set block [ord::get_db_block]

# FAULT
# Every RVT cell becomes its SLVT twin, which keeps the footprint and the wires.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} {
        set master [[ord::get_db] findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr swapped
        }
    }
}
puts "$swapped RVT cells swapped to SLVT"

write_db $database.fault
file rename -force $database.fault $database
