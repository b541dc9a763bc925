# usage: CORNER=SS|TT|FF RESULTS=... [DB=... SDC=...] [PARASITICS=...] OUT=... openroad -threads 4 -exit -no_init -no_splash scripts/analysis/clock_arrivals.tcl
source [file join [file dirname [info script]] corner.tcl]
read_corner $::env(CORNER)
report_worst_slack -min
set block [ord::get_db_block]

# early and late rise arrival, in ps
proc arrival {pin} {
  set pin [get_pins $pin]
  return [format "%.2f %.2f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# tree cells from the clk port down; the branch is gclk below the gate, clk_regs below
# the balancing chain
set out [open $::env(OUT) w]
set tree_net {}
set nets [list [list [$block findNet clk] 0 root]]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net level branch
    if {[$net getName] in {gclk clk_regs}} {
      set branch [$net getName]
    }
    dict set tree_net [$net getName] $branch
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      puts $out [list cell $level $branch [$inst getName] [[$inst getMaster] getName] [$net getName] \
        {*}[arrival [pin_name [input_of $inst]]] {*}[arrival [pin_name $driver]]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$level + 1}] $branch]
        }
      }
    }
  }
  set nets $next
}

# registers next to clk ports through logic only, marked by the ports' group;
# scan_en reaches every register and is left out
proc port_group {name} {
  if {[regexp {^(clk|ring_clk|scan_en|ring_.*|scan_(in|out)\[11\])$} $name]} {
    return ""
  }
  if {[regexp {^scan_(in|out)} $name]} {
    return scan
  }
  if {$name eq "rst_n"} {
    return reset
  }
  return data
}

proc mark {inst group} {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $::port_registers $name] || $group ni [dict get $::port_registers $name]} {
    dict lappend ::port_registers $name $group
  }
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set group [port_group [$bterm getName]]
  if {$group eq "" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set seen {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          mark $inst $group
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    } else {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        mark $inst $group
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}

# register and macro clock pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [[$pin getNet] getName]
  set branch [expr {[dict exists $tree_net $net] ? [dict get $tree_net $net] : "ring"}]
  set name [string map {\\ {}} [$inst getName]]
  set side [expr {[dict exists $port_registers $name] ? [join [dict get $port_registers $name] ,] : "-"}]
  puts $out [list [expr {[$master isBlock] ? "sram" : "register"}] $name $branch $net $side {*}[arrival [pin_name $pin]]]
}
close $out
