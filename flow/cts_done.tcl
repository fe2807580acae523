# Clock tree completion

# Connect each OCC gate straight to its clock pin
# The builder gives the raw clock net a root buffer and a second level
# ahead of the OCC gate, 41 ps at SS in run route_r3, although the gate is
# placed beside the pin. The gate's clock pin is joined to the port's net
# and the buffers that then drive nothing are removed.
set block [ord::get_db_block]

proc pfe_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pfe_remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set buffer [pfe_driver $net]
        if {$buffer eq "" || ![string match "BUF*" [[$buffer getMaster] getName]]} {
            return
        }
        set input [[$buffer findITerm A] getNet]
        puts "cts_done: removed [$buffer getName]"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

foreach clock {pclk lclk} {
    set port_net [[$block findBTerm $clock] getNet]
    foreach inst [$block getInsts] {
        if {[string first "u_${clock}_occ." [$inst getName]] != 0 || ![string match "ICG*" [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq $port_net} {
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $port_net
        pfe_remove_unloaded $net
        puts "cts_done: [$inst getName] on the $clock pin"
    }
}

# Shorten the trunk below each OCC multiplexer
# The register tree's root hung below one more buffer of fanout one, 20 to
# 30 ps at SS in run route_r3, which the gated subtrees did not have. The
# long-wire repeater between the multiplexer and the roots stays where
# repair put it: moved beside the multiplexer (run cts6), it left 90 um of
# unbuffered trunk that took 72 ps at SS on placement estimates.
foreach clock {pclk lclk} {
    foreach inst [$block getInsts] {
        if {[string first "u_${clock}_occ.u_mux" [$inst getName]] != 0} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] == 1 && [string match "wire*" [[lindex $loads 0] getName]]} {
            set output [[[lindex $loads 0] findITerm Y] getNet]
        }

        # Bypass trunk buffers that drive a single buffer
        # The builder's delay buffers balance subtrees and stay.
        foreach iterm [$output getITerms] {
            set buffer [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match "BUF*" [[$buffer getMaster] getName]]
                || [string match "delaybuf_*" [$buffer getName]]} {
                continue
            }
            set next_net [[$buffer findITerm Y] getNet]
            set next_loads {}
            foreach load [$next_net getITerms] {
                if {[$load isInputSignal]} { lappend next_loads $load }
            }
            if {[llength $next_loads] != 1 || ![string match "BUF*" [[[[lindex $next_loads 0] getInst] getMaster] getName]]} {
                continue
            }
            set load [lindex $next_loads 0]
            $load disconnect
            $load connect $output
            puts "cts_done: bypassed [$buffer getName]"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $next_net
        }
    }
}

# Split wide leaves
# Sink clusters of up to 40 flops within 70 um keep the tree one level
# shallower, but a leaf's routed wire then took 33 ps to its farthest flop
# at TT in run route_r3 and the clock pins reached 122 ps of slew against
# 60. Smaller clusters (30 within 45 um, run cts5) added levels to the
# gated subtrees and spread pclk over 120 ps. So each leaf whose flops
# span more than 24 um is split at the median of its longer side into two
# leaves of the same buffer, side by side on the same input net, which
# keeps the level count and shortens each wire.
source $::env(PFE_ROOT)/flow/split_sinks.tcl
set ::pfe_split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set ::pfe_split_count 0

