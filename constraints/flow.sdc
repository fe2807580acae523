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
