# Hand-off view checks

set out $::env(VIEWS_OUT)
set failures 0

proc fail {message} {
    puts "check_views: FAIL $message"
    incr ::failures
}

# Read the block's ports from the netlist
set file [open $out/pollock_pfe.v]
set netlist [read $file]
close $file
set ports {}
foreach {match direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $netlist] {
    if {$msb eq ""} {
        lappend ports $name
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
}
set ports [lsort $ports]
puts "check_views: netlist has [llength $ports] ports"
if {[llength $ports] == 0} {
    fail "no ports found in $out/pollock_pfe.v"
}

switch $::env(VIEWS_CHECK) {

lef {
    # Read the abstract on the platform's technology
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $out/pollock_pfe.lef
    set master [[ord::get_db] findMaster pollock_pfe]
    if {$master eq "NULL"} {
        fail "pollock_pfe.lef defines no macro pollock_pfe"
        exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Compare the pins with the netlist
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    set pins [lsort $pins]
    if {$pins ne $ports} {
        fail "abstract pins ([llength $pins]) differ from the netlist ports ([llength $ports])"
    }

    # Keep the notch free
    # Nothing of the abstract may reach into the notch on any layer, and
    # every routing layer must still be blocked over the L.
    lassign [lmap value $::env(VIEWS_NOTCH) { expr {round($value * $dbu)} }] notch_x0 notch_y0 notch_x1 notch_y1
    set shapes {}
    foreach obstruction [$master getObstructions] {
        lappend shapes [list obstruction [[$obstruction getTechLayer] getName] $obstruction]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend shapes [list "pin [$mterm getName]" [[$geometry getTechLayer] getName] $geometry]
            }
        }
    }
    set blocked [dict create]
    foreach shape $shapes {
        lassign $shape kind layer box
        if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} {
            fail "$kind on $layer reaches into the notch at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        if {$kind eq "obstruction"} {
            dict incr blocked $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        }
    }
    set l_area [expr {$notch_x1 * $notch_y1 - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
    # The chip's grid reaches the M9 supply pins from the layer above
    if {[dict exists $blocked Pad]} {
        fail "the abstract blocks Pad over the supply pins"
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {![dict exists $blocked $layer] || [dict get $blocked $layer] < $l_area} {
            fail "$layer is not blocked over the whole L"
        }
    }
    puts "check_views: abstract [$master getWidth] x [$master getHeight] dbu, [llength $pins] pins, [llength [$master getObstructions]] obstructions"
}

liberty {
    foreach corner {SS TT FF} {
        # Read the model
        set lib $out/pollock_pfe_$corner.lib
        if {[catch {read_liberty $lib} message]} {
            fail "$lib does not read: $message"
            continue
        }
        set cell [get_lib_cells -quiet pollock_pfe_$corner/pollock_pfe]
        if {$cell eq ""} {
            fail "$lib has no cell pollock_pfe"
            continue
        }

        # Compare the ports with the netlist
        set pins {}
        foreach port [get_lib_pins -of_objects $cell] {
            if {![$port is_bus] && ![$port is_pwr_gnd]} {
                lappend pins [get_name $port]
            }
        }
        set pins [lsort $pins]
        if {$pins ne $ports} {
            fail "$lib ports ([llength $pins]) differ from the netlist ports ([llength $ports])"
        }

        # Count the arcs by clock
        set arcs [dict create]
        # Clock tree arcs have no related pin, so they are counted on the clock.
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            if {$from eq "NULL"} {
                set from [$arc_set to]
            }
            dict incr arcs "[$from name] [$arc_set role]"
        }
        foreach clock {lclk pclk rclk} {
            foreach role {setup hold} {
                if {![dict exists $arcs "$clock $role"]} {
                    fail "$lib has no $role arc related to $clock"
                }
            }
        }
        foreach clock {pclk rclk} {
            if {![dict exists $arcs "$clock Reg Clk to Q"]} {
                fail "$lib has no clock-to-output arc from $clock"
            }
        }
        puts "check_views: $lib [llength $pins] ports, arcs [lsort [dict keys $arcs]] counts [lmap key [lsort [dict keys $arcs]] { dict get $arcs $key }]"
    }
}
}

if {$failures > 0} {
    puts "check_views: $failures failures"
    exit 1
}
puts "check_views: $::env(VIEWS_CHECK) views pass"
