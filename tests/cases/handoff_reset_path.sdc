# times in ps, loads in fF

create_clock -name clk -period 1176 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_input_delay -clock clk 470 [get_ports {rst_n iss_valid vwb_valid mdr_valid}]
set_output_delay -clock clk 590 [get_ports {iss_ready vwb_ready mdr_ready mop_valid}]
set_load 5 [all_outputs]
