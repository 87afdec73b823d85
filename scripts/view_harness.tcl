set corner $::env(HARNESS_CORNER)
set method $::env(HARNESS_METHOD)
set views $::env(VIEW_DIR)
set out $::env(HARNESS_DIR)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
file mkdir $out

# PORT GROUPS
# Each port of the block gets a register of the top on its clock. The enables are held at zero
# as in functional mode, and the clocks come from the top's pins.
set groups {
    fill   {fill_*}                          pix_clk
    cand   {cand_*}                          pix_clk
    out    {out_*}                           pix_clk
    ahb    {ahb_*}                           fab_clk
    scan   {scan_in[15] scan_out[15]}        fab_clk
    scan   {scan_in* scan_out*}              pix_clk
    reset  {fab_rst_n}                       fab_clk
    reset  {pix_rst_n}                       pix_clk
}
set held {scan_en scan_mode}

# BLOCK PORTS
# Read from the netlist's module header, so that both methods build the same top.
set file [open $views/funen_mci.v]
set header ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(wire|assign|[A-Za-z0-9_]+_ASAP7|endmodule)} $line]} break
    append header $line\n
}
close $file
set ports {}
foreach {-> direction msb lsb name} [regexp -all -inline {\m(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $header] {
    if {$msb eq ""} {
        lappend ports [list $name $direction $name]
    } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
            lappend ports [list "$name\[$bit\]" $direction $name $msb $lsb]
        }
    }
}
if {[llength $ports] < 100} {
    error "only [llength $ports] port bits found in $views/funen_mci.v"
}

# HARNESS NETLIST
set flop DFFHQNx1_ASAP7_75t_R
set clock_ports {pix_clk fab_clk}
set body {}
set buses {}
set registers {}
foreach entry $ports {
    lassign $entry bit direction name msb lsb
    if {$bit in $clock_ports || $bit in $held} continue
    set group ""
    foreach {label patterns clock} $groups {
        foreach pattern $patterns {
            if {$pattern eq $bit || [string match $pattern $bit]} {
                set group $label
                break
            }
        }
        if {$group ne ""} break
    }
    if {$group eq ""} {
        error "port $bit belongs to no group"
    }
    regsub -all {\W} $bit _ instance
    regsub {_$} $instance {} instance
    if {$msb ne "" && ![dict exists $buses $name]} {
        dict set buses $name "\[$msb:$lsb\]"
    }
    if {$direction eq "input"} {
        append body "  $flop launch_$instance (.CLK(top_$clock), .QN($bit));\n"
        lappend registers [list $bit input $group $clock launch_$instance/QN]
    } else {
        append body "  $flop capture_$instance (.CLK(top_$clock), .D($bit));\n"
        lappend registers [list $bit output $group $clock capture_$instance/D]
    }
}

set netlist [open $out/harness.v w]
puts $netlist "module funen_mci_harness (pix_clk, fab_clk, top_pix_clk, top_fab_clk, scan_en, scan_mode);"
puts $netlist "  input pix_clk, fab_clk, top_pix_clk, top_fab_clk, scan_en, scan_mode;"
set connections {}
foreach entry $ports {
    set name [lindex $entry 2]
    if {[dict exists $buses $name]} {
        if {[lsearch -exact $connections ".$name\($name\)"] < 0} {
            puts $netlist "  wire [dict get $buses $name] $name;"
            lappend connections ".$name\($name\)"
        }
    } else {
        if {$name ni $clock_ports && $name ni $held} {
            puts $netlist "  wire $name;"
        }
        lappend connections ".$name\($name\)"
    }
}
puts $netlist "  funen_mci block ([join $connections {, }]);"
puts -nonewline $netlist $body
puts $netlist "endmodule"
close $netlist

# LIBRARIES
set corner_key [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
        foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_key}_nldm_*.lib*] {
            if {![string match *_250407.* $library]} {
                read_liberty $library
            }
        }
    }
}

# The block as its timing views, or flat through its netlist and extracted parasitics. The view
# for min analysis differs only in its earlier clock to output arcs.
if {$method eq "view"} {
    read_liberty -max $views/funen_mci_$corner.lib
    read_liberty -min $views/funen_mci_${corner}_min.lib
} else {
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
    read_verilog $views/funen_mci.v
}
read_verilog $out/harness.v
link_design funen_mci_harness

# CONSTRAINTS
# The top's registers are clocked at the block's mean register arrival, as a balanced tree of
# the top would clock them.
set file [open $views/clock_latency_$corner.txt]
set latency {}
foreach line [split [string trim [read $file]] \n] {
    dict set latency [lindex $line 0] [lindex $line 1]
}
close $file
foreach {clock period setup hold} {pix_clk 841.75 25 10 fab_clk 2000 60 10} {
    create_clock -name $clock -period $period [get_ports $clock]
    create_clock -name top_$clock -period $period [get_ports top_$clock]
    set_clock_latency -source [dict get $latency $clock] [get_clocks top_$clock]
    set_clock_uncertainty -setup $setup [get_clocks "$clock top_$clock"]
    set_clock_uncertainty -hold $hold [get_clocks "$clock top_$clock"]
}
set_propagated_clock [get_clocks {pix_clk fab_clk top_pix_clk top_fab_clk}]
set_case_analysis 0 [get_ports $held]

