# Pollock-PFE at-speed capture mode

set pfe_mode capture
if {[info exists ::env(PFE_ROOT)]} { set pfe_constraints $::env(PFE_ROOT)/constraints } else { set pfe_constraints constraints }
source $pfe_constraints/clocks.sdc

# Functional pulses through the OCCs
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free so that its path to every flop is timed. The OCC
# multiplexers see it through their synchronizers, whose settled value is
# set on the synchronizer output.
set_case_analysis 0 $occ_scan_en

source $pfe_constraints/interfaces.sdc

# Launch delay
# Each OCC gives the launch pulse on the sixth functional edge after it
# sees scan_en fall, and tclk is held low from the last shift edge, so a
# path between tclk and a functional clock is bounded by four periods of
# that clock, leaving one period of margin, on top of the 4.0 ns pin budget.
set_max_delay [expr {4000.0 + 4 * $pclk_period}] -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks pclk]
set_max_delay [expr {4000.0 + 4 * $lclk_period}] -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks lclk]
set_max_delay [expr {4000.0 + 4 * $pclk_period}] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks tclk]
set_max_delay [expr {4000.0 + 4 * $lclk_period}] -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks tclk]
set_false_path -hold -from [get_clocks tclk] -to [get_clocks {pclk lclk}]
set_false_path -hold -from [get_clocks {pclk lclk}] -to [get_clocks tclk]
