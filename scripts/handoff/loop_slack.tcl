source [file dirname [info script]]/design.tcl

# endpoint groups
set registers {}
foreach cell [all_registers -cells] {
  lappend registers [get_full_name $cell] $cell
}
set groups {}
set feeds {}
set source [open $::env(HANDOFF_GROUPS)]
set number 0
while {[gets $source line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  set name [lindex $words 1]
  if {$kind eq "group" && [llength $words] > 2} {
    dict set groups $name [lrange $words 2 end]
  } elseif {$kind eq "feeds" && [llength $words] > 2 && [dict exists $groups $name]} {
    dict set feeds $name [lrange $words 2 end]
  } else {
    error "$::env(HANDOFF_GROUPS):$number: cannot read '$line'"
  }
}
close $source
if {![dict size $groups]} {
  error "$::env(HANDOFF_GROUPS) names no group"
}

set members {}
set member_names {}
dict for {name patterns} $groups {
  set cells {}
  dict for {full cell} $registers {
    foreach pattern $patterns {
      if {[string match $pattern $full]} {
        lappend cells $cell
        break
      }
    }
  }
  if {![llength $cells]} {
    error "group $name is empty: no register matches $patterns"
  }
  dict set members $name $cells
  foreach cell $cells {
    dict set member_names $name [get_full_name $cell] 1
  }
}

# macro pins that a group must feed
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::find_instance [$inst getName]]
  }
}
dict for {name pins} $feeds {
  if {![llength $macros]} {
    error "group $name must feed macros, and the design has none"
  }
  set fed 0
  set total 0
  foreach macro $macros {
    foreach pattern $pins {
      set found [get_pins -quiet [get_full_name $macro]/$pattern]
      if {![llength $found]} {
        error "macro [get_full_name $macro] has no pin $pattern"
      }
      foreach pin $found {
        incr total
        foreach cell [get_fanin -to $pin -flat -only_cells -startpoints_only] {
          if {[dict exists $member_names $name [get_full_name $cell]]} {
            incr fed
            break
          }
        }
      }
    }
  }
  puts $report "feeds $name macros [llength $macros] pins $total fed $fed"
  if {$fed != $total} {
    error "group $name drives only $fed of $total macro pins $pins"
  }
}

source [file dirname [info script]]/timing.tcl

# worst slack into each group
set check $::env(HANDOFF_CHECK)
set side [dict get {setup max hold min} $check]
set paths [file rootname $::env(HANDOFF_REPORT)].paths
file delete $paths
dict for {name cells} $members {
  set pins {}
  foreach cell $cells {
    set pin [$cell find_pin D]
    if {$pin eq "NULL"} {
      error "register [get_full_name $cell] of group $name has no D pin"
    }
    lappend pins $pin
  }
  set ends [find_timing_paths -to $pins -path_delay $side -sort_by_slack \
    -group_path_count [llength $pins] -endpoint_path_count 1]
  set timed {}
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    dict set timed [get_full_name [get_property $end endpoint]] 1
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {[dict size $timed] != [llength $pins]} {
    error "group $name: [expr {[llength $pins] - [dict size $timed]}] of its [llength $pins] registers have no timed $check path"
  }
  puts $report [format "group %s registers %d timed %d %s_slack_ps %.1f from %s to %s" $name [llength $cells] \
    [dict size $timed] $check [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
  set heading [open $paths a]
  puts $heading "group $name, worst $check path"
  close $heading
  report_checks -to [get_property $worst endpoint] -path_delay $side -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $paths
}

# whole design, to compare with sign-off's own figure
puts $report [format "worst %s_slack_ps %.1f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]

puts $report "end"
close $report
file rename -force $::env(HANDOFF_REPORT).tmp $::env(HANDOFF_REPORT)
