set database build/flow_back/results/asap7/funen_mci/base/4_cts.odb

read_db $database
set block [ord::get_db_block]

# FAULT
# One flop of the east interpolators is clocked straight from the pix_clk port net, past the
# tree, as a connection missed after the tree stage would leave it.
set root [[$block findBTerm pix_clk] getNet]
set flop ""
foreach inst [$block getInsts] {
    if {[string match "gen_lane*interpolation/*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set pin [$flop findITerm CLK]
set leaf [[$pin getNet] getName]
$pin disconnect
$pin connect $root
puts "[$flop getName] CLK moved from $leaf to [$root getName]"

write_db $database.fault
file rename -force $database.fault $database
