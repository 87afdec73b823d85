set source_sdc $::env(VIEW_SDC)
set views $::env(VIEW_DIR)
set target $::env(INTEGRATION_SDC)

# MEASURED LATENCY
# Mean register arrival from each corner's view session, and the early and late insertion that
# the Liberty view gives its clock pin.
foreach corner {slow fast} {
    set file [open $views/clock_latency_$corner.txt]
    foreach {clock time} [read $file] {
        set mean($clock,$corner) $time
    }
    close $file

    set file [open $views/funen_mci_$corner.lib]
    set liberty [read $file]
    close $file
    foreach clock [array names mean *,$corner] {
        set clock [lindex [split $clock ,] 0]
        foreach side {min max} {
            set pattern "pin\\(\"$clock\"\\).*?timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
            if {![regexp $pattern $liberty -> time]} {
                error "funen_mci_$corner.lib has no ${side}_clock_tree_path rise on $clock"
            }
            set insertion($clock,$corner,$side) [format %.1f $time]
        }
    }
}

# TRANSLATION
# The block's SDC counts port budgets from a register near the mean clock arrival, found by
# the sign-off's procedures. Here each clock gets a virtual copy, clock_io, whose source latency
# is that mean, so the budgets stay the specification's numbers and need no procedure.
set file [open $source_sdc]
set lines [split [read $file] \n]
close $file

set output {}
set skip_block 0
set pending_comment {}
array set collection {}
foreach line $lines {
    # Blocks that depend on the flow's variables
    if {[regexp {^if \{.*clock_tree_built} $line]} {
        lappend output "set_propagated_clock \[get_clocks {[join $clocks { }]}\]"
        set skip_block 1
        continue
    }
    if {[regexp {^if \{.*timing_view} $line]} {
        set output [lrange $output 0 end-1]
        lappend output "# Sign-off drives the data inputs with this buffer. The clock pins get a sharp edge, as in"
        lappend output "# the Liberty views, so the latencies above count from the pin."
        set skip_block 2
        continue
    }
    if {$skip_block} {
        if {$line eq "\}"} {
            set skip_block 0
        } elseif {$skip_block == 2} {
            regsub {\[all_inputs\]} [string trim $line] {[all_inputs -no_clocks]} line
            lappend output $line
        }
        continue
    }

    # Procedures and variables of the flow
    if {[regexp {^source } $line]} continue
    if {[regexp {^set (\w+_edge) \[at_mean_arrival (\w+)\]} $line -> name clock]} {
        set edge($name) "-clock ${clock}_io"
        continue
    }
    if {[regexp {^set (\w+) (\[get_ports .*\])$} $line -> name ports]} {
        set collection($name) $ports
        continue
    }

    foreach name [array names edge] {
        set line [string map [list "{*}\$$name" $edge($name)] $line]
    }
    foreach name [array names collection] {
        regsub -all "\\\$$name\\M" $line [string map {& \\& \\ \\\\} $collection($name)] line
    }

    # Exceptions between clocks cover their virtual copies too
    if {[regexp {^set_(max_delay|false_path|min_delay|multicycle_path) } $line]} {
        regsub -all {\[get_clocks (\w+)\]} $line {[get_clocks {\1 \1_io}]} line
    }

    lappend output $line

    # Virtual copies follow the real clocks
    if {[regexp {^create_clock -name (\w+) -period ([0-9.]+) } $line -> clock period]} {
        lappend clocks $clock
        set clock_period($clock) $period
    }
    if {[regexp {^set_clock_uncertainty (-setup|-hold) ([0-9.]+) \[get_clocks (\w+)\]} $line -> side value clock]} {
        set uncertainty($clock,$side) $value
    }
}

# CLOCKS AT THE REGISTERS
set virtual {}
lappend virtual "# CLOCKS AT THE REGISTERS"
lappend virtual "# Each port budget counts from the mean clock arrival at the block's registers, which is the"
lappend virtual "# source latency of the clock's virtual copy. It was measured on the routed block with its"
lappend virtual "# extracted parasitics. Setup takes the SS figure and hold the FF one, so a hold check at SS"
lappend virtual "# or a setup check at FF is off by their difference."
foreach clock $clocks {
    foreach corner {slow fast} {
        if {![info exists mean($clock,$corner)]} {
            error "no $corner latency measured for $clock"
        }
    }
    lappend virtual ""
    lappend virtual "# $clock at the registers, from the pin, in ps"
    lappend virtual "#   SS mean $mean($clock,slow), early $insertion($clock,slow,min), late $insertion($clock,slow,max)"
    lappend virtual "#   FF mean $mean($clock,fast), early $insertion($clock,fast,min), late $insertion($clock,fast,max)"
    lappend virtual "create_clock -name ${clock}_io -period $clock_period($clock)"
    foreach side {-setup -hold} {
        lappend virtual "set_clock_uncertainty $side $uncertainty($clock,$side) \[get_clocks ${clock}_io\]"
    }
    lappend virtual "set_clock_latency -source -max $mean($clock,slow) \[get_clocks ${clock}_io\]"
    lappend virtual "set_clock_latency -source -min $mean($clock,fast) \[get_clocks ${clock}_io\]"
}
lappend virtual ""

# Insert them ahead of the first section after the clocks
set position [lsearch -regexp $output {^# MODE}]
if {$position < 0} {
    error "$source_sdc has no MODE section to put the virtual clocks ahead of"
}
set output [linsert $output $position {*}$virtual]

# CHECK
# Only plain SDC commands with numbers may remain.
set commands {create_clock set_clock_uncertainty set_propagated_clock set_clock_latency set_case_analysis
    set_timing_derate set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path}
set number 0
foreach line $output {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex [split $line] 0] ni $commands} {
        error "line $number of the integration SDC is no plain SDC command: $line"
    }
    if {[regexp {\$|\{\*\}|at_mean_arrival|mean_clock_arrival} $line]} {
        error "line $number of the integration SDC still holds a variable or procedure: $line"
    }
}

# Collapse blank runs left by removed lines
set text [regsub -all {\n{3,}} [join $output \n] "\n\n"]
set file [open $target w]
puts -nonewline $file "[string trim $text]\n"
close $file
