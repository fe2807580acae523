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
