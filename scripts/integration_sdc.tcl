set source_sdc $::env(VIEW_SDC)
set views $::env(VIEW_DIR)
set target $::env(INTEGRATION_SDC)

# MEASURED LATENCY
# From each corner's view session: the mean register arrival, and the register near the mean
# that the port budgets count from. The Liberty view gives the earliest and latest insertion.
foreach corner {slow fast} {
    set file [open $views/clock_latency_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line clock time reference
        set mean($clock,$corner) $time
        set register($clock,$corner) $reference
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
# The block's SDC finds the register near the mean clock arrival through the sign-off's
# procedures. Here each budget names the register that SS found, so every number stays the
# specification's and the file needs no procedure.
set file [open $source_sdc]
set lines [split [read $file] \n]
close $file

set output {}
set skip_block 0
set clocks {}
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
        lappend output "# Sign-off drives every input with this buffer. The Liberty views are written without it."
        set skip_block 2
        continue
    }
    if {$skip_block} {
        if {$line eq "\}"} {
            set skip_block 0
        } elseif {$skip_block == 2} {
            lappend output [string trim $line]
        }
        continue
    }

    # Procedures and variables of the flow
    if {[regexp {^source } $line]} continue
    if {[regexp {^set (\w+_edge) \[at_mean_arrival (\w+)\]} $line -> name clock]} {
        if {![info exists register($clock,slow)]} {
            error "no register measured for $clock"
        }
        set edge($name) "-clock $clock -reference_pin \[get_pins {$register($clock,slow)}\]"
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
    lappend output $line

    if {[regexp {^create_clock -name (\w+) } $line -> clock]} {
        lappend clocks $clock
    }
}

# CLOCK LATENCY
set latency {}
lappend latency "# CLOCK LATENCY"
lappend latency "# Each clock's arrival at the registers in ps, measured on the routed block with its extracted"
lappend latency "# parasitics from a sharp edge at the pin, as in the Liberty views. Port budgets count from"
lappend latency "# the register named in them, which is near the mean at SS."
foreach clock $clocks {
    foreach corner {slow fast} {
        if {![info exists mean($clock,$corner)]} {
            error "no $corner latency measured for $clock"
        }
    }
    lappend latency "#   $clock at SS: mean $mean($clock,slow), earliest register $insertion($clock,slow,min), latest $insertion($clock,slow,max)"
    set line "#   $clock at FF: mean $mean($clock,fast), earliest register $insertion($clock,fast,min), latest $insertion($clock,fast,max)"
    if {$register($clock,fast) ne $register($clock,slow)} {
        append line ", nearest the mean $register($clock,fast)"
    }
    lappend latency $line
}
lappend latency ""

set position [lsearch -regexp $output {^# MODE}]
if {$position < 0} {
    error "$source_sdc has no MODE section to put the latencies ahead of"
}
set output [linsert $output $position {*}$latency]

# CHECK
# Only plain SDC commands with numbers may remain.
set commands {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
    set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path}
set number 0
foreach line $output {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex [split $line] 0] ni $commands} {
        error "line $number of the integration SDC is no plain SDC command: $line"
    }
    if {[regexp {[\s\}]\$|\{\*\}|at_mean_arrival|mean_clock_arrival} $line]} {
        error "line $number of the integration SDC still holds a variable or procedure: $line"
    }
}

set text [regsub -all {\n{3,}} [join $output \n] "\n\n"]
set file [open $target w]
puts -nonewline $file "[string trim $text]\n"
close $file
