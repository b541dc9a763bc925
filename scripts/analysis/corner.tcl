# read_corner SS|TT|FF, from $RESULTS (route-03 results) and $PARASITICS (extracted SPEF per corner)
proc read_corner {corner} {
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  read_db $::env(RESULTS)/6_final.odb
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $libraries/asap7sc7p5t_$file
    }
  }
  read_liberty $libraries/fakeram_256x128.lib
  read_sdc $::env(RESULTS)/6_final.sdc
  if {[info exists ::env(PARASITICS)]} {
    read_spef $::env(PARASITICS)/$corner.spef
  }
}
