# Global route preparation

# Read the constraints again on the built tree
# The port budgets are taken from the mean clock arrival, so the parasitics
# are estimated before the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)

# Buffer the scan ports
# Scan stitching joins scan_en, scan_in and scan_out to the logic after the
# flow has buffered the ports, so each of them gets its own port buffer
# here, beside its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(scan_en|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 2 * $dbu, [$box xCenter])) / double($dbu)}]
    set y [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 2 * $dbu, [$box yCenter])) / double($dbu)}]
    set name [regsub -all {[][]} [$bterm getName] _]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
            -location [list $x $y] -buffer_name port_buffer_$name -net_name port_net_$name
    } else {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer_$name -net_name port_net_$name
    }
    incr port_buffers
}
puts "global_route_setup: $port_buffers scan ports buffered"
detailed_placement
global_connect

# Close the slot at the inner corner of the L
# The candidate queue SRAM of the corner slot ends 0.12 um west of the
# notch's keep-out and 0.22 um below it, so on the layers that the SRAM
# blocks a diagonal slot joins the cell-free strip east of the SRAM to the
# halo above it. No legal wire fits through it, but global route counted
# its tracks, and in run reset_r1 the detailed router left its last
# spacing markers there on the ho_data wires that it sent through it
# (runs/reset_r1.rst). The slot and the top 1 um of the strip below it are
# blocked on the SRAM's blocked layers, so those wires climb over the SRAM
# on M5 and above. The strip holds no cells.
set notch_keepout ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [[$block getDieArea] xMax]
        && [$box yMax] == [[$block getDieArea] yMax]} {
        set notch_keepout $box
    }
}
if {$notch_keepout eq ""} {
    error "global_route_setup: no notch keep-out on M1"
}
set corner_x [$notch_keepout xMin]
set corner_y [$notch_keepout yMin]
set corner_blocks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {abs([$box xMax] - $corner_x) > $dbu || abs([$box yMax] - $corner_y) > $dbu} {
        continue
    }
    set layers {}
    foreach shape [[$inst getMaster] getObstructions] {
        lappend layers [$shape getTechLayer]
    }
    foreach layer [lsort -unique $layers] {
        odb::dbObstruction_create $block $layer \
            [expr {[$box xMax] - round(0.2 * $dbu)}] [expr {[$box yMax] - $dbu}] \
            [expr {$corner_x + round(0.4 * $dbu)}] [expr {$corner_y + round(0.2 * $dbu)}]
        incr corner_blocks
    }
    puts "global_route_setup: corner slot beside [$inst getName] blocked on [llength [lsort -unique $layers]] layers"
}
if {$corner_blocks == 0} {
    error "global_route_setup: no SRAM ends at the notch's inner corner"
}

# Set routing layers and capacity
# M2 and M3 carry the cell pins and the SRAM pin escapes, so they keep more
# room for the detailed router than the stock 0.25. The upper layers give
# up less, which the crossbar's long buses need.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

# Repair margins
# Routed wires slowed the failing setup paths of run route_r3 by 33 ps on
# average and 63 ps at the 95th percentile beyond the global-route
# estimate, and lengthened slews by up to 1.33 times with 1.25 times the
# wire capacitance (runs/estimate_error.rst). Repair on the estimates
# therefore aims 65 ps past zero slack, 25% below the slew limit and 20%
# below the capacitance limit.
set ::env(SETUP_SLACK_MARGIN) 65
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 20
