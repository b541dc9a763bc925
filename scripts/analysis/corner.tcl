# read_corner SS|TT|FF, from $DB and $SDC (6_final of $RESULTS by default) and
# $PARASITICS (extracted SPEF per corner), or with estimated wires without it
proc read_corner {corner} {
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$::env(RESULTS)/6_final.odb"}]
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::env(RESULTS)/6_final.sdc"}]
  read_db $db
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $libraries/asap7sc7p5t_$file
    }
  }
  read_liberty $libraries/fakeram_256x128.lib
  read_sdc $sdc
  if {[info exists ::env(PARASITICS)]} {
    read_spef $::env(PARASITICS)/$corner.spef
    puts "corner: $corner, $db, $sdc, $::env(PARASITICS)/$corner.spef"
    return
  }
  # global route if present
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set source [expr {[grt::have_routes] ? "global_routing" : "placement"}]
  estimate_parasitics -$source
  puts "corner: $corner, $db, $sdc, wires estimated from the $source"
}
