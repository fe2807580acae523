# OCC cut from the routed netlist

yosys -import

# Read the slow cell libraries and the netlist
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {SIMPLE INVBUF AO OA SEQ} {
        set files [lsort [glob -nocomplain $library/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
        if {$files eq ""} {
            error "no $family $vt Liberty file under $library"
        }
        read_liberty -lib [lindex $files 0]
    }
}
read_liberty -lib $library/fakeram_256x64.lib
read_verilog $::env(OCC_NETLIST)
hierarchy -check -top pollock_pfe
design -save full

# Cut each OCC with its input cone
# The cone runs back to the block pins, so it keeps the pin buffers and the
# clock tree buffers ahead of the OCC. Synthesis left the counter logic
# without the instance prefix, and the cone picks it up from the flops.
foreach clock {lclk pclk} {
    design -load full
    set cut ${clock}_occ_cut
    select -set cone c:u_${clock}_occ.* %ci*
    submod -name $cut @cone

    # Keep the pins and the multiplexer output as ports
    # Nets that also feed the rest of the block became outputs in the cut.
    select -set output $cut/o:* $cut/c:u_${clock}_occ.u_mux/* %co %i
    delete -output $cut/o:* @output %d
    delete pollock_pfe
    write_verilog -noattr $::env(OCC_OUT)/$cut.v
}
