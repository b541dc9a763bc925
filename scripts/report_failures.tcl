set failures 0
proc report_failures {what lines} {
  set lines [lsearch -all -inline -not -regexp $lines {^\s*$}]
  if {[llength $lines]} {
    incr ::failures
    puts "FAIL: $what"
    foreach line [lrange $lines 0 19] {
      puts "  $line"
    }
  } else {
    puts "pass: $what"
  }
}
