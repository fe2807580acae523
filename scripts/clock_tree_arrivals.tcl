# Clock arrivals of one mode and corner

set root $::env(PFE_ROOT)
set mode $::env(PFE_CLOCK_MODE)
set corner $::env(PFE_CLOCK_CORNER)
set out $::env(PFE_CLOCK_OUT)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# Read the corner's libraries
source $root/scripts/corner_libraries.tcl
pfe_read_corner_libraries $platform $corner clock_tree_arrivals

read_db $::env(PFE_CLOCK_ODB)

# Extract once for every corner
# The platform has one set of extraction rules, so the SPEF that it gives
# serves all three corners.
if {[info exists ::env(PFE_CLOCK_EXTRACT)]} {
    set rules $platform/rcx_patterns.rules
    puts "clock_tree_arrivals: extracting with [file tail $rules]"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(PFE_CLOCK_EXTRACT)
    if {![file exists $::env(PFE_CLOCK_EXTRACT)]} {
        error "clock_tree_arrivals: extraction gave no SPEF"
    }
    puts "clock_tree_arrivals: wrote $::env(PFE_CLOCK_EXTRACT)"
    exit 0
}

# Read the mode's constraints
set ::clock_tree_built 1
set ::env(PFE_ROOT) $root
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Keep the OCC gates clocking in functional mode
# With test_mode at 0 each OCC gate enable is a constant 1, and OpenSTA then
# passes no edge through the ICG. The constant is moved from test_mode to
# the OCC multiplexer selects, which keeps the functional clocks selected.
set occ_selects [get_pins -of_objects [get_nets {u_lclk_occ.shift_select u_pclk_occ.shift_select}] -filter "direction == output"]
if {$mode eq "func"} {
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 $occ_selects
}

# Load parasitics
if {[info exists ::env(PFE_CLOCK_SPEF)]} {
    read_spef $::env(PFE_CLOCK_SPEF)
    set parasitics "SPEF [file tail $::env(PFE_CLOCK_SPEF)]"

    # Count drivers that the SPEF leaves out
    # A driver whose net has no load, such as a clock-tree dummy load or an
    # unread input port, has nothing to annotate and is not counted.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        error "clock_tree_arrivals: no annotation count in: $annotation"
    }
    set unannotated 0
    set loadless 0
    # The names follow the count, one to a line, up to the next count.
    set names {}
    set listing 0
    foreach line [split $annotation "\n"] {
        set line [string trim $line]
        if {[string match "Found * unannotated drivers." $line]} {
            set listing 1
        } elseif {[string match "Found *" $line]} {
            set listing 0
        } elseif {$listing && $line ne ""} {
            lappend names $line
        }
    }
    if {[llength $names] != $listed} {
        error "clock_tree_arrivals: $listed unannotated drivers counted but [llength $names] listed"
    }
    # Look each driver up in the database, whose instance names escape
    # brackets, and count the other pins and ports on its net.
    set block [ord::get_db_block]
    foreach name $names {
        set slash [string last / $name]
        set net NULL
        if {$slash < 0} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} { set net [$bterm getNet] }
        } else {
            set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]] }
            if {$inst eq "NULL"} {
                error "clock_tree_arrivals: unannotated driver $name not found"
            }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                error "clock_tree_arrivals: unannotated driver $name not found"
            }
            set net [$iterm getNet]
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr loadless
        } else {
            incr unannotated
        }
    }
    puts "clock_tree_arrivals: $listed drivers without parasitics, $loadless of them without loads"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates"
    set unannotated 0
}
puts "clock_tree_arrivals: $mode at $corner on $parasitics"

# Collect the sinks
# The OCC's own flops run on the raw clock ahead of its gate, so they are
# kept as a group of their own beside the tree behind the OCC.
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {![string match "ICG*" $master] && $master ne "fakeram_256x64"} {
        lappend flop_pins $pin
    }
}
puts "clock_tree_arrivals: [llength $flop_pins] flop and [llength $sram_pins] SRAM clock pins"

