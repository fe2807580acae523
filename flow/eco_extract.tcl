# Routed-database extraction for the ECO stages

# Extract a database into both corners
# Extraction rewrites the wires of the database that it reads and drops
# every patch of the router (210,826 on the route_r3 layout), after which
# detailed routing found 4.8 million violations and unconnected pins. So
# it runs in a session of its own, on a database that has been written.
# The kit's extraction rules hold one corner, so one SPEF serves both.
proc pfe_extract {odb tag} {
    set spef $::env(RESULTS_DIR)/$tag.spef
    puts "eco: extracting $odb"
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit << "
        read_db $odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    " >@stdout 2>@stdout
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# The figures that an ECO is judged by
proc pfe_figures {} {
    return [dict create setup [worst_slack -max -corner slow] \
        hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}] \
        slew [sta::max_slew_violation_count]]
}

# Write an ECO's verdict for its make target
proc pfe_verdict {verdict reason} {
    set file [open $::env(RESULTS_DIR)/$::env(PFE_ECO_STEM)_verdict.txt w]
    puts $file "$verdict: $reason"
    close $file
    puts "eco: verdict $verdict, $reason"
}

proc pfe_report {tag} {
    foreach corner {slow fast} {
        puts "eco: $tag, $corner setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
    }
    report_tns -digits 1
    puts "eco: $tag, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# List the clock pins over sign-off's bar at the typical corner
# Sign-off holds every register clock pin to PFE_CLOCK_SLEW_TT_PS at TT, a
# corner that the ECO sessions do not load. A session of its own reads the
# typical libraries, the database as it stands and the extraction named by
# the tag, and lists the pins over the bar.
proc pfe_clock_pins_tt {tag label} {
    set odb $::env(RESULTS_DIR)/${tag}_tt.odb
    orfs_write_db $odb
    set output [exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit << "
        foreach file {$::env(TYP_LIB_FILES)} {
            read_liberty \$file
        }
        read_db $odb
        set ::clock_tree_built 1
        set ::env(PFE_ROOT) $::env(PFE_ROOT)
        read_sdc $::env(PFE_SDC_FILE)
        read_spef $::env(RESULTS_DIR)/$tag.spef
        set count 0
        set worst 0.0
        foreach pin \[all_registers -clock_pins\] {
            incr count
            set slew \[get_property \$pin slew_max\]
            set worst \[expr {max(\$worst, \$slew)}\]
            if {\$slew > $::env(PFE_CLOCK_SLEW_TT_PS)} {
                puts \"pfe_tt: \[get_full_name \$pin\] \$slew\"
            }
        }
        puts \"pfe_tt: \$count clock pins, worst \$worst\"
    " 2>@stderr]
    file delete $odb
    if {![regexp -line {^pfe_tt: (\d+) clock pins, worst ([0-9.]+)$} $output -> count worst] || $count == 0} {
        error "eco: the typical-corner session read no clock pins"
    }
    set over {}
    foreach {- pin slew} [regexp -all -inline -line {^pfe_tt: (\S+) ([0-9.]+)$} $output] {
        lappend over $pin
        puts "eco: $label, $pin at [format %.3f $slew] ps at TT"
    }
    puts "eco: $label, [llength $over] of $count clock pins over $::env(PFE_CLOCK_SLEW_TT_PS) ps at TT, worst [format %.3f $worst] ps"
    return $over
}
