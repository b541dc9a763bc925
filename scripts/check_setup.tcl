# usage: make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=scripts/check_setup.tcl CHECK_ODB=3_3_place_gp.odb
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

source [file join [file dirname [info script]] report_failures.tcl]

# constraints
sta::redirect_string_begin
read_sdc $::env(APRICOT_SDC)
set log [split [sta::redirect_string_end] "\n"]
report_failures "constraints read without a warning" [lsearch -all -inline -regexp $log {WARNING|ERROR}]

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [split [sta::redirect_string_end] "\n"]
report_failures "check_setup clean" $log

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend problems "[$macro getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "[$macro getName] lies off the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
report_failures "[llength $macros] macros fixed on the die, apart" $problems

# supplies
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_failures "every supply pin on VDD or VSS" $problems
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  report_failures "$net has block pins" [expr {$supply ne "NULL" && [llength [$supply getBTerms]] ? "" : "none"}]
}

# Until the cells are legalized they sit off the rails, and the grid is
# judged with its fixed cells only (macros, taps, the clock gate).
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed] && [$inst isPlaced]} {
    set row [lindex [$block getRows] 0]
    if {([lindex [$inst getLocation] 1] - [[$row getBBox] yMin]) % [[$row getSite] getHeight] != 0} {
      set legal 0
      break
    }
  }
}
foreach net {VDD VSS} {
  if {$legal} {
    set failed [catch {check_power_grid -net $net} message]
  } else {
    set failed [catch {check_power_grid -net $net -floorplanning} message]
  }
  report_failures "$net grid connected[expr {$legal ? "" : " (fixed cells only)"}]" [expr {$failed ? $message : ""}]
}

if {$failures} {
  puts "check_setup: $failures failed"
  exit 1
}
puts "check_setup: all passed"
