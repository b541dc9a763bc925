# Yosys names each flop after the net it drives plus its own cell type
# ($_SDFFE_PP0P_ and the like), so a register that drives a module port
# takes the port's name (u_sync.clk_on for clk_on_q). The suffix is
# dropped so that the flops keep these names from here to sign-off.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z]*DFF[A-Z]*_[A-Z0-9]+_$} [$inst getName] -> register]} {
    if {[$block findInst $register] ne "NULL"} {
      error "registers: $register is taken"
    }
    $inst rename $register
    incr renamed
  }
}
puts "registers: $renamed flops named after their registers"
