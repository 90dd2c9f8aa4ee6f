# Liberty for the slow and fast corners

# The kit's Liberty repeats timing groups on output pins (STA-1212).
suppress_message STA 1212

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set srams {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

# The SRAMs have typical views only, so the same file serves both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach sram $srams {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}
