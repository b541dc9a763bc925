# Slew violators, shared by both repair passes on the routed database.

# pins over the slew limit, read from the checker's report
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] ||
        [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "eco: unparsed line in the slew report: '$line'"
  }
  return [lsort -unique $pins]
}
