set path [lindex $argv 0]
set file [open $path]
set lines [split [read $file] \n]
close $file

# Every timing group of the out_* pins goes, so the view loses the output port's arcs.
set kept {}
set inside 0
set skip 0
set count 0
foreach line $lines {
    if {[regexp {^    pin\("out_} $line]} {
        set inside 1
    } elseif {[regexp {^    pin\(} $line]} {
        set inside 0
    }
    if {$inside && $line eq "      timing() \{"} {
        set skip 1
        incr count
    }
    if {!$skip} {
        lappend kept $line
    }
    if {$skip && $line eq "      \}"} {
        set skip 0
    }
}
if {!$count} {
    puts stderr "$path has no arc on an out_* pin"
    exit 1
}

set file [open $path w]
puts -nonewline $file [join $kept \n]
close $file
puts "removed $count arcs from $path"
