# Scan chain stitch

source $::env(PFE_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
lassign [pfe_scan_flops $block] trees skipped

proc pfe_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group synchronizer stages
# Each kept synchronizer wrapper is one unit, first stage leading, so that
# a chain never leaves a first stage for anything but the next stage.
proc pfe_units {insts} {
    set groups {}
    foreach inst $insts {
        set name [$inst getName]
        set slash [string last / $name]
        set key [expr {$slash < 0 ? $name : [string range $name 0 [expr {$slash - 1}]]}]
        dict lappend groups $key $inst
    }
    set units {}
    dict for {key members} $groups {
        if {[llength $members] > 1} {
            set members [pfe_stage_order $members]
        }
        lappend units [list [pfe_location [lindex $members 0]] $members]
    }
    return $units
}

# Order stages by the D connections between them, looking three cells
# back because a stage with a reset has logic in front of its D pin
proc pfe_stage_order {members} {
    set previous {}
    foreach inst $members {
        set frontier [list [[pfe_input_iterm $inst D] getNet]]
        for {set hop 0} {$hop < 3} {incr hop} {
            set next_frontier {}
            foreach net $frontier {
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set driver [$iterm getInst]
                    if {$driver in $members} {
                        dict set previous $inst $driver
                    } elseif {![pfe_is_flop [$driver getMaster]]} {
                        foreach input [$driver getITerms] {
                            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next_frontier [$input getNet] }
                        }
                    }
                }
            }
            if {[dict exists $previous $inst]} break
            set frontier $next_frontier
        }
    }
    set first {}
    foreach inst $members {
        if {![dict exists $previous $inst]} { lappend first $inst }
    }
    if {[llength $first] != 1} {
        utl::error FLW 921 "synchronizer [[lindex $members 0] getName] has no single first stage"
    }
    set order $first
    while {[llength $order] < [llength $members]} {
        set next ""
        dict for {inst driver} $previous {
            if {$driver eq [lindex $order end]} { set next $inst }
        }
        if {$next eq ""} { utl::error FLW 922 "synchronizer [[lindex $members 0] getName] is not a chain" }
        lappend order $next
    }
    return $order
}

proc pfe_unit_size {units} {
    set size 0
    foreach unit $units { incr size [llength [lindex $unit 1]] }
    return $size
}

# Split units into parts of near equal flop count, cutting across the
# longer side each time
proc pfe_partition {units parts} {
    if {$parts == 1} { return [list $units] }
    if {![llength $units]} { return [lrepeat $parts {}] }
    set xs [lmap unit $units { lindex $unit 0 0 }]
    set ys [lmap unit $units { lindex $unit 0 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index [list 0 $axis] $units]
    set left_parts [expr {$parts / 2}]
    set goal [expr {[pfe_unit_size $units] * $left_parts / double($parts)}]
    set count 0
    set cut 0
    foreach unit $sorted {
        if {$count >= $goal} break
        incr count [llength [lindex $unit 1]]
        incr cut
    }
    return [concat [pfe_partition [lrange $sorted 0 [expr {$cut - 1}]] $left_parts] \
                [pfe_partition [lrange $sorted $cut end] [expr {$parts - $left_parts}]]]
}

# Order units in a serpentine of 10 um bands from south to north
proc pfe_serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign [lindex $unit 0] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $unit]
    }
    set order {}
    foreach item [lsort -command pfe_band_compare $keyed] { lappend order [lindex $item 2] }
    return $order
}

proc pfe_band_compare {a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}] }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1])}]
}

# Share the chains between the trees
# rclk holds too few flops for a chain of its own, so its flops lead the
# pclk chain that covers them, behind a lockup latch.
set total 0
dict for {tree insts} $trees { incr total [llength $insts] }
set lclk_flops [expr {[dict exists $trees lclk_core] ? [llength [dict get $trees lclk_core]] : 0}]
set lclk_chains [expr {$lclk_flops ? max(1, round($chain_count * $lclk_flops / double($total))) : 0}]
set pclk_chains [expr {$chain_count - $lclk_chains}]
puts "scan: $total flops, $lclk_chains chains on lclk and $pclk_chains on pclk"

set band [expr {10 * $dbu}]
set chains {}
set rclk_names {}
if {[dict exists $trees rclk_core]} {
    set rclk_names [lmap inst [dict get $trees rclk_core] { $inst getName }]
}
if {$lclk_chains} {
    foreach part [pfe_partition [pfe_units [dict get $trees lclk_core]] $lclk_chains] {
        lappend chains [pfe_serpentine $part $band]
    }
}
set pclk_units [pfe_units [dict get $trees pclk_core]]
if {[dict exists $trees rclk_core]} {
    set rclk_units [pfe_serpentine [pfe_units [dict get $trees rclk_core]] $band]
    set rclk_flops [concat {*}[lmap unit $rclk_units { lindex $unit 1 }]]
    set xs [lmap inst $rclk_flops { lindex [pfe_location $inst] 0 }]
    set ys [lmap inst $rclk_flops { lindex [pfe_location $inst] 1 }]
    set centre [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    lappend pclk_units [list $centre $rclk_flops]
}
foreach part [pfe_partition $pclk_units $pclk_chains] {
    set lead {}
    set rest {}
    foreach unit $part {
        if {[[lindex $unit 1 0] getName] in $rclk_names} { set lead [list $unit] } else { lappend rest $unit }
    }
    lappend chains [concat $lead [list lockup] [pfe_serpentine $rest $band]]
}

# Scan enable and test mode nets
set scan_en_net [[$block findBTerm scan_en] getNet]
set test_mode_net [[$block findBTerm test_mode] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

# Stitch each chain
set order_file [open $::env(PFE_SCAN_ORDER) w]
puts $order_file "# chain position instance master"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set units [lindex $chains $chain]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last_flop ""
    set position 0
    set flops 0
    foreach unit $units {
        if {$unit eq "lockup"} {
            if {$last_flop eq ""} continue

            # Hold the last rclk bit for half a cycle into the pclk tree
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            lassign [pfe_location $last_flop] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[pfe_input_iterm $last_flop CLK] getNet]
            [$latch findITerm D] connect $source
            set source [odb::dbNet_create $block "scan_lockup_$chain\_q"]
            [$latch findITerm Q] connect $source
            puts $order_file "$chain $position [$latch getName] [$latch_master getName]"
            incr position
            continue
        }
        foreach inst [lindex $unit 1] {
            [$inst findITerm SE] connect $scan_en_net
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "scan_link_[incr ::pfe_link]"]
                [$inst findITerm QN] connect $source
            }
            puts $order_file "$chain $position [$inst getName] [[$inst getMaster] getName]"
            set last_flop $inst
            incr position
            incr flops
        }
    }

    # Drive scan_out low outside test mode
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_out_$chain\_gated"]
    $port connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    lassign [pfe_location $last_flop] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $out_net
    if {[llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    }
    puts "scan: chain $chain holds $flops flops"
}
close $order_file
puts "scan: chain order written to $::env(PFE_SCAN_ORDER)"

# Tie the new cells and the placement buffers to the supplies
global_connect
