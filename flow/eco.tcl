# Routed-database ECO
# With PFE_ECO_REPAIR = 0 the stage repairs nothing and only routes again
# the nets beside the route stage's markers, with PFE_ECO_REPAIR = clock it
# only moves clock pins over the typical corner's bar to a nearer leaf, and
# with PFE_ECO_REPAIR = design it repairs slew and capacitance only.
# PFE_ECO_INPUT and PFE_ECO_STEM name the database that it starts from and
# the stem of what it writes. The clock and design modes write a verdict
# file, ${stem}_verdict.txt, that reads keep only when the extracted result
# is no worse than the input (see the end of the script), and the make
# targets take the result on only then.

if {![info exists ::env(PFE_ECO_REPAIR)]} {
    set ::env(PFE_ECO_REPAIR) 1
}
if {![info exists ::env(PFE_ECO_INPUT)]} {
    set ::env(PFE_ECO_INPUT) 5_3_fillcell.odb
}
if {![info exists ::env(PFE_ECO_STEM)]} {
    set ::env(PFE_ECO_STEM) 5_4_eco
}
set stem $::env(PFE_ECO_STEM)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PFE_ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]

source $::env(PFE_ROOT)/flow/eco_extract.tcl
source $::env(PFE_ROOT)/flow/split_sinks.tcl

pfe_extract $::env(RESULTS_DIR)/$::env(PFE_ECO_INPUT) ${stem}_before
# The port budgets follow the routed tree
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
pfe_report before
set pfe_before [pfe_figures]

# Record each cell's master and place, and each net's pins
remove_fillers
proc pfe_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [pfe_net_pins $net]
    }
}

# Set routing layers and capacity as global route did
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
global_route -start_incremental

if {$::env(PFE_ECO_REPAIR) eq "clock"} {
    # Move each clock pin over the typical corner's bar to a nearer leaf
    # A leaf that a split left with a few flip-flops far apart cannot be
    # helped by a swap: in run reset_r2 one request-store flip-flop hung
    # 57 um from its leaf buffer, on a leaf of two flip-flops 77 um apart,
    # and read 77.9 ps at TT against 60. Its clock pin moves to the output
    # of the nearest leaf buffer on the same input net, which is a buffer of
    # the same level under the same clock gate, so the pin keeps its place
    # in the tree. Both nets are then routed again with the changed ones.
    proc pfe_distance {inst x y} {
        lassign [$inst getLocation] bx by
        return [expr {abs($bx - $x) + abs($by - $y)}]
    }
    set moved 0
    set over [pfe_clock_pins_tt ${stem}_before "before"]
    foreach name $over {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            puts "eco: $name is an SRAM clock pin, not moved"
            continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
            puts "eco: $name has no buffer as its clock driver, not moved"
            continue
        }
        lassign [$inst getLocation] x y
        set best $driver
        set best_distance [pfe_distance $driver $x $y]
        foreach sibling [[[$driver findITerm A] getNet] getITerms] {
            set buffer [$sibling getInst]
            if {![$sibling isInputSignal] || ![string match "BUF*" [[$buffer getMaster] getName]]} {
                continue
            }
            set output [[$buffer findITerm Y] getNet]
            set flops 0
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} { incr flops }
            }
            if {$flops > 0 && [pfe_distance $buffer $x $y] < $best_distance} {
                set best $buffer
                set best_distance [pfe_distance $buffer $x $y]
            }
        }
        if {$best eq $driver} {
            puts "eco: $name has no nearer leaf, not moved"
            continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        puts "eco: $name moved from [$driver getName], [expr {[pfe_distance $driver $x $y] / 1000.0}] um away, to [$best getName], [expr {$best_distance / 1000.0}] um away"
        incr moved
    }
    puts "eco: $moved clock pins moved to a nearer leaf"
    dict set pfe_before clock_pins [llength $over]
    if {$moved == 0} {
        pfe_verdict unchanged "no clock pin moved"
        exit
    }
}