# Read rising arrivals
# Tags look like "14 default ^max pclk ^ (clock prop) ...". Only rising
# edges of a propagated source clock count. Other clocks, such as tclk
# through the rclk multiplexer, may carry no clock note and are skipped.
proc rise_arrivals {pin} {
    set arrivals {}
    set unparsed {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[regexp {^\d+ \S+ \^(?:min|max) unclocked } $tag]} {
                continue
            }
            if {![regexp {^\d+ \S+ \^(?:min|max) (\S+) ([\^v])( \(clock prop\))?} $tag -> clock edge propagated]} {
                lappend unparsed "[get_full_name $pin]: $tag"
                continue
            }
            if {$clock in {lclk pclk} && $propagated eq ""} {
                lappend unparsed "[get_full_name $pin]: $tag"
                continue
            }
            if {$edge eq "^"} {
                lappend arrivals [list $clock $side [expr {[$path arrival] * 1e12}]]
            }
        }
        $paths finish
    }
    return [list $arrivals $unparsed]
}

proc sink_arrivals {pins} {
    sta::find_timing
    set arrivals [dict create]
    set unparsed {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set group [expr {[string match "u_?clk_occ.*" $name] ? "occ" : "tree"}]
        lassign [rise_arrivals $pin] found bad
        set unparsed [concat $unparsed $bad]
        foreach arrival $found {
            lassign $arrival clock side value
            dict lappend arrivals [list $clock $group $side] [list $value $name]
        }
    }
    return [list $arrivals $unparsed]
}

set sinks [concat $flop_pins $sram_pins]
lassign [sink_arrivals $sinks] derated unparsed_derated
unset_timing_derate
lassign [sink_arrivals $sinks] plain unparsed_plain

# Check the OCC gates pass their clocks
set checks {}
foreach {clock occ} {lclk u_lclk_occ pclk u_pclk_occ} {
    set gclk [get_pins -of_objects [get_cells $occ.u_gate/*] -filter "direction == output && name == GCLK"]
    set seen 0
    foreach pin $gclk {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            if {[regexp " $clock \\^ \\(clock prop\\)" [[$paths next] tag]]} {
                set seen 1
            }
        }
        $paths finish
    }
    lappend checks [list occ_gate_$clock $seen]
}

# Count sinks without a clock and SRAM pins without pclk
set clocked {}
foreach key [dict keys $plain] {
    foreach sink [dict get $plain $key] {
        dict set clocked [lindex $sink 1] 1
    }
}
set unclocked {}
foreach pin $sinks {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
set sram_pclk 0
if {[dict exists $plain {pclk tree max}]} {
    foreach sink [dict get $plain {pclk tree max}] {
        if {[string match "*/clk" [lindex $sink 1]]} {
            incr sram_pclk
        }
    }
}
lappend checks [list sram_pins [llength $sram_pins]] [list sram_pins_on_pclk $sram_pclk] [list unclocked [llength $unclocked]]

# Count lclk and pclk sinks that tclk also reaches
set functional {}
set shared 0
foreach clock {lclk pclk} {
    foreach group {tree occ} {
        if {[dict exists $plain [list $clock $group max]]} {
            foreach sink [dict get $plain [list $clock $group max]] {
                dict set functional [lindex $sink 1] 1
            }
        }
    }
}
foreach group {tree occ} {
    if {[dict exists $plain [list tclk $group max]]} {
        foreach sink [dict get $plain [list tclk $group max]] {
            if {[dict exists $functional [lindex $sink 1]]} {
                incr shared
            }
        }
    }
}
lappend checks [list tclk_on_functional_sinks $shared] [list unannotated_drivers $unannotated]

# Trace the latest and earliest sinks back to the clock pin
# Each stage's rising arrival is read at its output pin. The stage names
# follow the tree builder's cell names.
proc stage_arrival {pin clock} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
            set arrival [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $arrival
}

