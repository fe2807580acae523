# Threshold-voltage swaps on the routed database

# The LVT, RVT and SLVT cells of a function share one footprint and pin
# layout, so a swap changes no placement and no wire. The stage fixes the
# last setup misses by faster cells, the last hold misses by slower cells,
# the last slew misses by faster drivers and the last clock-pin slew misses
# at the typical corner by lighter dummy loads, and keeps every swap that
# leaves setup and hold met.
# PFE_SWAP_INPUT names the routed database that it starts from.
if {![info exists ::env(PFE_SWAP_INPUT)]} {
    set ::env(PFE_SWAP_INPUT) 5_3_fillcell.odb
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PFE_SWAP_INPUT) 5_1_grt.sdc
source $::env(PFE_ROOT)/flow/eco_extract.tcl
set_dont_use $::env(DONT_USE_CELLS)

pfe_extract $::env(RESULTS_DIR)/$::env(PFE_SWAP_INPUT) 5_4_swap_before
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
pfe_report before

# Step a master to the next threshold flavour
# Flavours from slow to fast are RVT, LVT and SLVT. A step of -1 slows the
# cell and +1 speeds it up.
proc pfe_flavour {inst step} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour]} {
        return ""
    }
    set index [expr {[lsearch {R L SL} $flavour] + $step}]
    if {$index < 0 || $index > 2} {
        return ""
    }
    set master [[ord::get_db] findMaster $base[lindex {R L SL} $index]]
    if {$master eq "NULL"} {
        return ""
    }
    # A barred family stays open to the cells already in it (the scan flops)
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$master getName]] && ![string match $pattern $name]} {
            return ""
        }
    }
    return $master
}

proc pfe_setup_met {} {
    return [expr {[worst_slack -max -corner slow] >= 0.0}]
}

proc pfe_hold_kept {} {
    return [expr {[pfe_setup_met] && min([worst_slack -min -corner fast], [worst_slack -min -corner slow]) >= $::pfe_hold_floor}]
}

# Swap one cell and keep the swap only if the check still holds
proc pfe_try_swap {inst step check} {
    set master [pfe_flavour $inst $step]
    if {$master eq ""} {
        return 0
    }
    set old [$inst getMaster]
    $inst swapMaster $master
    if {[eval $check]} {
        puts "eco: [$inst getName] [$old getName] to [$master getName]"
        return 1
    }
    $inst swapMaster $old
    return 0
}

proc pfe_driver_cell {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    return [list [sta::sta_to_db_inst [$driver instance]] $driver]
}

# Speed up the cells on each setup miss
# Each path at the slow corner with less than PFE_SWAP_SETUP_MARGIN_PS of
# slack (0 unless set) is walked from its endpoint back to its start, and
# each cell on it is tried one flavour faster until the endpoint reaches
# the margin. A swap stays only if it raises the endpoint's slack, leaves
# the worst slack no lower than the margin or its own value before, and
# leaves hold no worse than it was. Where setup is met this step does
# nothing.
if {![info exists ::env(PFE_SWAP_SETUP_MARGIN_PS)]} {
    set ::env(PFE_SWAP_SETUP_MARGIN_PS) 0
}
set ::pfe_setup_margin $::env(PFE_SWAP_SETUP_MARGIN_PS)
set ::pfe_hold_floor [expr {min(0.0, [worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
proc pfe_setup_gained {} {
    if {[get_property $::pfe_endpoint slack_max] <= $::pfe_endpoint_slack} {
        return 0
    }
    if {[worst_slack -max -corner slow] < min($::pfe_setup_margin, $::pfe_worst_setup)} {
        return 0
    }
    if {min([worst_slack -min -corner fast], [worst_slack -min -corner slow]) < $::pfe_hold_floor} {
        return 0
    }
    return 1
}
set swapped 0
for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $::pfe_setup_margin -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    set before $swapped

    # Read every path before the first swap
    # A swap updates the timing graph, which frees the path ends that
    # find_timing_paths returned, so only pins and instances are kept.
    set walks {}
    foreach path $paths {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend cells [sta::sta_to_db_inst [$pin instance]]
            }
        }
        lappend walks [list [get_property $path endpoint] [lreverse $cells]]
    }

    foreach walk $walks {
        lassign $walk ::pfe_endpoint cells
        foreach inst $cells {
            set ::pfe_endpoint_slack [get_property $::pfe_endpoint slack_max]
            if {$::pfe_endpoint_slack >= $::pfe_setup_margin} {
                break
            }
            set ::pfe_worst_setup [worst_slack -max -corner slow]
            incr swapped [pfe_try_swap $inst 1 pfe_setup_gained]
        }
    }
    if {$swapped == $before} {
        break
    }
}
puts "eco: $swapped cells swapped for setup"

# Slow the cells ahead of each hold miss
# Each endpoint at either corner with less than PFE_SWAP_HOLD_MARGIN_PS of
# hold slack (0 unless set) is followed back through its drivers, and each
# cell on the way is tried one flavour slower, until the endpoint reaches
# the margin with setup still met.
if {![info exists ::env(PFE_SWAP_HOLD_MARGIN_PS)]} {
    set ::env(PFE_SWAP_HOLD_MARGIN_PS) 0
}
set ::pfe_hold_margin $::env(PFE_SWAP_HOLD_MARGIN_PS)
set swapped 0
for {set round 0} {$round < 10} {incr round} {
    set ends {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::pfe_hold_margin -group_path_count 200 -endpoint_path_count 1] {
            lappend ends [get_property $path endpoint]
        }
    }
    if {![llength $ends]} {
        break
    }
    foreach endpoint [lsort -unique $ends] {
        set pin $endpoint
        for {set depth 0} {$depth < 12} {incr depth} {
            set found [pfe_driver_cell $pin]
            if {$found eq ""} {
                break
            }
            lassign $found inst driver
            incr swapped [pfe_try_swap $inst -1 pfe_setup_met]
            if {[get_property $endpoint slack_min] >= $::pfe_hold_margin} {
                break
            }
            set inputs [get_pins -of_objects [$driver instance] -filter "direction == input"]
            if {[llength $inputs] != 1} {
                break
            }
            set pin $inputs
        }

        # Try the capturing cell in both directions
        # Where the launching flop also starts setup-critical paths, the
        # capturing flop's own hold time is what can still move.
        set inst [sta::sta_to_db_inst [$endpoint instance]]
        foreach step {1 -1} {
            set before [get_property $endpoint slack_min]
            if {$before >= $::pfe_hold_margin} {
                break
            }
            set master [pfe_flavour $inst $step]
            if {$master eq ""} {
                continue
            }
            set old [$inst getMaster]
            $inst swapMaster $master
            if {[pfe_setup_met] && [get_property $endpoint slack_min] > $before} {
                puts "eco: [$inst getName] [$old getName] to [$master getName]"
                incr swapped
            } else {
                $inst swapMaster $old
            }
        }
    }
}
puts "eco: $swapped cells swapped for hold"

