# standard-cell power of one activity window, typical corner
read_db $::env(POWER_ODB)

source [file join [file dirname [info script]] power_libs.tcl]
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
