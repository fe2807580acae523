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

proc pfe_report {tag} {
    foreach corner {slow fast} {
        puts "eco: $tag, $corner setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
    }
    report_tns -digits 1
    puts "eco: $tag, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
