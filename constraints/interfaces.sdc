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

# Mean arrival of the clock that captures a port's data
# The clock is read at the clock pins of the registers that the port
# reaches. With several corners loaded, the latest corner's mean is taken.
proc pfe_capture_arrival {port} {
    set clocks {}
    foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
            foreach clock [get_property $pin clocks] {
                set name [get_full_name $clock]
                if {$name ni $clocks} { lappend clocks $name }
            }
        }
    }
    # Before scan stitching the port reaches no register and has no arrival.
    if {![llength $clocks]} {
        return 0.0
    }
    if {[llength $clocks] > 1} {
        error "pfe_capture_arrival: [get_full_name $port] reaches registers on [llength $clocks] clocks ($clocks)"
    }
    lassign [::clock_arrival::measure [lindex $clocks 0]] name pins means
    set arrival 0.0
    dict for {corner seconds} $means {
        set arrival [expr {max($arrival, [sta::time_sta_ui $seconds])}]
    }
    return $arrival
}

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
    # In capture the scan clock multiplexer runs the register port's flops
    # on tclk, so the port's budgets count from tclk there.
    set outside [at_mean_arrival [expr {$pfe_mode eq "capture" ? "tclk" : "rclk"}]]
    set_input_delay {*}$outside -max 5000.0 $register_inputs
    set_input_delay {*}$outside -min 5000.0 $register_inputs
    set_output_delay {*}$outside -max 5000.0 $register_outputs
    set_output_delay {*}$outside -min 0.0 $register_outputs

    # Scan and test pins on tclk
    set scan_inputs [get_ports {scan_in[*]}]
    set outside [at_mean_arrival tclk]
    if {$pfe_mode eq "func"} {
        set_input_delay {*}$outside -max 4000.0 [get_ports {test_mode scan_en}]
        set_input_delay {*}$outside -min 4000.0 [get_ports {test_mode scan_en}]
        # In func tclk reaches no register, and each scan input enters the
        # SI pin of a flop on a functional clock. The budget counts from
        # that clock's mean arrival, so the tclk edge, which carries no
        # latency here, is moved by it.
        foreach port $scan_inputs {
            set delay [expr {4000.0 + [pfe_capture_arrival $port]}]
            set_input_delay -clock tclk -max $delay $port
            set_input_delay -clock tclk -min $delay $port
        }
    } else {
        set_input_delay {*}$outside -max 4000.0 $test_inputs
        set_input_delay {*}$outside -min 4000.0 $test_inputs
    }
    set_output_delay {*}$outside -max 4000.0 $test_outputs
    set_output_delay {*}$outside -min 0.0 $test_outputs

    # Shift budgets of the outputs in the flow
    # In shift every output launches on tclk, and the register port's flops
    # reach tclk through the scan clock multiplexer ahead of the rest of the
    # tree, so the flow also carries shift's tclk budgets on the outputs and
    # repairs their hold.
    if {$pfe_mode eq "flow"} {
        set shift_outputs [concat $handoff_outputs $register_outputs]
        set_output_delay {*}$outside -max 4000.0 -add_delay $shift_outputs
        set_output_delay {*}$outside -min 0.0 -add_delay $shift_outputs
    }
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