# The two clocks are asynchronous, as in the block's own constraints.
set_clock_groups -asynchronous -group {pix_clk top_pix_clk} -group {fab_clk top_fab_clk}

# The resets are asynchronous, so their pins have no hold check, as in the block's own constraints.
set_false_path -hold -from [get_cells {launch_pix_rst_n launch_fab_rst_n}]

# The view's clock to output arcs are written without derates, and the top's own derates reach
# them as they would at the top. Its setup and hold arcs carry the block's derates already, and
# the top's delay derates leave them as they are.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$method eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
    read_spef -path block $views/funen_mci.spef

    # OpenSTA looks a net's parasitics up on the top's net that it joins, so the block's port
    # nets (up to 15 fF) would stay unannotated. Their networks are written again on the top's
    # nets, with the top's register pin in place of the port.
    set file [open $views/funen_mci.spef]
    set spef [read $file]
    close $file
    set map_start [string first "\n*NAME_MAP\n" $spef]
    set map_end [string first "\n*PORTS\n" $spef]
    set names {}
    foreach {-> index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $spef $map_start $map_end]] {
        dict set names $index $name
    }
    set top_pins {}
    foreach entry $registers {
        lassign $entry bit direction group clock pin
        dict set top_pins $bit [string map {/ :} $pin]
    }
    set port_nets {}
    dict for {index name} $names {
        if {[dict exists $top_pins $name] || $name in $clock_ports || $name in $held} {
            lappend port_nets $index
        }
    }

    set fragment [open $out/port_nets.spef w]
    regsub {\*DESIGN "[^"]*"} [string range $spef 0 $map_start] {*DESIGN "funen_mci_harness"} header
    puts $fragment $header
    set position 0
    foreach index [lsort -integer $port_nets] {
        set start [string first "\n*D_NET *$index " $spef $position]

        # An unread input has no network.
        if {$start < 0} continue
        set end [string first "\n*END" $spef $start]
        set position $end
        set net [dict get $names $index]
        set top_pin [expr {[dict exists $top_pins $net] ? [dict get $top_pins $net] : $net}]
        set nodes [dict create $net $top_pin]
        foreach line [split [string range $spef $start+1 $end] \n] {
            set words [regexp -all -inline {\S+} $line]
            switch -regexp -- [lindex $words 0] {
                {^\*D_NET$} {
                    set line "*D_NET $net [lindex $words 2]"
                }
                {^\*P$} {
                    if {$top_pin ne $net} {
                        set line "*I $top_pin [expr {[string match *:D $top_pin] ? "I" : "O"}]"
                    }
                }
                {^\*I$} {
                    regexp {^\*(\d+):(\S+)$} [lindex $words 1] -> instance pin

                    # A slash inside a flat instance name is escaped, as the netlist has it.
                    regsub -all {(^|[^\\])/} [dict get $names $instance] {\1\\/} instance
                    dict set nodes [lindex $words 1] "block/$instance:$pin"
                    set line "*I [dict get $nodes [lindex $words 1]] [lindex $words 2]"
                }
                {^\d+$} {
                    # Coupling to other nets is taken to ground, as OpenSTA does by default.
                    set kept {}
                    foreach node [lrange $words 1 end-1] {
                        if {[dict exists $nodes $node]} {
                            lappend kept [dict get $nodes $node]
                        } elseif {[regexp "^\\*$index:(\\d+)\$" $node -> suffix]} {
                            lappend kept "$net:$suffix"
                        }
                    }
                    set line "[lindex $words 0] [join $kept] [lindex $words end]"
                }
            }
            puts $fragment $line
        }
        puts $fragment "*END\n"
    }
    close $fragment
    unset spef
    read_spef $out/port_nets.spef
    report_parasitic_annotation
}

# SLACK BY PORT
set table [open $out/slack_${method}_$corner.txt w]
foreach entry $registers {
    lassign $entry bit direction group clock pin
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    puts $table [list $bit $direction $group $setup $hold]
}
close $table

# Paths from a register of the top through the block to another
set through [find_timing_paths -from [get_cells launch_*] -to [get_cells capture_*] -path_delay min_max]
set file [open $out/through_${method}_$corner.txt w]
puts $file [llength $through]
close $file

# WORST PATHS
foreach side {max min} {
    report_checks -from [get_cells launch_*] -path_delay $side -format full_clock_expanded -digits 1
    report_checks -to [get_cells capture_*] -path_delay $side -format full_clock_expanded -digits 1
}
