# A hand-off SDC as the integration reads it: the kit's and the macro's
# views, the final netlist and that file alone.
foreach var {VIEWS_LIBS VIEWS_LEFS VIEWS_NETLIST VIEWS_SDC VIEWS_REWRITE} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "$var is not set"
  }
}
unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE ::clock_tree_built

suppress_message STA 1212
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design apricot

source [file join [file dirname [info script]] ../report_failures.tcl]

# The integration has none of this machine's files, so the SDC may read
# nothing but itself.
rename source ::views_source
proc source {args} {
  set file [lindex $args end]
  if {[file normalize $file] ne [file normalize $::env(VIEWS_SDC)]} {
    error "the constraints read $file, which lies outside them"
  }
  uplevel 1 [list ::views_source {*}$args]
}

sta::redirect_string_begin
set failed [catch {read_sdc $::env(VIEWS_SDC)} message]
set log [split [sta::redirect_string_end] "\n"]
if {$failed} {
  lappend log "ERROR $message"
}
report_failures "$::env(VIEWS_SDC) read alone, without a warning or an unknown object" \
  [lsearch -all -inline -regexp $log {WARNING|ERROR|Warning|Error}]

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set log [split [sta::redirect_string_end] "\n"]
report_failures "check_setup clean: every port has its delay, every register its clock" $log

# OpenSTA passes no rising edge through the kit's clock gate while its SE
# is held at 1 (shift), so the registers and macros below the gate are
# untimed in this session; sign-off times them. Endpoints are therefore
# judged apart from the registers clocked through such a gate, the inputs
# of those registers and macros, and ports fed only by them.
set block [ord::get_db_block]
set gated {}
set waiting {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  if {[sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == SE"]] eq "1"} {
    lappend waiting [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
  }
}
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $gated [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict set gated [$inst getName] 1
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
}

proc fed_by_gated {net} {
  global gated fed
  set name [$net getName]
  if {[info exists fed($name)]} {
    return $fed($name)
  }
  set fed($name) 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $gated [$inst getName]]} {
      return [set fed($name) 1]
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![fed_by_gated [$input getNet]]} {
        return 0
      }
    }
    return [set fed($name) 1]
  }
  return 0
}

set loose {}
set behind 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach label [lrange $finding 1 end] {
    set pin [get_pins -quiet $label]
    if {$pin ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      set owner [[$iterm getInst] getName]
      set net [$iterm getNet]
    } else {
      set owner "."
      set net [[sta::sta_to_db_port [get_ports $label]] getNet]
    }
    if {($owner ne "." && [dict exists $gated $owner]) || ($net ne "NULL" && [fed_by_gated $net])} {
      incr behind
    } else {
      lappend loose $label
    }
  }
}
report_failures "no unconstrained endpoint apart from those below a clock gate held open by SE" $loose
puts "note: $behind endpoints below a clock gate with SE held at 1 are untimed in this session (sign-off times them)"

write_sdc -no_timestamp $::env(VIEWS_REWRITE)

if {$failures} {
  puts "check_sdc: $failures failed"
  exit 1
}
puts "check_sdc: all passed"
