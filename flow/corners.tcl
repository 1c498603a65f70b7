# slow and fast corners
# the memories have one view only, so both corners read it.
define_corners slow fast
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process].lib.gz
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