if {$::env(PFE_ECO_REPAIR) ni {0 clock}} {
    # Repair slew and capacitance, then setup, then hold
    # A net that the repair changes loses its extracted parasitics, and without
    # a source for new ones it is timed on wire-load models (EST-0027), which
    # made the moves look better than they were: setup read 10.2 ps after repair
    # and -83.7 ps once routed. So changed nets are estimated from their
    # placement (their global routes can miss a pin, RSZ-0074), and every
    # other net keeps its extraction.
    est::set_parasitics_src placement
    set_dont_use $::env(DONT_USE_CELLS)

    # Split the loads of each net over the slew limit with a copy of its driver
    # In run reset_r2 twelve pins over 0.32 ns at SS sat on one net of 47
    # loads over 41 by 32 um, driven by a BUFx10. The repair put a long-wire
    # buffer beside the driver, which left the wire as long, and once routed
    # the pins read up to 338 ps and setup fell to -15.0 ps. Where the wire,
    # not the driver, sets the slew, each of at least 8 loads is split at the
    # median of its longer side, a copy of the driver on the same inputs
    # takes the far half, and each driver stands at the centre of its own
    # loads, as the clock tree's leaves are split. The path keeps its depth.
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set slew_nets {}
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+\d+\.\d+\s+\d+\.\d+\s+-\d+\.\d+\s+\(VIOLATED\)} $report] {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set slew_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    set cloned 0
    dict for {name net} $slew_nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {$driver eq "" || [llength $loads] < 8 || [llength [$net getBTerms]] > 0} {
            puts "eco: $name not split, [llength $loads] loads"
            continue
        }
        set original [$driver getInst]
        set outputs 0
        foreach iterm [$original getITerms] {
            if {[$iterm isOutputSignal]} { incr outputs }
        }
        if {$outputs != 1} {
            puts "eco: $name not split, its driver has $outputs outputs"
            continue
        }
        set clone [odb::dbInst_create $block [$original getMaster] "eco_split_$cloned"]
        set clone_net [odb::dbNet_create $block "eco_split_net_$cloned"]
        foreach iterm [$original getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$iterm isInputSignal]} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect $pin_net
            }
        }
        [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
        set moved_loads [pfe_split_sinks $loads $original $clone $clone_net]
        puts "eco: $name split, [llength $loads] loads, $moved_loads to [$clone getName] ([[$original getMaster] getName])"
        incr cloned
    }
    puts "eco: $cloned nets split"
    global_connect

    repair_design_helper

    # Keep 10 ps of setup for the detailed wires of the changed nets
    if {$::env(PFE_ECO_REPAIR) ne "design"} {
        set ::env(SETUP_SLACK_MARGIN) 10
        repair_timing_helper -setup
        repair_timing_helper -hold
    }
    pfe_report repaired

    # Legalize only new, resized and moved cells
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Count changed cells and collect their nets
set added 0
set changed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# Collect nets whose pins changed
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pfe_net_pins $net])} {
        dict set touched $name $net
    }
}

# Add the nets that the route stage left with violations
# Its last markers name the nets beside them, and those nets are routed
# again with the changed ones.
if {![info exists ::env(PFE_ECO_MARKERS)]} {
    set ::env(PFE_ECO_MARKERS) 5_route_drc.rpt
}
set route_report $::env(REPORTS_DIR)/$::env(PFE_ECO_MARKERS)
if {![file exists $route_report]} {
    error "eco: $route_report is missing"
}
set file [open $route_report]
set marked 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name]} {
            dict set touched $name $net
            incr marked
        }
    }
}
close $file
puts "eco: $marked nets beside the route stage's markers"

# Add the nets at pins that an earlier try of this stage found without
# access points
set access_nets $::env(RESULTS_DIR)/${stem}_access_nets.txt
if {[file exists $access_nets]} {
    set file [open $access_nets]
    foreach name [lsort -unique [split [string trim [read $file]] \n]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of $access_nets is missing"
        }
        dict set touched $name $net
        puts "eco: $name routed again for a pin without access point"
    }
    close $file
}
set file [open $route_report]
set pfe_markers [regexp -all -line {^violation type} [read $file]]
close $file