proc stage_name {cell master} {
    switch -glob -- $cell {
        u_?clk_occ.u_gate* { return "OCC gate" }
        u_?clk_occ.u_mux* { return "OCC multiplexer" }
        u_rclk_mux* { return "rclk multiplexer" }
        sram_clkbuf_* { return "SRAM buffer" }
        delaybuf_* { return "delay buffer" }
        clkbuf_leaf_* { return "leaf" }
        clkbuf_0_* - clkbuf_regs_* { return "root" }
        clkbuf_* { return "branch" }
        wire* { return "trunk repeater" }
    }
    if {[string match "ICG*" $master]} {
        return "clock gate"
    }
    return "other"
}

proc trace_stages {sink clock} {
    set stages [list [list sink [get_full_name $sink] [get_property [$sink instance] ref_name] [stage_arrival $sink $clock]]]
    set pin $sink
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 0} {
            # The port's own stage ends at the first cell's input
            set port [get_ports -of_objects [get_nets -of_objects $pin]]
            lappend stages [list "clock pin" [get_full_name $port] port [stage_arrival $pin $clock]]
            break
        }
        set cell [get_full_name [$driver instance]]
        set master [get_property [$driver instance] ref_name]
        lappend stages [list [stage_name $cell $master] $cell $master [stage_arrival $driver $clock]]
        # Follow the clock input, or else the latest input on the clock
        set next [get_pins -of_objects [$driver instance] -filter "direction == input && name == CLK"]
        if {[llength $next] == 0} {
            set latest ""
            foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
                set arrival [stage_arrival $input $clock]
                if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
                    set next $input
                    set latest $arrival
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set pin $next
    }
    return [lreverse $stages]
}

set segments {}
foreach clock {lclk pclk} {
    if {![dict exists $plain [list $clock tree max]]} {
        continue
    }
    set sorted [lsort -real -index 0 [dict get $plain [list $clock tree max]]]
    foreach {which entry} [list latest [lindex $sorted end] earliest [lindex $sorted 0]] {
        set sink [get_pins [lindex $entry 1]]
        foreach stage [trace_stages $sink $clock] {
            lassign $stage kind name master arrival
            if {$arrival eq ""} {
                set arrival nan
            }
            lappend segments [list segment $clock $which $kind $name $master [format %.1f $arrival]]
        }
    }
}

# Write one line a clock and group
proc spread {arrivals key} {
    set sorted [lsort -real -index 0 [dict get $arrivals $key]]
    return [list [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
}

set file [open $out w]
puts $file "# parasitics\t$parasitics"
foreach check $checks {
    puts $file "check\t[join $check \t]"
}
foreach line [concat $unparsed_derated $unparsed_plain] {
    puts $file "unparsed\t$line"
}
foreach pin [lrange $unclocked 0 19] {
    puts $file "unclocked\t$pin"
}
foreach segment $segments {
    puts $file [join $segment \t]
}
foreach clock {lclk pclk} {
    foreach group {tree occ} {
        if {![dict exists $plain [list $clock $group max]]} {
            puts $file "sinks\t$clock\t$group\t0"
            continue
        }
        lassign [spread $plain [list $clock $group max]] count low high earliest latest
        lassign [spread $derated [list $clock $group max]] - late_low late_high
        lassign [spread $derated [list $clock $group min]] - early_low
        puts $file [join [list sinks $clock $group $count $low $high $late_low $late_high $early_low $earliest $latest] \t]
    }
}
close $file

foreach check $checks {
    puts "clock_tree_arrivals: [lindex $check 0] [lindex $check 1]"
}
puts "clock_tree_arrivals: [llength $unclocked] sinks without a clock, [llength [concat $unparsed_derated $unparsed_plain]] unparsed tags"
puts "clock_tree_arrivals: wrote $out"
