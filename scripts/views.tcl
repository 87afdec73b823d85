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
# write_timing_model sets the derates aside while it works and drives every input with a sharp
# edge, so its setup and hold arcs carry neither. Its model is only the frame of the views: the
# checks are measured again below and written over it.
set model_path $out/model_$corner.lib
write_timing_model -library_name funen_mci_$corner -cell_name funen_mci $model_path

set file [open $model_path]
set model [split [read $file] \n]
close $file
set checks {}
set model_margins {}
set clocked_outputs {}
set type ""
foreach line $model {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
        set type ""
    }
    regexp {related_pin : "(\w+)"} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^(setup|hold)_rising$} $type -> check]} {
        dict set checks $pin $check $related
        if {[regexp {^\s*values\("([-0-9.]+)"\);} $line -> value]} {
            lappend model_margins [list $pin $check $edge $value]
        }
    }
    regexp {^\s*(rise|fall)_constraint\(} $line -> edge
    if {$type eq "rising_edge"} {
        dict set clocked_outputs $pin 1
    }
}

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

# INPUT ARCS
# Each check is found from the slack and arrival at its port, with the block's derates, at a row
# of transitions at the pin. The model times the reset pins as ordinary inputs, so their bound is
# taken out here, and the uncertainties too, which the top adds on its own.
unset_path_exceptions -setup -from [get_ports {pix_rst_n fab_rst_n}]
set_clock_uncertainty 0 [all_clocks]

# A read of an arrival alone finds no times after a change of constraints, so the search is run
# first in each pass.
proc input_margins {checks} {
    sta::find_requireds
    set margins {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![dict exists $checks $name]} continue
        set pin [sta::get_port_pin $port]
        dict for {check clock} [dict get $checks $name] {
            set period [get_property [get_clocks $clock] period]
            foreach edge {rise fall} {
                if {$check eq "setup"} {
                    set margin [expr {$period - [get_property $pin slack_max_$edge] - [get_property $pin arrival_max_$edge]}]
                } else {
                    set margin [expr {[get_property $pin arrival_min_$edge] - [get_property $pin slack_min_$edge]}]
                }
                if {abs($margin) > 1e4} {
                    utl::error FLW 962 "No $check path from $name ($edge) to a $clock register."
                }
                dict set margins $name $check $edge $margin
            }
        }
    }
    return $margins
}

set transitions {0 10 20 40 80 160}
set margins {}
foreach transition $transitions {
    set_input_transition $transition [all_inputs -no_clocks]
    dict set margins $transition [input_margins $checks]
}

# The same measurement without derates, from a sharp edge, must give the model's own figures,
# or it has not read the paths that the model did.
unset_timing_derate
set_input_transition 0 [all_inputs -no_clocks]
set plain [input_margins $checks]
foreach entry $model_margins {
    lassign $entry pin check edge value
    set measured [dict get $plain $pin $check $edge]
    if {abs($measured - $value) > 0.01} {
        utl::error FLW 963 "$pin $check $edge: measured [format %.3f $measured] ps, the model has $value ps."
    }
}

# OUTPUT ARCS
# The model has one clock to output arc, from the latest arrival. The view for min analysis
# takes each output's spread between its latest and earliest arrival off it. Both arrivals are
# found without derates and load, as the model's are. The model's output transition is the
# driver's, so the rise of the transition along the port net is added in both views.
set_load 0 [all_outputs]
sta::find_requireds
set spreads {}
set slew_steps {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $clocked_outputs $name]} continue
    set pin [sta::get_port_pin $port]
    set pins [[[$pin term] net] pin_iterator]
    while {[$pins has_next]} {
        set driver [$pins next]
        if {[$driver is_driver] && ![$driver is_top_level_port]} break
    }
    $pins finish
    foreach edge {rise fall} {
        set spread [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]
        if {$spread < 0 || $spread > 1e4} {
            utl::error FLW 964 "$name ($edge) has no clocked arrival."
        }
        dict set spreads $name $edge $spread
        dict set slew_steps $name $edge [expr {[get_property $pin slew_max_$edge] - [get_property $driver slew_max_$edge]}]
    }
}

