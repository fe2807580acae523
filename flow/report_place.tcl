# Placed timing at the slow corner

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PFE_PLACED)
read_sdc $::env(PFE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Slack by clock
foreach clock {pclk lclk rclk tclk} {
    puts "place: $clock worst setup and hold"
    report_checks -path_delay max -to [get_clocks $clock] -format end
    report_checks -path_delay min -to [get_clocks $clock] -format end
}
report_tns
report_wns

# Worst paths by clock
foreach clock {pclk lclk} {
    puts "place: worst $clock paths"
    report_checks -path_delay max -to [get_clocks $clock] -group_path_count 5 -format end
    report_checks -path_delay max -to [get_clocks $clock] -fields {fanout cap slew} -digits 1
}
report_design_area
