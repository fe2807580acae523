# Pollock-PFE interfaces

source /opt/signoff/sdc.tcl

# Port groups
set ingress_ports  [get_ports {in_valid in_sop in_eop in_empty[*] in_flow[*] in_data[*]}]
set handoff_inputs [get_ports ho_credit]
set handoff_outputs [get_ports {ho_valid ho_data[*]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set clock_ports    [get_ports {lclk pclk rclk tclk}]
set reset_ports    [get_ports {lrst_n prst_n rrst_n}]
set test_inputs    [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs   [get_ports {scan_out[*]}]

# Drivers and loads
# In shift every pin takes the scan pins' load.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
if {$pfe_mode eq "shift"} {
    set_load 10.0 [concat [all_inputs] [all_outputs]]
} else {
    set_load 5.0 [concat $ingress_ports $handoff_inputs $handoff_outputs]
    set_load 10.0 [concat $register_inputs $register_outputs $clock_ports $reset_ports $test_inputs $test_outputs [get_ports test_capture_sel]]
}

if {$pfe_mode eq "shift"} {

    # Every pin on tclk
    set outside [at_mean_arrival tclk]
    set shift_inputs [concat $ingress_ports $handoff_inputs $register_inputs $test_inputs]
    set shift_outputs [concat $handoff_outputs $register_outputs $test_outputs]
    set_input_delay {*}$outside -max 4000.0 $shift_inputs
    set_input_delay {*}$outside -min 4000.0 $shift_inputs
    set_output_delay {*}$outside -max 4000.0 $shift_outputs
    set_output_delay {*}$outside -min 0.0 $shift_outputs

} else {

    # Ingress on lclk
    set outside [at_mean_arrival lclk]
    set_input_delay {*}$outside -max 576.0 $ingress_ports
    set_input_delay {*}$outside -min 40.0 $ingress_ports

    # Hand-off link on pclk
    set outside [at_mean_arrival pclk]
    set_input_delay {*}$outside -max 300.0 $handoff_inputs
    set_input_delay {*}$outside -min 300.0 $handoff_inputs
    set_output_delay {*}$outside -max 300.0 $handoff_outputs
    set_output_delay {*}$outside -min 0.0 $handoff_outputs

    # Register port on rclk
    set outside [at_mean_arrival rclk]
    set_input_delay {*}$outside -max 5000.0 $register_inputs
    set_input_delay {*}$outside -min 5000.0 $register_inputs
    set_output_delay {*}$outside -max 5000.0 $register_outputs
    set_output_delay {*}$outside -min 0.0 $register_outputs

    # Scan and test pins on tclk
    set outside [at_mean_arrival tclk]
    set_input_delay {*}$outside -max 4000.0 $test_inputs
    set_input_delay {*}$outside -min 4000.0 $test_inputs
    set_output_delay {*}$outside -max 4000.0 $test_outputs
    set_output_delay {*}$outside -min 0.0 $test_outputs
}

# Asynchronous resets
# Each reset pin enters its own three-flop synchronizer. The zero input
# delay only lets the timer start a path at the pin, and the bound of one
# period of the clock it enters replaces the port budget.
if {$pfe_mode eq "shift"} {
    set reset_clocks {lrst_n tclk prst_n tclk rrst_n tclk}
} else {
    set reset_clocks {lrst_n lclk prst_n pclk rrst_n rclk}
}
foreach {port clock} $reset_clocks {
    set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
}
set_max_delay $lclk_period -ignore_clock_latency -from [get_ports lrst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports prst_n]
set_max_delay $rclk_period -ignore_clock_latency -from [get_ports rrst_n]
set_false_path -hold -from $reset_ports

# Static capture select
# test_capture_sel is held for a whole test pattern, so it is bounded to
# one pclk period instead of being timed as a tclk input.
set_input_delay 0.0 -clock [get_clocks pclk] [get_ports test_capture_sel]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports test_capture_sel]
set_false_path -hold -from [get_ports test_capture_sel]

# Ingress to core FIFO
# Gray pointers and FIFO words cross between lclk and pclk. Each path is
# bounded to one pclk period so that a pointer and the word it qualifies
# settle within one cycle of the faster clock.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks pclk]
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks lclk]

# Register bridge
# The request and acknowledge cross through two-flop synchronizers and
# the holding registers are stable while they are read, so each path is
# bounded to one pclk period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks pclk]
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks rclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# fakeram_256x64 has only a typical view, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
