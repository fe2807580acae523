# Placed design checks

# Read the placed database with both corners
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(PFE_PLACED)
set block [ord::get_db_block]
set failures {}

set timing [expr {![info exists ::env(PFE_GRID_ONLY)]}]

# Read the constraints
# Warnings go to the log, which the make rule searches for names that
# match nothing.
if {$timing} {
    puts "ci: reading $::env(PFE_SDC)"
    read_sdc $::env(PFE_SDC)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement

    # Report endpoints without a check
    puts "ci: check_setup"
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}

# Check the macros against the die, the grid and each other
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
    if {$x % $grid || $y % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "ci: checked [llength $macros] macros"

# Check legality once detailed placement has run
set legal [string match *3_place.odb $::env(PFE_PLACED)]
if {$timing && $legal && [catch {check_placement -verbose} message]} {
    lappend failures "placement is not legal: $message"
}

# Check every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 5} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
puts "ci: $open_supplies supply pins off their nets"
if {$open_supplies} { lappend failures "$open_supplies supply pins off their nets" }

# Check the grid reaches every placed supply pin
# Cells off their rows after global placement would read as open, so the
# grid is checked on the floorplan, where only macros and taps are placed.
if {!$timing} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "power grid of $net: $message"
        }
    }
}

# Summarize
if {$timing} {
    puts "ci: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}
foreach failure $failures { puts "ci: FAIL $failure" }
if {[llength $failures]} {
    puts "ci: [llength $failures] placed design checks failed"
    exit 1
}
puts "ci: placed design checks passed"
