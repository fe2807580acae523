# Clock tree preparation

# Place each OCC beside its clock pin
# Global placement pulled the lclk OCC to the south edge beside the tclk pin,
# 250 um of wire away from lclk, and the tree builder moves the OCC
# multiplexer toward the sinks, which leaves the x1 gate driving that wire.
# The cells are stacked beside the pin, legalized and locked, so that the
# trunk starts at the OCC and is driven by tree buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset 4000
set occ_cells {}
foreach {clock prefix} {lclk u_lclk_occ. pclk u_pclk_occ.} {
    set pin_box [[$block findBTerm $clock] getBBox]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, [$pin_box xCenter]))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, [$pin_box yCenter]))}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            $inst setLocation $x $y
            lappend occ_cells $inst
            incr moved
        }
    }
    puts "cts_setup: $moved cells of the $clock OCC placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Strengthen the clock gates
# The RTL instantiates the x1 RVT gate. In the OCCs it took 90 to 170 ps at
# SS to drive the multiplexer, and the request store's slot gates and the
# beat FIFO's entry gates each drive a subtree of 160 to 329 flops, the
# slowest branch of the first layout, which the tree builder matched by
# delay buffers ahead of every other register. The x4 SLVT gate has the
# same pins and function.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]] && [$inst getMaster] ne $strong_gate} {
        $inst swapMaster $strong_gate
        incr swapped
    }
}
puts "cts_setup: $swapped clock gates swapped to ICGx4_ASAP7_75t_SL"

# Clone each slot clock gate beside its flops
# Each request-store slot gate drives 329 flops spread over the whole
# core, so the builder gave it a root, one or two branch levels and long
# leaves below the gate (run clean_r3: 21.9 ps root, 46.5 ps branch, 97.8 ps
# leaf), and matched every other register to it with delay buffers. The
# gate's flops are split at the median of their longer side, each half on a
# copy of the gate at its centre, until no gate drives more than
# PFE_GATE_SINKS flops. Each copy then stands beside its flops at the depth
# of a leaf, with the same clock, enable and test enable. Without
# PFE_GATE_SINKS the gates stay whole.
source $::env(PFE_ROOT)/flow/split_sinks.tcl
set ::pfe_gate_clones 0
proc pfe_clone_gate {gate limit} {
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    if {[llength $sinks] <= $limit} {
        return
    }
    set name "[$gate getName]_clone[incr ::pfe_gate_clones]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_gclk]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    pfe_split_sinks $sinks $gate $copy $copy_net
    pfe_clone_gate $gate $limit
    pfe_clone_gate $copy $limit
}
if {[info exists ::env(PFE_GATE_SINKS)]} {
    foreach inst [$block getInsts] {
        if {[string match "*u_request_store.g_slot*u_clock_gate*" [$inst getName]] && [string match "ICG*" [[$inst getMaster] getName]]} {
            pfe_clone_gate $inst $::env(PFE_GATE_SINKS)
        }
    }
    puts "cts_setup: $::pfe_gate_clones slot clock gate copies"
}

# Legalize and lock the OCCs for the tree builder
detailed_placement
foreach inst $occ_cells {
    $inst setPlacementStatus LOCKED
}

# Estimate clock wires on M5
# The platform's clock wire resistance of 51 ohm/mm is about 2.6 times M5's,
# which makes the tree builder add buffers that the routed tree does not need.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder puts macros on a separate macro tree that reaches them well
# ahead of the flops, so the pins are reconnected to register leaves after it.
set ::pfe_sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    lappend ::pfe_sram_clocks [$inst getName] [[$clock_pin getNet] getName]
    $clock_pin disconnect
}
puts "cts_setup: [expr {[llength $::pfe_sram_clocks] / 2}] SRAM clock pins taken off the tree"
