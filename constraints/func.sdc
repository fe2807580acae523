# Pollock-PFE functional mode

set pfe_mode func
if {[info exists ::env(PFE_ROOT)]} { set pfe_constraints $::env(PFE_ROOT)/constraints } else { set pfe_constraints constraints }
source $pfe_constraints/clocks.sdc

# Functional clocks through the OCCs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $pfe_constraints/interfaces.sdc

# Scan inputs
# scan_en holds every scan flop on its functional input, so data from the
# scan_in ports, timed on tclk, reaches the SI pins of flops on pclk and
# lclk without being captured. The crossing keeps the bound of the capture
# mode's launch delay instead of the tclk-to-pclk edge relation.
set_max_delay [expr {4000.0 + 4 * $pclk_period}] -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks pclk]
set_max_delay [expr {4000.0 + 4 * $lclk_period}] -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks tclk] -to [get_clocks {pclk lclk}]