# Remove the touched nets' wires and route them globally
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Keep guides only on the nets to be routed
# The routed database still holds the first global route's guides on every
# net (1,175,365 on the route_r3 layout), and the detailed router routes
# every net that has a guide. So every net that keeps its wires loses its
# guides. The router can still move such a net's wires to clear a new one.
proc pfe_keep_unrouted_guides {} {
    set unrouted 0
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
        } elseif {[llength [$net getGuides]] > 0} {
            incr unrouted
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unguided
        }
    }
    puts "eco: $unrouted nets to route, $unguided without wires or guides"
    return $unrouted
}
set rerouted [pfe_keep_unrouted_guides]

# Route in detail, and name the nets at pins without access points
# The router can stop with DRT-1231 on a pin of a net that no change
# touched (run clean_r4, the SE pin of a request flop, after a clock pin
# moved between two leaves). By then it has taken every wire out of the
# database, so the session cannot go on. The nets at the pins that it
# names are written to ${stem}_access_nets.txt, and the make target runs
# the stage again, which routes those nets with the changed ones.
proc pfe_detailed_route {route_args nets_file} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
        error $message
    }
    set file [open $nets_file a]
    foreach {- name} $pins {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            close $file
            error "eco: no instance for pin $name"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        puts "eco: [$net getName] to be routed again for pin $name"
        puts $file [$net getName]
    }
    close $file
    error "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, nets listed in $nets_file"
}

puts "eco: $added cells added, $changed resized or moved, $removed removed, [dict size $touched] nets touched"

# Leave the routing as it was when no net changed
set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
if {[dict size $touched] == 0} {
    close [open $drc_report w]
    puts "eco: no net changed, no routing"
} else {
    # Route the touched nets in detail
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_args -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    pfe_detailed_route $route_args $access_nets

    # Repair antennas as the route stage does
    set antenna_rounds 0
    while {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        incr rerouted [pfe_keep_unrouted_guides]
        pfe_detailed_route $route_args $access_nets
        incr antenna_rounds
    }
    check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
    if {![design_is_routed -verbose]} {
        error "eco: the design has unrouted nets"
    }
    set drc_file [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
    puts "eco: $rerouted nets routed, $violations routing violations, $antenna_rounds antenna rounds"
}

# Fill again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$stem.odb
orfs_write_sdc $::env(RESULTS_DIR)/$stem.sdc

# Judge the result on its own extraction
pfe_extract $::env(RESULTS_DIR)/$stem.odb ${stem}_after
pfe_report after

# Keep the result only where it is no worse
# In run reset_r2 the slew repair buffered a net of 44 loads on its
# placement estimate, and once routed the new net's pins read up to 338 ps
# at SS and setup fell from +5.8 to -15.0 ps. So a clock or design ECO is
# kept only when setup at SS and hold at both corners stay at zero or
# above, or no lower than before where they were below, the slew
# violations are no more than before, the route adds no violation, and a
# clock ECO leaves fewer clock pins over the bar at TT.
if {$::env(PFE_ECO_REPAIR) in {clock design}} {
    set pfe_after [pfe_figures]
    set reasons {}
    foreach {key label} {setup "setup at SS" hold "hold"} {
        set floor [expr {min(0.0, [dict get $pfe_before $key])}]
        if {[dict get $pfe_after $key] < $floor} {
            lappend reasons "$label [format %.1f [dict get $pfe_after $key]] ps below [format %.1f $floor] ps"
        }
    }
    if {[dict get $pfe_after slew] > [dict get $pfe_before slew]} {
        lappend reasons "[dict get $pfe_after slew] slew violations against [dict get $pfe_before slew]"
    }
    if {[info exists violations] && $violations > $pfe_markers} {
        lappend reasons "$violations routing violations against $pfe_markers"
    }
    if {$::env(PFE_ECO_REPAIR) eq "clock"} {
        set clock_pins [llength [pfe_clock_pins_tt ${stem}_after "after"]]
        if {$clock_pins >= [dict get $pfe_before clock_pins]} {
            lappend reasons "$clock_pins clock pins over the bar at TT against [dict get $pfe_before clock_pins]"
        }
    }
    if {[llength $reasons]} {
        pfe_verdict reject [join $reasons "; "]
    } else {
        pfe_verdict keep "no figure worse"
    }
}
