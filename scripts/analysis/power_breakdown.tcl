read_db $::env(DB)
source [file join [file dirname [info script]] ../own/power_libs.tcl]
read_sdc $::env(SDC)

# parasitics
source $::env(RC)
set out [open $::env(OUT) w]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "POWER parasitics from $::env(SPEF)"
  puts $out [list parasitics extracted $::env(SPEF)]
} else {
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement (estimate_parasitics -placement), not extracted"
  puts $out [list parasitics estimated placement]
}

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
report_power -digits 6

set scene [sta::cmd_scene]
foreach clock [get_clocks *] {
  puts $out [list clock [get_full_name $clock] [sta::time_ui_sta [get_property $clock period]] \
    [lmap source [get_property $clock sources] {get_full_name $source}]]
}
foreach port [get_ports *] {
  puts $out [list port [get_full_name $port] [get_property $port direction]]
}
set powers [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} first {0 4 8 12 16 20} {
  puts $out [list group $group {*}[lrange $powers $first [expr {$first + 3}]]]
}

# nets
set net_count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  puts $out [list net [get_full_name $net] [sta::Net_capacitance $net $scene max] \
    [sta::Net_pin_capacitance $net $scene max] [sta::Net_wire_capacitance $net $scene max] \
    [expr {$db_net eq "NULL" ? "-" : [$db_net getSigType]}]]
  incr net_count
}

# cells and their pins
# A register's clock pin keeps its activity in the passes below, and
# every other pin loses it, output pins first.
set registers {}
set register_outputs {}
set register_inputs {}
set cell_count 0
set pin_count 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [$master isSequential] ? "sequential" : "logic"}]
  puts $out [list cell $name [$master getName] $kind {*}[sta::instance_power $inst $scene]]
  incr cell_count
  set outputs {}
  set inputs {}
  set clock_output 0
  foreach pin [get_pins -of_objects $inst] {
    set net [$pin net]
    set direction [get_property $pin direction]
    set port [$pin liberty_port]
    set cap [expr {$direction eq "input" && $port ne "NULL" ? [$port capacitance $scene max] : 0.0}]
    set activity [get_property $pin activity]
    puts $out [list pin $name [get_property $pin lib_pin_name] $direction \
      [expr {$net eq "NULL" ? "-" : [get_full_name $net]}] {*}$activity $cap]
    incr pin_count
    if {$direction eq "output"} {
      lappend outputs $pin [lindex $activity 1]
      if {$net ne "NULL" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        set clock_output 1
      }
    } elseif {![get_property $pin is_register_clock]} {
      lappend inputs $pin [lindex $activity 1]
    }
  }
  if {$kind eq "sequential" && !$clock_output} {
    lappend registers $inst
    lappend register_outputs {*}$outputs
    lappend register_inputs {*}$inputs
  }
}

# register internal power without output, then without data activity
foreach {pin duty} $register_outputs {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach inst $registers {
  puts $out [list without_output [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]]
}
foreach {pin duty} $register_inputs {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach inst $registers {
  puts $out [list clock_only [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]]
}

puts $out [list end $cell_count $pin_count $net_count [llength $registers]]
close $out
