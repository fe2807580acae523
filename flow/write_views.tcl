# Hand-off views

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PFE_ROOT) $::env(VIEWS_ROOT)

# Read one corner's libraries
# Only the named corner is loaded, because a session with several corners
# gives every view the slow corner's clock-to-output and hides hold misses.
# The file names are those of the platform's corner lists. The FF folder
# also holds a newer SIMPLE_RVT file that the platform does not use.
proc read_corner {corner} {
    global platform
    source $platform/liberty_suppressions.tcl
    set count 0
    foreach vt {L R SL} {
        foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file ${vt}VT $corner]
            incr count
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    puts "write_views: $count cell libraries at $corner and fakeram_256x64"
}

# Load parasitics
# An unrouted database has no wires to extract, so it is timed on
# placement estimates.
proc load_parasitics {} {
    global platform
    if {$::env(VIEWS_SPEF) ne ""} {
        read_spef $::env(VIEWS_SPEF)
        # Allow only drivers without loads to go unannotated
        # The clock tree's dummy loads and unused ports drive nothing, so
        # they have no wire in the SPEF.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set report [sta::redirect_string_end]
        set missing 0
        set dangling 0
        set partial 0
        foreach line [split $report \n] {
            if {[regexp {^Found (\d+) partially} $line -> partial] || [string match "Found *" $line]} {
                continue
            }
            set name [string trim $line]
            if {$name eq ""} {
                continue
            }
            set driver [get_pins -quiet $name]
            if {$driver eq ""} {
                set net [get_nets -quiet $name]
            } else {
                set net [get_nets -quiet -of_objects $driver]
            }
            set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
            if {[llength $loads] == 0} {
                incr dangling
            } else {
                puts "write_views: no parasitics for $name"
                incr missing
            }
        }
        puts "write_views: $dangling unannotated drivers without loads, $missing with loads, $partial partially annotated"
        if {$missing > 0 || $partial > 0} {
            error "write_views: $::env(VIEWS_SPEF) leaves $missing loaded nets unannotated"
        }
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "write_views: placement estimates, no SPEF"
    }
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $step {

abstract {
    # Check the notch against the database
    lassign $::env(VIEWS_NOTCH) notch_x0 notch_y0 notch_x1 notch_y1
    set die [$block getDieArea]
    set die_x [expr {[$die xMax] / double($dbu)}]
    set die_y [expr {[$die yMax] / double($dbu)}]
    if {abs($notch_x1 - $die_x) > 0.001 || abs($notch_y1 - $die_y) > 0.001} {
        error "write_views: notch $::env(VIEWS_NOTCH) does not end at the die corner $die_x $die_y"
    }
    set keepouts 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]
            && [$box xMin] >= round($notch_x0 * $dbu) && [$box yMin] >= round($notch_y0 * $dbu)} {
            incr keepouts
        }
    }
    if {$keepouts == 0} {
        error "write_views: the database has no keep-out in the notch"
    }
    puts "write_views: notch $notch_x0 $notch_y0 $notch_x1 $notch_y1, $keepouts keep-outs"

    # Write the abstract
    # The ASAP7 technology LEF has no OVERLAP layer, so the L shape is given
    # by obstructions. Every layer's full-die obstruction from the writer is
    # replaced by two rectangles that leave the notch free for the
    # neighbour's macros and wires.
    set lef $out/pollock_pfe.lef
    write_abstract_lef -bloat_occupied_layers $lef.full
    set file [open $lef.full]
    set text [read $file]
    close $file
    set full [format {RECT  0 0 %s %s ;} [format %g $die_x] [format %g $die_y]]
    set south [format {RECT  0 0 %.3f %.3f ;} $die_x $notch_y0]
    set west [format {RECT  0 %.3f %.3f %.3f ;} $notch_y0 $notch_x0 $die_y]
    set replaced [regsub -all -line "^(\\s*)[string map {. \\.} $full]\$" $text "\\1$south\n\\1$west" text]
    if {$replaced == 0} {
        error "write_views: no full-die obstruction found in the abstract"
    }

    # Leave the layer above M9 free
    # The block draws nothing there, and the chip's grid reaches the M9
    # supply pins through it.
    set kept {}
    set skipping 0
    set dropped 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skipping [expr {$layer eq "Pad"}]
            incr dropped $skipping
        } elseif {[regexp {^\s*END\M} $line]} {
            set skipping 0
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    if {$dropped == 0} {
        error "write_views: no Pad obstruction found in the abstract"
    }
    set text [join $kept "\n"]
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    file delete $lef.full
    puts "write_views: $lef with $replaced layers shaped to the L"

    # Write the netlists
    # The logical netlist leaves out cells without signal pins (taps,
    # fillers, decaps). The second keeps them, with supplies, for LVS.
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
        set signals 0
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signals 1
            }
        }
        if {!$signals} {
            lappend physical $master
        }
    }
    puts "write_views: physical-only cells $physical"
    write_verilog -remove_cells $physical $out/pollock_pfe.v
    write_verilog -include_pwr_gnd $out/pollock_pfe_pg.v
}

