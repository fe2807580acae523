# Clock-pin slew at TT on placement estimates
#
# Judges a clock tree before routing against sign-off's clock-pin slew bar
# at the typical corner. It reads the typical libraries, the database named
# by PFE_CLOCK_SLEW_ODB and the flow constraints, estimates the wires from
# placement with the clock on M5 as the clock tree stage does, and prints
# the number of register and SRAM clock pins over 50 ps and over 60 ps and
# the worst of each kind. It fails when it reads no clock pin.
#
#   PFE_ROOT=. PFE_CLOCK_SLEW_ODB=.../4_1_cts.odb \
#       openroad -no_init -no_splash -exit -threads 2 flow/report_clock_slew.tcl

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
source $::env(PFE_ROOT)/scripts/corner_libraries.tcl
pfe_read_corner_libraries $platform TT report_clock_slew
read_db $::env(PFE_CLOCK_SLEW_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(PFE_ROOT)/constraints/flow.sdc
estimate_parasitics -placement

set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "lib_pin_name == clk"]
set count 0
set over_50 0
set over_60 0
set worst 0.0
set worst_sram 0.0
foreach pin [all_registers -clock_pins] {
    incr count
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 50.0} { incr over_50 }
    if {$slew > 60.0} { incr over_60 }
}
foreach pin $srams {
    set worst_sram [expr {max($worst_sram, [get_property $pin slew_max])}]
}
if {$count == 0 || [llength $srams] == 0} {
    error "report_clock_slew: no clock pins read from $::env(PFE_CLOCK_SLEW_ODB)"
}
puts "report_clock_slew: $count clock pins at TT on placement estimates, $over_50 over 50 ps, $over_60 over 60 ps, worst [format %.1f $worst] ps, worst SRAM clock pin [format %.1f $worst_sram] ps"
