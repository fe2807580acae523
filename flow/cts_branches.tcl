# Branch split and delay-buffer trim for the clock tree stage
# flow/cts_done.tcl sources this file once the constraints are read again
# with the tree in place, and before the OCC's own flops are balanced. It
# uses pfe_driver and pfe_rise_arrival of flow/cts_done.tcl and
# pfe_split_sinks of flow/split_sinks.tcl.

# Late arrivals at SS of a tree's sinks, the OCC's own flops aside
# Returns a dictionary from each sink pin's name to its arrival and pin.
proc pfe_tree_arrivals {clock} {
    estimate_parasitics -placement
    sta::find_timing
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match "ICG*" [get_property [$pin instance] ref_name]] || [string first "u_${clock}_occ." $name] == 0} {
            continue
        }
        set arrival [pfe_rise_arrival $pin $clock]
        if {$arrival ne ""} {
            dict set arrivals $name [list $arrival $pin]
        }
    }
    return $arrivals
}

# Split wide nets above the leaves
# In run reset_r2 the latest pclk sinks at SS were on the request-store slot
# subtrees, whose two branch buffers each drive 12 to 18 leaf buffers spread
# over up to 122 by 89 um. On the routed wires the net from the branch
# buffer of slot 1 to its farthest leaf took 54.6 ps and reached the leaf at
# 177 ps of slew, where the placement estimate read 29.6 ps and 115 ps. The
# branch that feeds the eight east SRAM buffers spans 117 by 40 um. So each
# net whose loads are all leaves, SRAM buffers or the builder's dummy loads,
# with at least 8 of them over more than 100 um of half perimeter, is split
# at the median of its longer side between its buffer and a copy of it on
# the same input net, as the leaves are. The level count stays the same.
# Split everywhere (variant cts10), the tree's earliest routed sink came
# 19.1 ps earlier, below a register branch whose sinks were not late. So a
# net is split only when its latest sink arrives late_margin or more after
# the tree's mean at SS on placement estimates, and either its earliest
# sink arrives early_margin or more after the tree's earliest or its latest
# sink is within late_margin of the tree's latest.
proc pfe_split_branches {limit min_loads clock late_margin early_margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals [dict map {name entry} [pfe_tree_arrivals $clock] {lindex $entry 0}]
    set sum 0.0
    foreach arrival [dict values $arrivals] {
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts [format "cts_done: %s mean %.1f ps, earliest %.1f ps before the branch split" $clock $mean $earliest]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match "clkbuf_*" [$inst getName]] || [regexp {^clkbuf_(leaf|split)_} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        set above_leaves 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {![regexp {^(clkbuf_leaf_|clkbuf_split_|sram_clkbuf_|clkload)} [$load getName]]} {
                set above_leaves 0
                break
            }
            lassign [$load getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
        if {!$above_leaves || [llength $sinks] < $min_loads} {
            continue
        }
        set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
        set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
        if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $limit * $dbu} {
            continue
        }
        set cone_latest ""
        set cone_earliest ""
        foreach sink [pfe_cone_sinks $net] {
            if {[dict exists $arrivals $sink]} {
                set value [dict get $arrivals $sink]
                if {$cone_latest eq "" || $value > $cone_latest} { set cone_latest $value }
                if {$cone_earliest eq "" || $value < $cone_earliest} { set cone_earliest $value }
            }
        }
        if {$cone_latest eq ""} {
            continue
        }
        if {$cone_latest < $mean + $late_margin || ($cone_earliest < $earliest + $early_margin && $cone_latest < $latest - $late_margin)} {
            puts [format "cts_done: %s kept, sinks %.1f to %.1f ps" [$inst getName] $cone_earliest $cone_latest]
            continue
        }
        lappend candidates [list $inst $sinks]
    }
    set count 0
    foreach candidate $candidates {
        lassign $candidate inst sinks
        set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_branch_$count"]
        set copy_net [odb::dbNet_create $block "clknet_branch_$count"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        pfe_split_sinks $sinks $inst $copy $copy_net
        puts "cts_done: [$inst getName] split, [llength $sinks] loads"
        incr count
    }
    puts "cts_done: $count nets above the leaves split"
}

# Take out delay buffers ahead of the latest sinks
# The builder balanced its own tree with delay buffers, and the splits above
# then made the subtrees below them faster. In variant cts10 the latest pclk
# sink, after the branch split, sat below a delay buffer ahead of the slot 1
# clock gate (17.8 ps) whose earliest sink was 40 ps after the tree's. So
# while the latest sink of a tree has a delay buffer on its path whose
# removal keeps every sink below it at or after the tree's earliest sink
# (2 ps kept in hand), that buffer is taken out. The latest arrival only
# falls and the earliest stays, so the skew does not grow.
proc pfe_cone_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG|CKINV|INV)} $master] && ![string match "clkload*" [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[regexp {^(DFF|SDF)} $master] || $master eq "fakeram_256x64"} {
                # Database names escape brackets, the timer's do not
                lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

proc pfe_trim_delay_buffers {clock margin} {
    for {set round 0} {$round < 20} {incr round} {
        set entries [pfe_tree_arrivals $clock]
        set arrivals [dict map {name entry} $entries {lindex $entry 0}]
        set pins [dict map {name entry} $entries {lindex $entry 1}]
        set sorted [lsort -real -stride 2 -index 1 $arrivals]
        set earliest [lindex $sorted 1]
        lassign [lrange $sorted end-1 end] latest_pin latest
        # Walk up the latest sink's clock path
        set net [[sta::sta_to_db_pin [dict get $pins $latest_pin]] getNet]
        set removed 0
        for {set depth 0} {$depth < 60 && !$removed} {incr depth} {
            set driver [pfe_driver $net]
            if {$driver eq "" || ![regexp {^(BUF|ICG|CKINV|INV)} [[$driver getMaster] getName]]} {
                break
            }
            set input_pin [$driver findITerm A]
            if {$input_pin eq "NULL"} {
                set input_pin [$driver findITerm CLK]
            }
            set input [$input_pin getNet]
            if {[string match "*delaybuf_*" [$driver getName]]} {
                set name [$driver getName]
                set delay [expr {[pfe_rise_arrival [get_pins $name/Y] $clock] - [pfe_rise_arrival [get_pins $name/A] $clock]}]
                set cone_earliest 1e9
                foreach sink [pfe_cone_sinks $net] {
                    if {[dict exists $arrivals $sink]} {
                        set cone_earliest [expr {min($cone_earliest, [dict get $arrivals $sink])}]
                    }
                }
                if {$cone_earliest - $delay >= $earliest + $margin} {
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm disconnect
                            $iterm connect $input
                        }
                    }
                    puts [format "cts_done: %s latest %.1f ps, removed %s (%.1f ps), earliest below it %.1f ps, tree earliest %.1f ps" \
                              $clock $latest [$driver getName] $delay $cone_earliest $earliest]
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $net
                    set removed 1
                }
            }
            set net $input
        }
        if {!$removed} {
            puts [format "cts_done: %s latest %.1f ps at %s, no delay buffer to take out" $clock $latest $latest_pin]
            return
        }
    }
}

