# Hand-off link figures from the timing models

set out $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)

proc fail {message} {
    puts "report_model_ports: FAIL $message"
    exit 1
}

# Return the one path end that a search finds, or nothing
proc find_path_end {args} {
    set path_ends [find_timing_paths {*}$args]
    if {[llength $path_ends] != 1} {
        return ""
    }
    return [lindex $path_ends 0]
}

# Convert a time read from a path end to ps
proc read_time {value what} {
    if {![string is double -strict $value]} {
        fail "$what is not a number ($value)"
    }
    set time [sta::time_sta_ui $value]
    if {abs($time) > 1e6} {
        fail "$what has no finite value ($time ps)"
    }
    return $time
}

switch $step {

corner {
    set corner $::env(VIEWS_CORNER)
    set row_file $out/logs/model_ports_$corner.txt
    file delete $row_file

    # Read the model
    set lib $out/pollock_pfe_$corner.lib
    if {![file exists $lib]} {
        fail "$lib is missing"
    }
    if {[catch {read_liberty $lib} message]} {
        fail "$lib does not read: $message"
    }
    set cell pollock_pfe_$corner/pollock_pfe
    if {[get_lib_cells -quiet $cell] eq ""} {
        fail "$lib has no cell pollock_pfe"
    }

    # Check the link ports
    foreach port {pclk ho_credit ho_valid} {
        if {[get_lib_pins -quiet $cell/$port] eq ""} {
            fail "$lib has no port $port"
        }
    }
    set data_width [llength [get_lib_pins -quiet $cell/ho_data\[*\]]]
    if {$data_width != 64} {
        fail "$lib has $data_width of the 64 ho_data bits"
    }
    puts "report_model_ports: $lib read, link ports present"

    # Link a one-instance top
    # OpenSTA does not link a Liberty cell as the top, so a wrapper gives
    # the link ports to ports of the same name and leaves the rest open.
    set top $out/logs/model_ports_$corner.v
    set file [open $top w]
    puts $file "module model_ports_top (pclk, ho_credit, ho_valid, ho_data);"
    puts $file "  input pclk;"
    puts $file "  input ho_credit;"
    puts $file "  output ho_valid;"
    puts $file "  output \[63:0\] ho_data;"
    puts $file "  pollock_pfe u_pfe (.pclk(pclk), .ho_credit(ho_credit), .ho_valid(ho_valid), .ho_data(ho_data));"
    puts $file "endmodule"
    close $file
    read_verilog $top
    if {[catch {link_design model_ports_top} message]} {
        fail "$top does not link: $message"
    }

    # Constrain the link
    # The clock must be propagated, because with an ideal clock OpenSTA
    # takes the model's clock tree delay off every clock-to-output arc. With
    # zero port delays an output's arrival is then its clock-to-output from
    # the edge at the block's pin.
    set_units -time ps -capacitance fF
    create_clock -name pclk -period 853.333 [get_ports pclk]
    set_propagated_clock [get_clocks pclk]
    set_input_delay 0.0 -clock pclk [get_ports ho_credit]
    set_output_delay 0.0 -clock pclk [get_ports {ho_valid ho_data[*]}]
    set_load 5.76 [get_ports {ho_valid ho_data[*]}]

    # Report the model's output pin capacitance
    # OpenSTA adds each output pin's capacitance from the model to the port
    # load, so the tables are read at 5.76 fF plus that value.
    set pin_caps [lmap pin [get_lib_pins "$cell/ho_valid $cell/ho_data\[*\]"] { get_property $pin capacitance }]
    puts "report_model_ports: output pin capacitance in the model [format {%.2f to %.2f} [tcl::mathfunc::min {*}$pin_caps] [tcl::mathfunc::max {*}$pin_caps]] fF"

    # Measure clock to output
    set delays {}
    foreach port [get_ports {ho_valid ho_data[*]}] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach delay {max min} {
                set path_end [find_path_end -${edge}_to $port -path_delay $delay]
                if {$path_end eq "" || ![$path_end is_output_delay]
                    || [get_full_name [get_property $path_end startpoint_clock]] ne "pclk"} {
                    fail "$lib has no $edge clock-to-output path from pclk to $name ($delay)"
                }
                lappend delays [read_time [$path_end data_arrival_time] "$name $edge $delay arrival"]
            }
        }
    }
    set output_min [tcl::mathfunc::min {*}$delays]
    set output_max [tcl::mathfunc::max {*}$delays]
    puts "report_model_ports: [llength $delays] output arrivals, [format {%.1f to %.1f} $output_min $output_max] ps"

    # Read the credit checks
    # The larger of the rise and fall values limits the link.
    set credit [get_pins u_pfe/ho_credit]
    foreach {role delay} {setup max hold min} {
        set margins {}
        foreach edge {rise fall} {
            set path_end [find_path_end -${edge}_to $credit -path_delay $delay]
            if {$path_end eq "" || ![$path_end is_check] || [$path_end check_role] ne $role} {
                fail "$lib has no $edge $role check on ho_credit"
            }
            lappend margins [read_time [$path_end margin] "ho_credit $edge $role"]
        }
        set check($role) [tcl::mathfunc::max {*}$margins]
    }
    puts "report_model_ports: ho_credit setup [format %.1f $check(setup)] ps, hold [format %.1f $check(hold)] ps"

    # Write the corner's row
    set file [open $row_file w]
    puts $file [list $corner [file tail $lib] $output_min $output_max $check(setup) $check(hold)]
    close $file
    puts "report_model_ports: $row_file"
}

table {
    # Collect the rows
    set rows {}
    foreach corner $::env(VIEWS_CORNERS) {
        set row_file $out/logs/model_ports_$corner.txt
        if {![file exists $row_file]} {
            fail "no figures for $corner ($row_file is missing)"
        }
        set file [open $row_file]
        set row [string trim [read $file]]
        close $file
        if {[llength $row] != 6 || [lindex $row 0] ne $corner} {
            fail "$row_file does not hold one row for $corner"
        }
        lappend rows $row
    }

    # Write the table
    set table $out/model_ports.txt
    set layout {%-7s %-20s %-28s %-18s %-17s}
    set lines [list "Times in ps from the pclk edge at the block's pin, with 5.76 fF set on every ho_valid and ho_data port" ""]
    lappend lines [string trimright [format $layout Corner Model "ho_data, ho_valid to output" "ho_credit setup" "ho_credit hold"]]
    foreach row $rows {
        lassign $row corner model output_min output_max setup hold
        lappend lines [string trimright [format $layout $corner $model [format {%.1f to %.1f} $output_min $output_max] \
            [format %.1f $setup] [format %.1f $hold]]]
    }
    set file [open $table w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    puts "report_model_ports: $table"
}

default {
    fail "unknown step $step"
}
}
