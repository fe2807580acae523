# Split a net's sinks between its driver and a copy of it
# The sinks, each {x y iterm}, are split at the median of their longer
# side. The far half moves to the copy's net, and each driver is placed at
# the centre of its own half. Used by the clock tree's leaf split and by
# the slew ECO. Returns the number of sinks moved.
proc pfe_split_sinks {sinks original copy copy_net} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    foreach sink [lrange $sorted $half end] {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    foreach {part driver} [list [lrange $sorted 0 [expr {$half - 1}]] $original [lrange $sorted $half end] $copy] {
        set sum_x 0
        set sum_y 0
        foreach sink $part {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        $driver setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $driver setPlacementStatus PLACED
    }
    return [expr {[llength $sorted] - $half}]
}
