# End of floorplan

# Unplace the tie cells that tie repair put down before the macros moved,
# so that the floorplan holds fixed objects only and global placement
# places them.
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
    $inst setPlacementStatus NONE
    incr loose
}
puts "floorplan: unplaced $loose loose cells"

# Swap to scan flops
source $::env(PFE_ROOT)/flow/scan_swap.tcl
