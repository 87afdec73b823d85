# HOLD BUFFER COUNT
# Counts the hold repair's cells (named hold*) in a database and splits them by what they feed:
# a cell whose loads, through further hold cells, are scan inputs only is on a scan link.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc hold_cell {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Capture flops of the chains' junction links, when the stitch's list is given
set junction_flops [dict create]
set junctions_listed [expr {[info exists ::env(JUNCTIONS)] && [file readable $::env(JUNCTIONS)]}]
if {$junctions_listed} {
    set file [open $::env(JUNCTIONS)]
    gets $file
    while {[gets $file line] >= 0} {
        dict set junction_flops [lindex [split $line \t] 2] 1
    }
    close $file
}

# 1: scan inputs only, 0: anything else. Records the scan inputs reached in ::reached.
proc feeds_scan_only {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set load [$iterm getInst]
        if {[hold_cell $load]} {
            if {![feeds_scan_only $load]} {
                return 0
            }
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            return 0
        } else {
            lappend ::reached [$load getName]
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    return [expr {$loads > 0}]
}

set total 0
set scan 0
set junction 0
set masters [dict create]
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} {
        continue
    }
    incr total
    dict incr masters [[$inst getMaster] getName]
    set ::reached {}
    if {[feeds_scan_only $inst]} {
        incr scan
        foreach flop $::reached {
            if {[dict exists $junction_flops $flop]} {
                incr junction
                break
            }
        }
    }
}
if {!$junctions_listed} {
    set junction "unlisted"
}
puts "HOLD_BUFFERS total $total scan_links $scan junction_links $junction other [expr {$total - $scan}]"
dict for {master count} $masters {
    puts "HOLD_MASTER $master $count"
}
