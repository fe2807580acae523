# Global route slack

# Report slack per clock and corner on the global-route parasitics
foreach corner {slow fast} {
    foreach clock {lclk pclk rclk tclk} {
        set row {}
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] -group_path_count 1]
            # Each path group gives its own worst path, so the lowest is taken
            set slacks [lmap path $paths { get_property $path slack }]
            lappend row [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        }
        puts "global_route_done: $corner $clock setup [lindex $row 0] ps, hold [lindex $row 1] ps"
    }
}
report_tns -digits 1
report_design_area
