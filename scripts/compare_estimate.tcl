# Setup slack on estimates against extraction

set root $::env(PFE_ROOT)
set out $::env(PFE_ESTIMATE_OUT)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# Read the slow corner's libraries
source $root/scripts/corner_libraries.tcl
pfe_read_corner_libraries $platform SS compare_estimate
read_db $::env(PFE_ESTIMATE_ODB)

# Read the flow constraints on the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Load parasitics
# Without a SPEF the database must hold its global routes, because a
# guide file read back gives no parasitics and every wire would be ideal.
if {[info exists ::env(PFE_ESTIMATE_SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PFE_ESTIMATE_SPEF)] 1]
    read_spef $::env(PFE_ESTIMATE_SPEF)
    sta::set_path_divider /
    set parasitics "SPEF [file tail $::env(PFE_ESTIMATE_SPEF)]"
} else {
    if {![grt::have_routes]} {
        error "compare_estimate: [file tail $::env(PFE_ESTIMATE_ODB)] holds no global routes"
    }
    estimate_parasitics -global_routing
    set parasitics "global-route estimates"
}
set_cmd_units -time ps -capacitance fF
puts "compare_estimate: [file tail $::env(PFE_ESTIMATE_ODB)] on $parasitics"

# Take the worst setup slack of every endpoint
# Each endpoint can end one path per clock group, so the lowest is kept.
set slacks [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1000] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
        dict set slacks $end $slack
    }
}
if {![dict size $slacks]} {
    error "compare_estimate: no endpoint within 1000 ps"
}
set file [open $out w]
dict for {end slack} $slacks {
    puts $file "$end\t[format %.2f $slack]"
}
close $file
puts "compare_estimate: [dict size $slacks] endpoint slacks written to $out"

# Compare with the other run
# The reference is the run on estimates, and this run reads the SPEF. The
# error is taken over the endpoints that fail here.
if {![info exists ::env(PFE_ESTIMATE_REFERENCE)]} {
    exit 0
}
set reference [dict create]
set file [open $::env(PFE_ESTIMATE_REFERENCE)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] end slack
    dict set reference $end $slack
}
close $file
set errors {}
dict for {end slack} $slacks {
    if {$slack >= 0} {
        continue
    }
    if {![dict exists $reference $end]} {
        error "compare_estimate: failing endpoint $end is missing from the reference"
    }
    lappend errors [expr {[dict get $reference $end] - $slack}]
}
if {![llength $errors]} {
    puts "compare_estimate: no failing endpoint"
    exit 0
}
set errors [lsort -real $errors]
set count [llength $errors]
set mean [expr {[tcl::mathop::+ {*}$errors] / $count}]
foreach fraction {0.5 0.9 0.95} {
    lappend quantiles [format %.1f [lindex $errors [expr {min($count - 1, int($fraction * $count))}]]]
}
puts "compare_estimate: $count failing endpoints, estimate minus extraction mean [format %.1f $mean] ps, p50 [lindex $quantiles 0], p90 [lindex $quantiles 1], p95 [lindex $quantiles 2], max [format %.1f [lindex $errors end]] ps"
