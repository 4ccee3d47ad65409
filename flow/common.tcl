set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# LIBRARIES BY CORNER
proc stdcell_libs {corner vts} {
    global lib_dir
    set files {}
    foreach vt $vts {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] name date
            lappend files $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}

# The flops that Yosys prefers have no scan twin, and the x1p and xp sizes crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
