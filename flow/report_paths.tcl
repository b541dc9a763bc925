source $::env(FLOW_HOME)/scripts/load.tcl
foreach v {CORNERS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR} { if {![info exists ::env($v)]} { error "missing $v" } }
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_TREE)]} {
  set ::clock_tree_built 1
}
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
  read_sdc $::env(REPORT_SDC)
} else {
  estimate_parasitics -placement
  read_sdc $::env(REPORT_SDC)
  estimate_parasitics -placement
}
puts "== setup (worst corner): WNS [sta::format_time [sta::worst_slack_cmd max] 1] TNS [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts "== hold (worst corner): WNS [sta::format_time [sta::worst_slack_cmd min] 1] TNS [sta::format_time [sta::total_negative_slack_cmd min] 1]"
report_checks -corner slow -path_delay max -format end -group_path_count 3 -digits 1
report_checks -corner fast -path_delay min -format end -group_path_count 3 -digits 1
set regs [all_registers -cells]
proc regs_matching {patterns} {
  set found {}
  foreach reg $::regs { set name [get_full_name $reg]; foreach p $patterns { if {[string match $p $name]} { lappend found $reg; break } } }
  return $found
}
set arb [regs_matching {u_arb.* u_tile.*}]
set bank [regs_matching {u_bank*}]
puts "== arbiter loop: [llength $arb] u_arb/u_tile registers to [llength $bank] bank registers"
report_checks -corner slow -path_delay max -from $arb -to $bank -format full_clock_expanded -fields {fanout cap slew} -digits 1 -group_path_count 1
puts "== arbiter loop closing on itself"
report_checks -corner slow -path_delay max -from $arb -to $arb -digits 1
puts "== gate enable"
report_checks -corner slow -path_delay max -to [get_pins u_clk.u_gate.u_icg/ENA] -format full_clock_expanded -digits 1
puts "== iss_valid to its worst endpoint"
report_checks -corner slow -path_delay max -from [get_ports iss_valid] -digits 1
puts "== worst paths"
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -corner slow -path_delay max -digits 1
puts "== violating endpoints"
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 -digits 1
if {[info exists ::env(REPORT_TREE)]} {
  puts "== clock latency"
  report_clock_latency -digits 1
  puts "== clock at the datapath gate and the SRAMs"
  report_checks -corner slow -path_delay max -to [get_pins u_clk.u_gate.u_icg/ENA] -format full_clock_expanded -digits 1 -fields {fanout}
  foreach sram [get_cells -filter "ref_name == fakeram_256x128"] {
    report_checks -corner slow -path_delay max -to [get_pins [get_full_name $sram]/addr_in*] -format full_clock_expanded -digits 1
  }
}
