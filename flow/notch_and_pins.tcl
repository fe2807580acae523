# Notch keep-out and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $pfe_notch { expr {round($value * $dbu)} }] notch_x0 notch_y0 notch_x1 notch_y1

# Cut rows under the notch
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $notch_y0 || [$box xMax] <= $notch_x0} continue
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($notch_x0 - $origin_x) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
    incr cut
}
puts "floorplan: cut $cut rows at the notch"

# Block placement and routing in the notch
# The obstructions start 0.1 um inside the notch, because the power grid
# drops any rail that touches one, and the rails of the rows along the
# notch lie on its edges.
set blockage [odb::dbBlockage_create $block $notch_x0 $notch_y0 $notch_x1 $notch_y1]
set inset [expr {round(0.1 * $dbu)}]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [expr {$notch_x0 + $inset}] [expr {$notch_y0 + $inset}] $notch_x1 $notch_y1
}
puts "floorplan: notch keep-out [lmap value $pfe_notch { format %.3f $value }]"

# Place pins by edge
# Notch pins sit just inside the L so that they stay clear of the obstructions.
set placed 0
foreach {name side layer x y} $pfe_pins {
    switch $side {
        west        { set size {0.240 0.024}; set x [expr {$x + 0.120}] }
        south       { set size {0.024 0.240}; set y [expr {$y + 0.120}] }
        notch_west  { set size {0.240 0.024}; set x [expr {$x - 0.120}] }
        notch_south { set size {0.024 0.240}; set y [expr {$y - 0.120}] }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr placed
}
puts "floorplan: placed $placed pins"