# Split one leaf when its flops span more than the limit
proc pfe_split_leaf {inst limit min_sinks} {
    set block [ord::get_db_block]
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    if {[llength $sinks] < $min_sinks} {
        return 0
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $limit * [$block getDbUnitsPerMicron]} {
        return 0
    }
    set buffer [odb::dbInst_create $block $::pfe_split_master "clkbuf_split_$::pfe_split_count"]
    set split_net [odb::dbNet_create $block "clknet_split_$::pfe_split_count"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    pfe_split_sinks $sinks $inst $buffer $split_net
    incr ::pfe_split_count
    return 1
}

foreach inst [$block getInsts] {
    if {[string match "clkbuf_leaf_*" [$inst getName]]} {
        pfe_split_leaf $inst 24 8
    }
}
puts "cts_done: $::pfe_split_count leaves split"

# Split the halves that are still wide
# The builder leaves some gated leaves of the request store over 100 um
# wide, and one split left a leaf of 20 flops over 69 by 29 um in run
# reset_r1, whose clock pins read up to 133.4 ps of slew at TT. Splitting
# every leaf down to 24 um (run cts8) put 436 more buffers on the nets
# above the leaves and made the latest pclk sink 26.6 ps later. So only
# the halves that still span more than 48 um, twice the first limit, are
# split again, until none does: about 60 leaves on that placement.
set first_splits $::pfe_split_count
for {set round 0} {$round < 4} {incr round} {
    set before $::pfe_split_count
    foreach inst [$block getInsts] {
        if {[string match "clkbuf_leaf_*" [$inst getName]] || [string match "clkbuf_split_*" [$inst getName]]} {
            pfe_split_leaf $inst 48 4
        }
    }
    if {$::pfe_split_count == $before} {
        break
    }
}
puts "cts_done: [expr {$::pfe_split_count - $first_splits}] wide halves split again"

# Hang each SRAM clock pin beside the nearest register leaf
# A leaf is a buffer output that drives flop clock pins and traces back
# through the tree's buffers to the SRAM's original clock net.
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
# the SRAM pin over the leaf's distance. Fed one level higher (run cts5),
# the SRAM arrivals spread over 105 ps at SS. Beside the leaf buffer, the
# buffers of run reset_r1 drove up to 51 um of wire, and four SRAM clock
# pins read 65.8 to 80.2 ps of slew at TT. A wire's delay and slew grow
# with the square of its length, so the buffer now stands halfway between
# the leaf buffer and the SRAM pin: the leaf's input net and the SRAM
# buffer each drive half of the distance.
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
    # Halfway to the SRAM pin; legalized with the repair buffers
    lassign [$leaf_driver getLocation] x y
    $buffer setLocation [expr {($x + [$pin_box xCenter]) / 2}] [expr {($y + [$pin_box yCenter]) / 2}]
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

# Bring the OCC's own flops back to the tree's mean arrival
# The builder balanced the OCC's own flops, on the raw clock, against a
# tree that still had the buffers ahead of the OCC gate, so their delay
# chain is now too long. Delay buffers are taken out while the flops
# arrive more than half a buffer after the mean of the tree's sinks at SS.
proc pfe_rise_arrival {pin clock} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
            set value [expr {[$path arrival] * 1e12}]
            if {$arrival eq "" || $value > $arrival} { set arrival $value }
        }
    }
    $paths finish
    return $arrival
}

proc pfe_occ_balance {clock} {
    set block [ord::get_db_block]
    set occ_pins {}
    set tree_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match "ICG*" [get_property [$pin instance] ref_name]]} {
            continue
        }
        if {[string first "u_${clock}_occ." $name] == 0} {
            lappend occ_pins $pin
        } else {
            lappend tree_pins $pin
        }
    }
    # Every tenth sink gives the mean
    set sampled {}
    for {set index 0} {$index < [llength $tree_pins]} {incr index 10} {
        lappend sampled [lindex $tree_pins $index]
    }
    for {set round 0} {$round < 40} {incr round} {
        sta::find_timing
        set sum 0.0
        set count 0
        foreach pin $sampled {
            set arrival [pfe_rise_arrival $pin $clock]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        set occ_arrival [pfe_rise_arrival [lindex $occ_pins 0] $clock]
        if {$count == 0 || $occ_arrival eq ""} {
            error "cts_done: no $clock arrivals at the tree or the OCC flops"
        }
        set mean [expr {$sum / $count}]
        puts "cts_done: $clock tree mean [format %.1f $mean] ps over $count sinks, OCC flops [format %.1f $occ_arrival] ps"
        if {$occ_arrival - $mean < 8.0} {
            return
        }
        # Take the first delay buffer on the flops' own clock path
        set delay_buffer ""
        set inst [sta::sta_to_db_inst [[lindex $occ_pins 0] instance]]
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
            set driver [pfe_driver $net]
            if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
                break
            }
            if {[string match "delaybuf_*" [$driver getName]]} {
                set delay_buffer $driver
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$delay_buffer eq ""} {
            return
        }
        set input [[$delay_buffer findITerm A] getNet]
        set output [[$delay_buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        puts "cts_done: removed [$delay_buffer getName]"
        odb::dbInst_destroy $delay_buffer
        odb::dbNet_destroy $output
        estimate_parasitics -placement
    }
}

# Split the wide nets above the leaves and trim late delay buffers
source $::env(PFE_ROOT)/flow/cts_branches.tcl
foreach clock {pclk lclk} {
    pfe_split_branches 100 8 $clock 15.0 20.0
}
global_connect
foreach clock {pclk lclk} {
    pfe_trim_delay_buffers $clock 2.0
}

foreach clock {pclk lclk} {
    pfe_occ_balance $clock
}

# Report the trees before repair
foreach clock {pclk lclk} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match "ICG*" [get_property [$pin instance] ref_name]]} {
            continue
        }
        set arrival [pfe_rise_arrival $pin $clock]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    set arrivals [lsort -real $arrivals]
    puts "cts_done: $clock at SS on placement estimates, [llength $arrivals] sinks from [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps"
}

# Report slack before repair
foreach corner {slow fast} {
    puts "cts_done: before repair, $corner setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
puts "cts_done: before repair, [sta::endpoint_violation_count min] hold endpoints below zero"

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
