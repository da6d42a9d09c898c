# ----------------------------------------------------------------------
# libraries.tcl
# Slow-corner Liberty files for synthesis and equivalence
# ----------------------------------------------------------------------

# RVT is read first, so units, tie cells and port buffers come from the
# standard threshold. Synthesis picks LVT and SLVT twins by slack and
# prices their leakage, so the order does not favour a threshold.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Memories have a typical view only, so they come last
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64} {
  lappend liberty_files $lib_dir/$macro.lib
}
