# Pollock-PFE scan shift mode

set pfe_mode shift
if {[info exists ::env(PFE_ROOT)]} { set pfe_constraints $::env(PFE_ROOT)/constraints } else { set pfe_constraints constraints }
source $pfe_constraints/clocks.sdc

# Shift on tclk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# scan_en reaches each OCC multiplexer through a synchronizer, which case
# analysis on the port cannot cross, so its settled value is set on the
# synchronizer output.
set_case_analysis 1 $occ_scan_en

source $pfe_constraints/interfaces.sdc
