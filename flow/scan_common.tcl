# Scan procedures

# Clock tree roots, the outputs of the OCC and rclk multiplexers
set ::pfe_scan_trees {pclk_core lclk_core rclk_core}

proc pfe_is_flop {master} {
    return [regexp {^(DFFHQN|DFFLQN|SDFH|SDFL)x} [$master getName]]
}

proc pfe_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pfe_input_iterm {inst names} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $names} { return $iterm }
    }
    return ""
}

# Follow a clock net back through buffers, inverters and clock gates to a
# tree root, or to the port or cell where it starts
proc pfe_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] in $::pfe_scan_trees} { return [$net getName] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "undriven" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set input [pfe_input_iterm $inst CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [pfe_input_iterm $inst A]
        } else {
            return "cell:[$inst getName]"
        }
        set net [$input getNet]
        if {$net eq "NULL"} { return "undriven" }
    }
    return "deep"
}

# Flops that scan covers, by tree; flops clocked straight from a port
# belong to the OCCs and stay out of the chains
proc pfe_scan_flops {block} {
    set trees {}
    set skipped {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![pfe_is_flop $master]} continue
        set clock [pfe_input_iterm $inst CLK]
        set net [$clock getNet]
        set root [expr {$net eq "NULL" ? "undriven" : [pfe_clock_root $net]}]
        if {$root in $::pfe_scan_trees} {
            dict lappend trees $root $inst
        } else {
            dict lappend skipped $root [$inst getName]
        }
    }
    return [list $trees $skipped]
}
