# usage: DB=... OUT=... openroad -exit -no_init -no_splash scripts/analysis/cells.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  puts $out [format "%s %s %.3f %.3f %.5f" [$inst getName] [$master getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}] $area]
}
close $out
