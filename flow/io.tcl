set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    error "io: no port matches $pattern"
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}

# bit i of every bus, then bit i+1, so that a lane's wires leave together
proc interleave {args} {
  set names {}
  for {set i 0} {$i < [llength [lindex $args 0]]} {incr i} {
    foreach bus $args {
      lappend names [lindex $bus $i]
    }
  }
  return $names
}

# Spread the names evenly from start to end (um) along one edge, on the
# routing tracks of the layer. The pins are fixed, so that the placement
# stage's pin placer keeps them.
proc place_edge {edge layer start end names} {
  set block [ord::get_db_block]
  set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set die_height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set pitch 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  if {$step < 2 * $pitch} {
    error "io: [llength $names] pins do not fit on the $edge edge between $start and $end um"
  }
  set i 0
  foreach name $names {
    set along [expr {$start + ($i + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along];           set size {0.240 0.024} }
      east  { set location [list $die_width $along];  set size {0.240 0.024} }
      north { set location [list $along $die_height]; set size {0.024 0.240} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr i
  }
}

# west: scan, issue with the clock beside iss_valid, resets, ring
# The macros block M1 to M4 along the lower west edge, so the west pins
# start above the macro row.
set macro_top [expr {[$core yMin] / double($dbu) + 84.0 + 4.0}]
set west [concat \
  [port_names scan_out*] [port_names scan_in*] [port_names scan_en] \
  [port_names iss_mop_*] [port_names iss_vop_*] \
  [port_names iss_ready] [port_names iss_valid] [port_names clk] [port_names rst_n] \
  [port_names ring_rst_n] [port_names ring_clk] [port_names ring_in_*] [port_names ring_out_*]]
place_edge west M4 $macro_top [expr {$die_height - 2.0}] $west

# north: vector write-back, then the vector port with its operands by lane
set north [concat \
  [port_names vwb_valid] [port_names vwb_ready] [port_names vwb_reg*] [port_names vwb_data*] \
  [port_names vop_valid] [port_names vop_ready] [port_names vop_ctl*] \
  [interleave [port_names vop_src0*] [port_names vop_src1*] [port_names vop_src2*]]]
place_edge north M5 2.0 [expr {$die_width - 2.0}] $north

# east: matrix drain below, matrix port above with A and B by lane
set east [concat \
  [port_names mdr_valid] [port_names mdr_ready] [port_names mdr_reg*] [port_names mdr_data*] \
  [port_names mop_valid] [port_names mop_ready] [port_names mop_fmt] [port_names mop_first] \
  [port_names mop_last] [port_names mop_ctl*] \
  [interleave [port_names mop_a*] [port_names mop_b*]]]
place_edge east M4 2.0 [expr {$die_height - 2.0}] $east

set placed [llength [concat $west $north $east]]
if {$placed != [llength [$block getBTerms]]} {
  error "io: $placed of [llength [$block getBTerms]] ports placed"
}
