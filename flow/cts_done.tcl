# Clock tree completion

# Hang each SRAM clock pin beside the nearest register leaf
# A leaf is a buffer output that drives flop clock pins and traces back
# through the tree's buffers to the SRAM's original clock net.
set block [ord::get_db_block]

proc pfe_tree_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0} {
        lappend leaves [list $net [$inst getLocation] [pfe_tree_root $net]]
    }
}
puts "cts_done: [llength $leaves] register leaves"

# Each SRAM clock pin gets a buffer of its own beside the nearest leaf
# buffer, driven from the leaf's input net. Hung on the leaf itself, two
# SRAM clock pins loaded a leaf to 115 fF and arrived 40 to 60 ps after its
# flops at SS. A BUFx12 beside the SRAM pin, at the end of a 100 um branch
# of the leaf's input net, took 87 ps and arrived 50 ps after the flops. A
# BUFx16f beside the leaf buffer shares the leaf's input wire and drives
# the SRAM pin over the leaf's distance.
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set sram_count 0
foreach {name root} $::pfe_sram_clocks {
    set macro [$block findInst $name]
    set clock_pin [$macro findITerm clk]
    set pin_box [$clock_pin getBBox]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net location leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        set distance [expr {abs([lindex $location 0] - [$pin_box xCenter]) + abs([lindex $location 1] - [$pin_box yCenter])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_done: no leaf of $root found for $name"
    }
    set leaf_driver ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    set parent [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer "sram_clkbuf_$sram_count"]
    set net [odb::dbNet_create $block "sram_clknet_$sram_count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    # Beside the leaf buffer; legalized with the repair buffers
    lassign [$leaf_driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts_done: $name on its own buffer from [$parent getName], leaf [$best getName] [expr {$best_distance / 1000.0}] um away"
    incr sram_count
}
global_connect

# Read the constraints again with the tree in place
# The port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
estimate_parasitics -placement

# Report slack before repair
foreach corner {slow fast} {
    puts "cts_done: before repair, $corner setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
}

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Release the OCC cells
# Later repair resizes cells inside the OCCs, and a locked cell that grows
# fails the placement check at global route (DPL-0033).
foreach inst [$block getInsts] {
    if {[regexp {^u_[lp]clk_occ\.} [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Report slack after repair
foreach corner {slow fast} {
    puts "cts_done: after repair, $corner setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_tns
