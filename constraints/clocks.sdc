# Pollock-PFE clocks

set_units -time ps -capacitance fF

# Periods
set pclk_period 853.333
set lclk_period 1280.0
set rclk_period 10000.0
set tclk_period 10000.0

# Core clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks pclk]

# Ingress clock
create_clock -name lclk -period $lclk_period [get_ports lclk]
set_clock_uncertainty -setup [expr {0.03 * $lclk_period}] [get_clocks lclk]

# Register port clock
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup [expr {0.03 * $rclk_period}] [get_clocks rclk]

# Tester clock
create_clock -name tclk -period $tclk_period [get_ports tclk]
set_clock_uncertainty -setup [expr {0.03 * $tclk_period}] [get_clocks tclk]

# Minimum pulse width
foreach clock {pclk lclk rclk tclk} {
    # Every high and low phase must last 45% of the period
    set_min_pulse_width [expr {0.45 * [set ${clock}_period]}] [get_clocks $clock]
}

# Hold uncertainty
set_clock_uncertainty -hold 8.0 [all_clocks]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCC and scan clock multiplexers
set occ_gates [get_cells {u_lclk_occ.u_gate/* u_pclk_occ.u_gate/*}]
set occ_muxes [get_cells {u_lclk_occ.u_mux/* u_pclk_occ.u_mux/* u_rclk_mux/*}]
set_clock_gating_check -setup 10.0 -hold 10.0 $occ_gates
set_clock_gating_check -setup 10.0 -hold 10.0 $occ_muxes

# Synchronized scan enable inside each OCC
set occ_scan_en [get_pins -of_objects [get_nets {u_lclk_occ.scan_en_sync u_pclk_occ.scan_en_sync}] -filter "direction == output"]
