# FAULT_VARIANT=eco_status plants the fault in ECO 1's database.
set variant [expr {[info exists ::env(FAULT_VARIANT)] ? $::env(FAULT_VARIANT) : "eco"}]
set database build/flow_back/results/asap7/funen_mci/$variant/6_final.odb

read_db $database
set block [ord::get_db_block]

# FAULT
# The far bank of the previous picture's cache takes its clock from its gate's input net, past
# the gate, as a tap made before the gate was placed would leave it.
set bank [$block findInst {cache_prev/gen_bank\[3\].bank/u_ram}]
set gate [$block findInst {cache_prev/gen_bank\[3\].bank/u_gate/u_icg}]
set pin [$bank findITerm clk]
set tap [[$gate findITerm CLK] getNet]
$pin disconnect
$pin connect $tap
puts "[$bank getName] clk moved to [$tap getName]"

write_db $database.fault
file rename -force $database.fault $database
