# CLOCK SKEW STEP OF THE ECO
# The routed tree can come out with more skew than the tree stage's estimate showed: on the
# eighteenth pass two cache gates tapped onto one level-2 branch slowed the align_next registers
# below it, and make clock-check read 92.0 ps before the ECO and 86.0 ps after it, against the
# specification's 80 ps. The step measures the skew with scripts/clock_tree.tcl itself, in a
# session of its own that loads the slow corner only, as make clock-check does, on a copy of
# the database. The ECO's session holds both corners, and its early arrivals are the fast
# corner's. While the skew is over the aim, the clock cell that drives the pair's early sink
# goes one flavour slower, or else the one that drives its late sink one flavour faster, and
# then the cells above them. A swap that takes the worst setup slack at SS below the lower of
# its value at the step's start and the ECO's target, or the worst hold slack at FF below the
# lower of its start value and zero, is undone and not tried again.

namespace eval clock_skew {
    variable aim_ps 77.0
    variable rounds_max 10
    variable script_dir [file dirname [file normalize [info script]]]
}

proc clock_skew::db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Worst skew and its pair, late sink first, from scripts/clock_tree.tcl on a copy of the
# database. That script fails on any of its limits, so its status is not read.
proc clock_skew::measure {block spef work} {
    variable script_dir
    set database [file join $work clock_skew.odb]
    write_db $database
    set script [file join $script_dir clock_tree.tcl]
    set root [file dirname $script_dir]
    catch {exec env DATABASE=$database SPEF=$spef SDC=[file join $root constraints funen_mci_func.sdc] \
        openroad -exit -no_splash -threads 4 $script 2>@1} output
    file delete $database
    if {![regexp {skew +([0-9.]+) ps} $output -> skew] ||
            ![regexp {between (\S+) and (\S+)} $output -> late early]} {
        utl::error FLW 913 "The clock skew step could not read scripts/clock_tree.tcl's result: [string range $output end-400 end]"
    }
    return [list $skew $late $early]
}

# The tree cell that drives a sink pin, given by its timing graph name, and the cell above it.
proc clock_skew::drivers {block pin_name} {
    set slash [string last / $pin_name]
    set inst [$block findInst [db_name [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
        utl::error FLW 914 "The clock skew step found no instance for $pin_name."
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set chain {}
    set net [$iterm getNet]
    for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            break
        }
        lappend chain $driver
        set net [clock_flavour::clock_input_net $driver]
    }
    return $chain
}

proc clock_skew::neighbour {master_name direction} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set master [[ord::get_db] findMaster $stem[lindex $order $index]]
    return [expr {$master eq "NULL" ? "" : [$master getName]}]
}

proc clock_skew::run {block setup_target_ps spef work} {
    variable aim_ps
    variable rounds_max
    set setup_floor [expr {min([sta::worst_slack -max -corner slow], $setup_target_ps)}]
    set hold_floor [expr {min([sta::worst_slack -min -corner fast], 0.0)}]
    set tried [dict create]
    set swaps {}
    lassign [measure $block $spef $work] skew late early
    set skew_before $skew
    for {set round 1} {$round <= $rounds_max && $skew > $aim_ps} {incr round} {
        lassign [drivers $block $early] early_bottom early_upper
        lassign [drivers $block $late] late_bottom late_upper
        set moved 0
        foreach {cell direction} [list $early_bottom slower $late_bottom faster $early_upper slower $late_upper faster] {
            if {$cell eq "" || [dict exists $tried "[$cell getName] $direction"]} {
                continue
            }
            set from [[$cell getMaster] getName]
            set to [neighbour $from $direction]
            if {$to eq ""} {
                dict set tried "[$cell getName] $direction" 1
                continue
            }
            $cell swapMaster [[ord::get_db] findMaster $to]
            if {[sta::worst_slack -max -corner slow] < $setup_floor || [sta::worst_slack -min -corner fast] < $hold_floor} {
                $cell swapMaster [[ord::get_db] findMaster $from]
                dict set tried "[$cell getName] $direction" 1
                continue
            }
            lappend swaps "[$cell getName] $from to $to"
            set moved 1
            break
        }
        if {!$moved} {
            break
        }
        lassign [measure $block $spef $work] skew late early
    }
    return [dict create before $skew_before after $skew swaps $swaps late $late early $early]
}
