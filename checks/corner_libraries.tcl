# ============================================================================
# corner_libraries.tcl
# The kit's cell and macro Liberty of one corner, for the checks' sessions
# ============================================================================

proc read_corner_libraries {lib_dir corner} {
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram_256x64} {
        read_liberty $lib_dir/$macro.lib
    }
}