# Speed up the drivers of slew misses
# A faster driver may shorten a hold path, so hold may not fall below
# where the swaps above left it.
set ::pfe_hold_floor [expr {min($::pfe_hold_margin, [worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set pins {}
foreach {- name} [regexp -all -inline -line {^(\S+)\s+\d+\.\d+\s+\d+\.\d+\s+-\d+\.\d+\s+\(VIOLATED\)} $report] {
    lappend pins $name
}
set swapped 0
foreach name [lsort -unique $pins] {
    set found [pfe_driver_cell [get_pins $name]]
    if {$found eq ""} {
        continue
    }
    set inst [lindex $found 0]
    while {[pfe_try_swap $inst 1 pfe_hold_kept]} {
        incr swapped
    }
}
puts "eco: [llength [lsort -unique $pins]] slew pins, $swapped drivers swapped"

# Bring the clock-pin slew under sign-off's bar at the typical corner
# A session of its own reads the typical libraries, the swapped database
# and the extraction (a swap moves no wire), and lists the clock pins over
# sign-off's bar (pfe_clock_pins_tt in flow/eco_extract.tcl). On the clock
# net of each, the tree's dummy loads, which drive nothing, step to the
# flavour with the least input capacitance, and the driver steps to a
# faster one, while setup stays met and hold stays where the swaps above
# left it.
set ::pfe_hold_floor [expr {min($::pfe_hold_margin, [worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
set swapped 0
for {set round 0} {$round < 4} {incr round} {
    set over [pfe_clock_pins_tt 5_4_swap_before "round $round"]
    if {![llength $over]} {
        break
    }
    set before $swapped
    set nets {}
    foreach name $over {
        dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
    foreach name [dict keys $nets] {
        set net [get_nets $name]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                }
            }
            if {$loads == 0} {
                while {[pfe_try_swap $inst -1 pfe_hold_kept]} {
                    incr swapped
                }
            }
        }
        set found [pfe_driver_cell [lindex [get_pins -of_objects $net -filter "direction == input"] 0]]
        if {$found ne ""} {
            while {[pfe_try_swap [lindex $found 0] 1 pfe_hold_kept]} {
                incr swapped
            }
        }
    }
    if {$swapped == $before} {
        break
    }
}
puts "eco: $swapped cells swapped for clock-pin slew at TT"
pfe_report swapped

orfs_write_db $::env(RESULTS_DIR)/5_4_swap.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_swap.sdc

# Judge the result on its own extraction
pfe_extract $::env(RESULTS_DIR)/5_4_swap.odb 5_4_swap_after
pfe_report after
