# Pollock-PFE implementation constraints

set pfe_mode flow
if {[info exists ::env(PFE_ROOT)]} { set pfe_constraints $::env(PFE_ROOT)/constraints } else { set pfe_constraints constraints }
source $pfe_constraints/clocks.sdc

# test_mode and scan_en stay free, so that placement and repair see the
# functional clocks and tclk on every flop and fix hold on the shift paths.
# tclk and the functional clocks never reach a flop together, because the
# OCC and rclk multiplexers pass one of them.
set_clock_groups -logically_exclusive -group [get_clocks tclk] -group [get_clocks {pclk lclk rclk}]

source $pfe_constraints/interfaces.sdc

# OCC multiplexer select
# The select follows the OCC's scan_en synchronizer and changes only while
# the gate is shut and the tester holds tclk low, which the flow cannot see
# with test_mode and scan_en free. Its hold gating check would only draw
# buffers into the clock select, so the flow drops it. The mode
# constraints hold the select constant.
set_false_path -hold -through [get_nets {u_lclk_occ.shift_select u_pclk_occ.shift_select}]

# Static test mode
# test_mode changes only between test sessions, and it selects the rclk
# multiplexer directly, so the flow drops its hold checks as well.
set_false_path -hold -from [get_ports test_mode]

# Functional inputs of chained flops on tclk
# In shift scan_en holds every chained flop on its SI input (the scan
# flop's function selects SI while SE is high), and in capture
# tclk clocks only the register port's flops, whose paths among themselves
# run on rclk in func through the same tree after the rclk multiplexer. So
# no mode times tclk-to-tclk hold at a chained flop's D pin that func does
# not time with the same skew, and the flow drops it. Without this, repair
# put hold buffers on paths between the lclk, pclk and rclk trees that only
# this flow view makes. Sign-off times each mode without the exception.
set scan_enable_pins {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
    if {[get_property $pin name] eq "SE"} {
        lappend scan_enable_pins $pin
    }
}
if {[llength $scan_enable_pins]} {
    set chained_data_pins [get_pins -of_objects [get_cells -of_objects $scan_enable_pins] -filter "name == D"]
    set_false_path -hold -from [get_clocks tclk] -to $chained_data_pins
}
