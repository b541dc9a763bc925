foreach var {HANDOFF_LIBS HANDOFF_REPORT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "$var is not set"
  }
}

# The cell libraries warn about timing groups on output ports, which are harmless.
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# design, from the netlist when one is given
if {[info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) ne ""} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design apricot
  set design $::env(HANDOFF_NETLIST)
} else {
  read_db $::env(HANDOFF_ODB)
  set design $::env(HANDOFF_ODB)
}

file mkdir [file dirname $::env(HANDOFF_REPORT)]
set report [open $::env(HANDOFF_REPORT).tmp w]
puts $report "design $design"
