# scan_replace does not run on this kit, so each DFFHQN is rebuilt as an
# SDFH of the same drive under its own name. The scan flops are LVT, as the
# flops are. SI stays open until the chains are stitched after global
# placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_} $master_name -> drive]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
    error "scan: [$inst getName] is a $master_name, which has no scan twin here"
  }
}

puts "scan: $swapped flops swapped for SDFH"

# The exceptions that named the old flops' pins went with them, and
# write_sdc would hand on what is left of them as blanket exceptions. This
# stage passes on the project's SDC instead, which later stages read afresh.
proc ::orfs_write_sdc {output_file} {
  file copy -force $::env(APRICOT_SDC) $output_file
}
