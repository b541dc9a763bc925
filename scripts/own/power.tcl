# standard-cell power of one activity window, typical corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

read_db $::env(POWER_ODB)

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
read_sdc $::env(POWER_SDC)

# parasitics
source $::env(POWER_RC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics from $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement (estimate_parasitics -placement), not extracted"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
