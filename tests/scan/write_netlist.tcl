# Scan netlist from a database

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# List the masters, leaving out cells without logic
set physical {}
set masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    } else {
        lappend masters $master
    }
}
puts "scan: [llength [$block getInsts]] instances, [llength $masters] logic masters, physical-only: $physical"

set masters_file [open $::env(SCAN_MASTERS) w]
puts $masters_file [join $masters \n]
close $masters_file

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan: netlist written to $::env(SCAN_NETLIST)"
