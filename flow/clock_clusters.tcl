# CLOCK SINK CLUSTERS
# Recursive bisection of clock pins by their instances' locations. A set is cut along the longer
# side of its bounding box until each part has at most max_count pins and a half-perimeter of
# at most max_span database units. A large set is cut at a multiple of max_count, so that its
# parts are full; a small one at its median, so that its two parts are equal.
proc bisect_clusters {iterms max_count max_span} {
    if {[llength $iterms] <= 1} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $max_count && $width + $height <= $max_span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set count [llength $keyed]
    set half [expr {$count / 2}]
    if {$count > 2 * $max_count} {
        set parts [expr {($count + $max_count - 1) / $max_count}]
        set half [expr {(($parts + 1) / 2) * $count / $parts}]
    }
    set first {}
    set second {}
    foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
        lappend first [lindex $entry 1]
    }
    foreach entry [lrange $keyed $half end] {
        lappend second [lindex $entry 1]
    }
    return [concat [bisect_clusters $first $max_count $max_span] \
        [bisect_clusters $second $max_count $max_span]]
}

# The mean location of a cluster's instances.
proc cluster_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A list sorted by its first element, cut into the fewest runs of at most max_count that are
# as equal as they can be. Returns the runs' second elements.
proc equal_runs {keyed max_count} {
    set count [llength $keyed]
    set parts [expr {($count + $max_count - 1) / $max_count}]
    set size [expr {$parts > 0 ? ($count + $parts - 1) / $parts : 1}]
    set runs {}
    for {set part 0} {$part < $parts} {incr part} {
        set run {}
        foreach item [lrange $keyed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
            lappend run [lindex $item 1]
        }
        if {[llength $run] > 0} {
            lappend runs $run
        }
    }
    return $runs
}

# The region of the tree's grid (::clock_regions by ::clock_regions over ::clock_region_box)
# that holds an instance's location, as "row,column".
proc clock_region {inst} {
    set box $::clock_region_box
    set count $::clock_regions
    lassign [$inst getLocation] x y
    set column [expr {($x - [$box xMin]) * $count / ([$box xMax] - [$box xMin])}]
    set row [expr {($y - [$box yMin]) * $count / ([$box yMax] - [$box yMin])}]
    set column [expr {min(max($column, 0), $count - 1)}]
    set row [expr {min(max($row, 0), $count - 1)}]
    return [format "%d,%d" $row $column]
}
