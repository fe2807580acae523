# Read one corner's cell libraries and the SRAM's
# The SRAM has a single typical view, which every corner shares. A missing
# file stops the caller.
proc pfe_read_corner_libraries {platform corner caller} {
    source $platform/liberty_suppressions.tcl
    set lib_dir $platform/lib/NLDM
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                          SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            lappend libraries $lib_dir/asap7sc7p5t_$name
        }
    }
    lappend libraries $lib_dir/fakeram_256x64.lib
    foreach library $libraries {
        if {![file exists $library]} {
            error "$caller: $library is missing"
        }
        read_liberty $library
    }
}
