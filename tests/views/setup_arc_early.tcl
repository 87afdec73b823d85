lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# The setup arc of fill_next_data[0] is moved 20 ps earlier, so the view lets its data arrive
# 20 ps later than the block can take it.
set kept {}
set pin ""
set type ""
set count 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    }
    regexp {timing_type : (\w+);} $line -> type
    if {$pin eq "fill_next_data\[0\]" && $type eq "setup_rising" && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
        set values [lmap value [split $values ,] {format %.5f [expr {$value - 20.0}]}]
        set line "${indent}values(\"[join $values {, }]\");"
        incr count
    }
    lappend kept $line
}
if {!$count} {
    puts stderr "$source has no setup arc on fill_next_data\[0\]"
    exit 1
}

set file [open $target w]
puts -nonewline $file [join $kept \n]
close $file
puts "moved $count setup tables of fill_next_data\[0\] 20 ps earlier in $target"