extract {
    # Refuse an unrouted database
    set wired 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {$wired == 0} {
        error "write_views: $::env(VIEWS_ODB) has no detailed routing to extract"
    }
    puts "write_views: $wired routed nets"

    # Extract once for every corner
    # The platform's rules file holds one process corner, so a single
    # extraction serves SS, TT and FF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/pollock_pfe.spef
}

sdc {
    # Keep the clock-gating checks
    # write_sdc leaves out set_clock_gating_check on cells, so the calls are
    # recorded while the constraints are read and appended to the file.
    set mode $::env(VIEWS_MODE)
    set gating_checks {}
    rename set_clock_gating_check views_set_clock_gating_check
    proc set_clock_gating_check {args} {
        lappend ::gating_checks [list [lrange $args 0 end-1] [lmap cell [lindex $args end] { get_full_name $cell }]]
        views_set_clock_gating_check {*}$args
    }

    # Read the mode
    read_corner SS
    load_parasitics
    set ::clock_tree_built 1
    # Clock the registers behind the OCC gates in func
    # test_mode holds each gate's enable at 1, which disables the ICG's only
    # rising clock arc in OpenSTA. The registers behind the gates then have no
    # clock arrival, and the port budgets took their reference from the OCC's
    # own flops on the raw clock (the two u_scan_en_sync synchronizers in
    # run release_1_0). A rising case value on the enables keeps the arc, so
    # the budgets count from the trees' registers as in sign-off, and the
    # written SDC keeps the case for its reader.
    if {$mode eq "func"} {
        set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" {u_lclk_occ.u_gate/* u_pclk_occ.u_gate/*}] -filter "lib_pin_name == ENA"]
        if {[llength $enables] != 2} {
            error "write_views: found [llength $enables] OCC gate enables instead of 2"
        }
        set_case_analysis rising $enables
    }
    source $::env(VIEWS_ROOT)/constraints/$mode.sdc

    # Write the mode for hand-off
    set sdc $out/pollock_pfe_$mode.sdc
    write_sdc -no_timestamp $sdc.written
    set file [open $sdc.written]
    set lines [split [read $file] \n]
    close $file
    file delete $sdc.written
    set file [open $sdc w]
    puts $file "# Pollock-PFE $mode mode, written by flow/write_views.tcl from constraints/$mode.sdc"
    if {$mode eq "func"} {
        puts $file "# The rising case values on the two OCC gate enables keep each ICG's clock arc in"
        puts $file "# OpenSTA while test_mode holds the enables at 1, so the registers behind the gates"
        puts $file "# stay clocked."
    }
    puts $file "set_units -time ps -capacitance fF"
    puts $file [join $lines \n]
    puts $file "# Clock-gating checks"
    foreach check $gating_checks {
        lassign $check options cells
        puts $file "set_clock_gating_check $options \[get_cells [list $cells]\]"
    }
    close $file
    puts "write_views: $sdc with [llength $gating_checks] clock-gating checks"

    # Write the model's constraints
    # write_timing_model adds a port's driving cell to every arc from it,
    # the clock ports' included, so the model is built without drivers.
    if {$mode eq "func"} {
        set file [open $out/views_func.sdc w]
        set dropped 0
        foreach line $lines {
            if {[string match "set_driving_cell *" $line]} {
                incr dropped
                continue
            }
            puts $file $line
        }
        close $file
        puts "write_views: $out/views_func.sdc without $dropped set_driving_cell lines"
    }
}

model {
    set corner $::env(VIEWS_CORNER)
    read_corner $corner
    read_sdc $out/views_func.sdc
    load_parasitics

    # Clock the registers behind the OCC gates
    # In func the gate enable is held at 1 by test_mode, which disables the
    # gate's only rising clock arc, so every register behind it would look
    # unclocked. A rising case value on the enable keeps that arc.
    set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" {u_lclk_occ.u_gate/* u_pclk_occ.u_gate/*}] -filter "lib_pin_name == ENA"]
    if {[llength $enables] != 2} {
        error "write_views: found [llength $enables] OCC gate enables instead of 2"
    }
    set_case_analysis rising $enables

    set lib $out/pollock_pfe_$corner.lib
    write_timing_model -library_name pollock_pfe_$corner -cell_name pollock_pfe $lib.model

    # Make the supplies power pins
    # write_timing_model lists VDD and VSS as signal inputs, which a reader
    # would take as ports to drive, so they become pg_pins at the corner's
    # nominal voltage.
    set file [open $lib.model]
    set text [read $file]
    close $file
    file delete $lib.model
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
        error "write_views: no nominal voltage in the model"
    }
    set supplies 0
    foreach {supply type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
        incr supplies [regsub "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
            "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
        regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map ($supply, $level);\n" text
    }
    if {$supplies != 2} {
        error "write_views: found $supplies of the two supply pins in the model"
    }
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
    puts "write_views: $lib"
}

default {
    error "write_views: unknown step $step"
}
}