# INPUT CAPACITANCE
# The model gives each input one capacitance, the largest of its net: wire and load pins at
# their largest. The kit's cells have a capacitance range, and min analysis reads its smallest,
# so through one number the top's driver came out slower in hold analysis than flat. On the
# ninth pass's view test a DFFHQNx1 launching into scan_in[15] (1.169 fF in the view, 0.902 to
# 1.169 fF flat) was 3.0 ps slower through the view at SS, and every input read about 4.5 ps
# optimistic on hold before the guard. Each input now gets its net's range, from the same
# extraction, as rise and fall ranges.
set input_caps {}
set block [ord::get_db_block]
foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [get_nets -quiet [[[$block findBTerm $name] getNet] getName]]
    if {[llength $net] != 1} {
        utl::error FLW 982 "No net found for input $name."
    }
    sta::with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        utl::error FLW 984 "No total capacitance for the net of input $name."
    }
    if {$high eq ""} {
        set high $low
    }
    dict set input_caps $name [list $low $high]
}

# LIBERTY
# Setup and hold become tables over the data pin's transition, the same in both views. Hold arcs
# carry no guard: the fixed guard of release 1.0 (3.5 ps at SS, 2.0 at TT, 1.0 at FF) stood for
# the capacitance above, and with the ranges the ninth pass's view test read input hold at most
# 0.49 ps optimistic at SS and 0.75 ps at FF (out_ready) without it. The latest clock to output arcs get a
# guard of 0.5 ps for the capture register's slower edge at the end of a long output net.
set output_guard 0.5
set index [join [lmap transition $transitions {format %.5f $transition}] ", "]
foreach {view library} [list max funen_mci_$corner min funen_mci_${corner}_min] {
    set lines {}
    set replace ""
    set type ""
    foreach line $model {
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        }
        if {[regexp {^  lu_table_template\(template_1\)} $line]} {
            lappend lines "  lu_table_template(data_transition) \{" \
                "    variable_1 : constrained_pin_transition;" "    index_1(\"$index\");" "  \}"
        }
        if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
            set type ""
        }
        regexp {timing_type : (\w+);} $line -> type
        if {[regexp {^(\s*)capacitance : ([0-9.]+);$} $line -> indent value] && [dict exists $input_caps $pin]} {
            lassign [dict get $input_caps $pin] low high
            if {abs($high - $value) > 0.001} {
                utl::error FLW 983 "$pin: the model has $value fF and its net $high fF."
            }
            lappend lines $line "${indent}rise_capacitance : $value;" "${indent}fall_capacitance : $value;" \
                "${indent}rise_capacitance_range ($low, $value);" "${indent}fall_capacitance_range ($low, $value);"
            continue
        }
        if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
            set check [expr {[string match setup* $type] ? "setup" : "hold"}]
            set values [lmap transition $transitions {format %.5f [dict get $margins $transition $pin $check $edge]}]
            lappend lines "$indent${edge}_constraint(data_transition) \{" "$indent  index_1(\"$index\");"
            set replace "$indent  values(\"[join $values {, }]\");"
            continue
        }
        if {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            set shift [expr {$view eq "min" ? [dict get $spreads $pin $edge] : -$output_guard}]
        }
        if {$type eq "rising_edge" && [regexp {^\s*(rise|fall)_transition\(} $line -> edge]} {
            set shift [expr {-[dict get $slew_steps $pin $edge]}]
        }
        if {[regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
            if {$replace ne ""} {
                set line $replace
            } elseif {[info exists shift]} {
                set values [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}]
                set line "${indent}values(\"[join $values ,]\");"
            }
            set replace ""
            unset -nocomplain shift
        }
        lappend lines $line
    }
    if {[lsearch -exact $lines "  lu_table_template(data_transition) \{"] < 0} {
        utl::error FLW 965 "The model has no table template to place the check template beside."
    }
    set file [open $out/$library.lib w]
    puts -nonewline $file [join $lines \n]
    close $file
}
file delete $model_path

# ABSTRACT AND NETLISTS
# Each layer that the block uses, M1 to M9, is covered whole, so that the top routes nothing
# across it. The supply pins are the M9 straps.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/funen_mci.lef
    write_verilog $out/funen_mci.v
    write_verilog -include_pwr_gnd $out/funen_mci_supplies.v
}
