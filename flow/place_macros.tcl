# Macro placement by bank

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs
set table_banks {}
set queue_banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {![regexp {\[(\d+)\\?\]} $name -> index]} {
        utl::error FLW 901 "SRAM $name has no bank index"
    }
    if {[string match *conflict_window* $name]} {
        dict set table_banks $index $inst
    } elseif {[string match *candidate_output* $name]} {
        dict set queue_banks $index $inst
    } else {
        utl::error FLW 902 "SRAM $name is neither a table bank nor a queue bank"
    }
}
if {[dict size $table_banks] != 16 || [dict size $queue_banks] != 2} {
    utl::error FLW 903 "expected 16 table banks and 2 queue banks, found [dict size $table_banks] and [dict size $queue_banks]"
}

# Place each bank in its slot
foreach {kind index x y orient} $pfe_macro_slots {
    set banks [expr {$kind eq "table" ? $table_banks : $queue_banks}]
    set inst [dict get $banks $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
puts "floorplan: placed [expr {[llength $pfe_macro_slots] / 5}] SRAMs by slot"

# Keep global placement out of the pin channels
foreach box $pfe_channels {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}
puts "floorplan: [llength $pfe_channels] soft blockages in the pin channels"
