# Test bench of the ECO's clock flavour step (scripts/eco_clock_flavour.tcl) on a tree stage
# database, with placement parasitics and clock wires as M5, at SS and FF. It prints the step's
# figures and the clock's insertion and spread before and after, and writes the result when
# OUT_ODB is set. Usage:
#   DATABASE=build/flow_back/results/asap7/funen_mci/base/4_cts.odb \
#       openroad -exit -no_splash -threads 4 tests/eco_clock_flavour.tcl
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set nldm $flow_home/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach flavour {LVT RVT SLVT} {
            # The flow's dates: the folder holds a second SIMPLE RVT FF file of another date.
            set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} $group]
            read_liberty -corner $corner [lindex [glob $nldm/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib*] 0]
        }
    }
    read_liberty -corner $corner $nldm/fakeram7_64x256.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/funen_mci_func.sdc"}]
set_propagated_clock [all_clocks]
source $flow_home/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] .. scripts eco_clock_flavour.tcl]
# A swapped cell's nets lose their estimate, so it is made again after each set of swaps.
proc clock_flavour::refresh {} {
    estimate_parasitics -placement
}
set figures [clock_flavour::run [ord::get_db_block] 5.0]
dict for {key value} $figures {
    puts [format "%-16s %s" $key $value]
}
puts [format "setup WNS %.1f ps, hold WNS %.1f ps after the step" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -digits 1
if {[info exists ::env(OUT_ODB)]} {
    write_db $::env(OUT_ODB)
    write_verilog [file rootname $::env(OUT_ODB)].v
}
