set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# LIBRARIES
# One corner a session, because with several loaded the fast view gets the slow clock to
# output delays and hides hold misses at the top.
set corner_key [dict get {slow SS typical TT fast FF} $corner]
suppress_message STA 1212
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
        foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_key}_nldm_*.lib*] {
            # The kit's later revision of one fast library repeats the one that the flow reads.
            if {![string match *_250407.* $library]} {
                read_liberty $library
            }
        }
    }
}

# The cache macro has a typical view only, which the SDC derates at every corner.
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $::env(VIEW_ODB)

# CONSTRAINTS
# The view is written without port driving cells, which the integrator's own drivers replace.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(VIEW_SDC)

# The kit's extraction rules hold one process corner, so every corner reads the same SPEF.
read_spef $::env(VIEW_SPEF)

# The model counts the source latency into its arcs, so it is taken out.
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name funen_mci_$corner -cell_name funen_mci $out/funen_mci_$corner.lib

# CLOCK LATENCY
# Mean arrival at the registers from a sharp edge at the clock pin, and the register near the
# mean from which the SDC counts port budgets, for the integration SDC. They are measured after
# the model is written, because the model writer reuses arrivals that an earlier update left,
# derates and all, for its clock to output arcs, while its setup and hold arcs are found
# without derates.
set constraints [file join $out constraints_$corner.sdc]
write_sdc -no_timestamp $constraints
set file [open $constraints]
set references {}
foreach line [split [read $file] \n] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
}
close $file
file delete $constraints

set latency [open $out/clock_latency_$corner.txt w]
foreach clock {pix_clk fab_clk} {
    if {![dict exists $references $clock]} {
        utl::error FLW 961 "No input delay on $clock counts from a register."
    }
    puts $latency [list $clock [format %.1f [mean_clock_arrival $clock]] [dict get $references $clock]]
}
close $latency

# ABSTRACT AND NETLISTS
# Each layer that the block uses, M1 to M9, is covered whole, so that the top routes nothing
# across it. The supply pins are the M9 straps.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/funen_mci.lef
    write_verilog $out/funen_mci.v
    write_verilog -include_pwr_gnd $out/funen_mci_supplies.v
}
