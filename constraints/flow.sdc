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

