# usage: DB=... openroad -exit -no_init -no_splash scripts/analysis/clock_mouths.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "clock_mouths: FAIL: $message"
  incr ::failures
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# bank channels
set top 0
set channels {}
for {set bank 0} {$bank < 4} {incr bank} {
  set lo [[$block findInst "u_bank$bank.u_sram_lo.u_macro"] getBBox]
  set hi [[$block findInst "u_bank$bank.u_sram_hi.u_macro"] getBBox]
  set top [expr {max($top, [$lo yMax], [$hi yMax])}]
  lappend channels [list $bank [$lo xMax] [$hi xMin]]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  foreach channel $::channels {
    lassign $channel bank x_min x_max
    if {$x >= $x_min && $x < $x_max && $y < $::top} {
      return "channel $bank"
    }
  }
  return outside
}

# register sinks of a clock net in one place only
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set places {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    dict set places [place_of [$iterm getInst]] 1
  }
  if {[dict size $places] > 1} {
    fail "[$net getName] has register sinks in [join [dict keys $places] {, }]"
  }
  incr nets
}
if {$nets == 0} {
  fail "no clock net found"
}
puts "clock_mouths: $nets clock nets checked"

# macro clocks from their bank's mouth, through buffers only up to gclk
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set bank [lindex [split [$inst getName] .] 0]
  set net [[$inst findITerm clk] getNet]
  set buffers {}
  while {$net ne "NULL" && [$net getName] ne "gclk"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      set net NULL
      break
    }
    lappend buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    fail "[$inst getName] is not clocked from gclk through buffers"
  } elseif {"clkbuf_sram_mouth_[string range $bank 6 end]" ni $buffers} {
    fail "[$inst getName] does not hang from its bank's mouth"
  } else {
    puts "clock_mouths: [$inst getName] [llength $buffers] buffers below gclk"
  }
}
if {$macros != 8} {
  fail "found $macros macros, not 8"
}

# tree buffers without loads; dummy loads of the tree builder do not count
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[$inst findITerm A] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set load_output [$load findITerm Y]
    set dummy [expr {[string match clkload* [$load getName]] && $load_output ne "NULL" && [$load_output getNet] eq "NULL"}]
    if {![$iterm isOutputSignal] && !$dummy} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    fail "[$inst getName] on [[[$inst findITerm A] getNet] getName] drives no load"
  }
}

if {$failures} {
  puts "clock_mouths: $failures failures"
  exit 1
}
puts "clock_mouths: pass"
