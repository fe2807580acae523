# Scan flop swap

source $::env(PFE_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
lassign [pfe_scan_flops $block] trees skipped

# Replace each covered flop by its scan twin of the same drive and Vt
# swapMaster refuses a master with more pins, so the flop is rebuilt under
# its own name and reconnected.
set swapped 0
dict for {tree insts} $trees {
    foreach inst $insts {
        set name [[$inst getMaster] getName]
        if {[string match SDF* $name]} continue
        set twin [regsub {^DFFHQNx} [regsub {^DFFLQNx} $name SDFLx] SDFHx]
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            utl::error FLW 911 "no scan twin $twin for [$inst getName]"
        }
        set inst_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $inst_name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "scan: $tree holds [llength $insts] flops"
}
dict for {root names} $skipped {
    puts "scan: [llength $names] flops on $root stay out of the chains: [lrange $names 0 3]"
}
puts "scan: swapped $swapped flops for scan flops"
