# typical corner, three flavours and the macro
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]]
  if {[llength $files] != 5} {
    error "power: expected five $vt TT Liberty files, found [llength $files]"
  }
  foreach file $files {
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
