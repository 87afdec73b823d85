# FAULT_VARIANT=eco_status plants the fault in ECO 1's database.
set variant [expr {[info exists ::env(FAULT_VARIANT)] ? $::env(FAULT_VARIANT) : "eco"}]
set database build/flow_back/results/asap7/funen_mci/$variant/6_final.odb
set chains build/flow_back/results/asap7/funen_mci/base/scan_chains.tsv

read_db $database
set block [ord::get_db_block]

set names [dict create]
set listing [open $chains]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [split $line "\t"] chain position clock name
    dict set names $chain,$position $name
}
close $listing

# FAULT
# Flop 365 of chain 7 takes its SI from the net on flop 364's SI, so flop 364 drops out of
# the shift path while the chain list still names it.
set skipped [$block findInst [dict get $names 7,364]]
set broken [$block findInst [dict get $names 7,365]]
set bypass [[$skipped findITerm SI] getNet]
set pin [$broken findITerm SI]
$pin disconnect
$pin connect $bypass
puts "[$broken getName] SI now on [$bypass getName]"

write_db $database.fault
file rename -force $database.fault $database
