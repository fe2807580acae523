# Clock tree and slack report

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set corner $::env(PFE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PFE_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC)

# Load parasitics
# Route guides give no parasitics (GRT-0008), so every database is reported
# on placement estimates with clock wires on M5 as the tree was built.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set parasitics placement
puts "report_clock_tree: [file tail $::env(PFE_REPORT_ODB)] at $corner, $parasitics parasitics"

# Collect the clock sinks
# Sinks are flop and SRAM clock pins. The OCCs' own flops run on the raw
# clock and only feed their gate and multiplexer, so they are listed apart.
# Skew is the spread of the late arrivals.
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "direction == input && name == clk"]
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match "ICG*" [[[$pin instance] cell] name]]} {
        lappend flop_pins $pin
    }
}
puts "report_clock_tree: [llength $flop_pins] flop and [llength $sram_pins] SRAM clock pins"

# Measure insertion delay and skew per clock
# Arrivals are read from the rising-edge paths at each sink, one list per
# clock, because a sink also sees tclk through its OCC multiplexer.
report_worst_slack -max -digits 1
set arrivals [dict create]
set extremes [dict create]
foreach pin [concat $flop_pins $sram_pins] {
    set vertex [lindex [$pin vertices] 0]
    set name [get_full_name $pin]
    set group [expr {[string match "u_?clk_occ.*" $name] ? "occ" : "tree"}]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                dict lappend arrivals [list $clock $group $side] [list [expr {[$path arrival] * 1e12}] $name $pin]
            }
        }
        $paths finish
    }
}

puts [format "%-6s %-5s %7s %9s %9s %9s %9s" clock group sinks min_ps max_ps skew_ps mean_ps]
foreach clock {lclk pclk rclk} {
    foreach group {tree occ} {
        if {![dict exists $arrivals [list $clock $group max]]} {
            continue
        }
        set early [lsort -real -index 0 [dict get $arrivals [list $clock $group min]]]
        set late [lsort -real -index 0 [dict get $arrivals [list $clock $group max]]]
        set total 0.0
        foreach sink $late {
            set total [expr {$total + [lindex $sink 0]}]
        }
        puts [format "%-6s %-5s %7d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $late] \
            [lindex $early 0 0] [lindex $late end 0] [expr {[lindex $late end 0] - [lindex $late 0 0]}] [expr {$total / [llength $late]}]]
        puts "    earliest [lindex $early 0 1], latest [lindex $late end 1]"
        if {$group eq "tree"} {
            dict set extremes $clock [list [lindex $early 0 2] [lindex $late end 2]]
        }
    }
}

# Show the clock path to each clock's earliest and latest sink
# A path launched at the sink's clock pin lists the clock's stages from the
# port when its clock is expanded.
dict for {clock pins} $extremes {
    foreach pin $pins {
        report_checks -from $pin -path_delay max -format full_clock_expanded -digits 1
    }
}

# Report slack per clock
puts [format "%-6s %10s %10s %10s" clock setup_ps tns_ps hold_ps]
foreach clock {lclk pclk rclk tclk} {
    set row {}
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1]
        # Each path group gives its own worst path, so the lowest is taken
        set slacks [lmap path $paths { get_property $path slack }]
        lappend row [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    set tns 0.0
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts [format "%-6s %10s %10.1f %10s" $clock [lindex $row 0] $tns [lindex $row 1]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# Show the worst paths
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format end
