# Slew, setup and hold repair on the routed database, with the parasitics
# that sign-off extracted from it. The flow repairs on global route
# parasitics, and detailed routing takes more than the margins on a few
# hundred pins and paths. Only new and moved cells are rerouted.
source $::env(FLOW_HOME)/scripts/load.tcl
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

puts "eco: before, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
report_checks -path_delay min -group_path_count 5 -format end -digits 1

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement

# new and moved cells lose the wires of their nets
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco: after, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, the rerouted nets without parasitics"
write_db $::env(ECO_OUT)/6_1_fill.odb
