# usage: RESULTS=... [DB=... SDC=...] [PARASITICS=...] OUT=... openroad -threads 4 -exit -no_init -no_splash scripts/analysis/hold_buffers.tcl
source [file join [file dirname [info script]] corner.tcl]
read_corner FF
report_worst_slack -min
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[$master isSequential]} {
    return [expr {$pin in {SI D SE QN Q} ? $pin : "reg"}]
  }
  return logic
}

# loads reached through buffers, as {kind pin}
proc sinks_of {iterm} {
  set found {}
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      set found [concat $found [sinks_of [$inst findITerm Y]]]
    } else {
      lappend found [list [kind $load] [pin_name $load]]
    }
  }
  return $found
}

# the driver reached back through buffers, as {kind pin}
proc source_of {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {none -}
  }
  set inst [$driver getInst]
  if {[is_buffer $inst]} {
    return [source_of [$inst findITerm A]]
  }
  return [list [kind $driver] [pin_name $driver]]
}

# start and end of the worst hold path through a pin
proc worst_path {pin} {
  set ends [find_timing_paths -through [get_pins $pin] -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    return {unconstrained unconstrained}
  }
  set end [lindex $ends 0]
  return [list [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
}

# classes
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set sinks [sinks_of [$inst findITerm Y]]
  lassign [source_of [$inst findITerm A]] source_kind source
  set sink_kinds [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
  set start -
  set end -
  if {"sram" in $sink_kinds} {
    set class sram
  } elseif {$source_kind eq "port"} {
    set class input
  } elseif {$sink_kinds eq "SI" && $source_kind in {QN Q}} {
    set class scan
  } elseif {$source_kind in {QN Q} && [llength $sink_kinds] == 1 && $sink_kinds in {D SE reg}} {
    set class register
  } else {
    # through logic, or loads of more than one kind: the worst hold path decides
    lassign [worst_path [$inst getName]/Y] start end
    set end_inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $end]]]
    if {$start eq "unconstrained"} {
      set class other
    } elseif {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
      set class sram
    } elseif {[string first / $start] < 0} {
      set class input
    } elseif {[regexp {/(CLK|QN?)$} $start] && [string match */SI $end]} {
      set class scan
    } elseif {[regexp {/(CLK|QN?)$} $start] && $end_inst ne "NULL"} {
      set class register
    } else {
      set class other
    }
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  puts $out [list [$inst getName] $class $area $source_kind $source $start $end [lsort -unique $sinks]]
}
close $out
