# LIBERTY
# The three thresholds at one corner (SS, FF or TT), as the platform dates them, and the SRAMs' only view.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_$::env(CORNER)_nldm_211120.lib.gz INVBUF_${vt}_$::env(CORNER)_nldm_220122.lib.gz \
        OA_${vt}_$::env(CORNER)_nldm_211120.lib.gz SIMPLE_${vt}_$::env(CORNER)_nldm_211120.lib.gz \
        SEQ_${vt}_$::env(CORNER)_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib
