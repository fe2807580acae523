# Routed-database ECO
#
# Repairs what the routed parasitics show and the global-route estimates
# did not: slew, setup, and hold at both corners under the flow's
# constraints. New and resized cells are legalized with the rest of the
# layout locked, the nets whose pins changed or moved get new global
# routes, and the design is routed again in detail from the guides.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Extract the routed wires and read them into both corners
# The kit's extraction rules hold one corner, so one SPEF serves both.
define_process_corner -ext_model_index 0 X
proc pfe_extract {tag} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc pfe_report {tag} {
    foreach corner {slow fast} {
        puts "eco: $tag, $corner setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
    }
    report_tns -digits 1
    puts "eco: $tag, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

pfe_extract before
# The port budgets follow the routed tree
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
pfe_report before

# Take the fillers out, then keep what is there: each cell's master and
# place, and each net's pins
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

global_route -start_incremental

# Slew and capacitance first, then setup, then hold
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
pfe_report repaired

# Legalize only new and resized cells
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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

# Remove the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pfe_net_pins $net])} {
        dict set touched $name $net
    }
}
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
# The router takes every net that has a guide as unrouted and lays its
# wires over any that are left, which gave 4.8 million violations on a
# first pass when only the touched nets lost their wires. So every signal
# wire goes, the touched nets get new guides, and the rest keep theirs.
set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: $added cells added, $changed resized or moved, $removed removed, [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental

# Route again from the guides
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Judge the result on its own extraction
pfe_extract after
pfe_report after

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
