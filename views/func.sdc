# times in ps, loads in fF

set clk_period 1176
set ring_period 10000
set signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# clock tree latencies, once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan mode
if {$signoff} {
  # Shift is off in functional operation. The flow leaves scan_en free, so
  # that shift paths get hold repair there.
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# The flow holds input hold paths to 20 ps more than sign-off does. In
# route-02 the flow repaired hold with a 10 ps margin on global-route
# parasitics, and sign-off then found input paths up to 11.3 ps short at
# the fast corner (vwb_data to u_wb.vwb_pend_data, the worst of 22
# endpoints) and 1.5 ps short at the typical corner (vop_ready to
# u_sync.vop_fire_q, the only one). Sign-off uses 0.
set in_min [expr {$signoff ? 0 : -20}]

# clk: issue port
set_input_delay {*}$outside -min $in_min [get_ports {iss_valid iss_vop_* iss_mop_*}]
set_input_delay {*}$outside -max 470 [get_ports {iss_valid iss_vop_* iss_mop_*}]
set_output_delay {*}$outside -min 0 [get_ports iss_ready]
set_output_delay {*}$outside -max 470 [get_ports iss_ready]

# clk: vector ALU port
set_input_delay {*}$outside -min $in_min [get_ports vop_ready]
set_input_delay {*}$outside -max 530 [get_ports vop_ready]
set_output_delay {*}$outside -min 0 [get_ports {vop_valid vop_src0* vop_src1* vop_src2* vop_ctl*}]
set_output_delay {*}$outside -max 530 [get_ports {vop_valid vop_src0* vop_src1* vop_src2* vop_ctl*}]

# clk: vector write-back
set_input_delay {*}$outside -min $in_min [get_ports {vwb_valid vwb_reg* vwb_data*}]
set_input_delay {*}$outside -max 590 [get_ports {vwb_valid vwb_reg* vwb_data*}]
set_output_delay {*}$outside -min 0 [get_ports vwb_ready]
set_output_delay {*}$outside -max 590 [get_ports vwb_ready]

# clk: matrix core port
set_input_delay {*}$outside -min $in_min [get_ports mop_ready]
set_input_delay {*}$outside -max 640 [get_ports mop_ready]
set_output_delay {*}$outside -min 0 [get_ports {mop_valid mop_a* mop_b* mop_fmt mop_first mop_last mop_ctl*}]
set_output_delay {*}$outside -max 640 [get_ports {mop_valid mop_a* mop_b* mop_fmt mop_first mop_last mop_ctl*}]

# clk: matrix drain
set_input_delay {*}$outside -min $in_min [get_ports {mdr_valid mdr_reg* mdr_data*}]
set_input_delay {*}$outside -max 590 [get_ports {mdr_valid mdr_reg* mdr_data*}]
set_output_delay {*}$outside -min 0 [get_ports mdr_ready]
set_output_delay {*}$outside -max 590 [get_ports mdr_ready]

# clk: reset and scan, 40% of the period
set clk_budget [expr {0.4 * $clk_period}]
set clk_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside -min $in_min $clk_inputs
set_input_delay {*}$outside -max $clk_budget $clk_inputs
set_output_delay {*}$outside -min 0 $clk_outputs
set_output_delay {*}$outside -max $clk_budget $clk_outputs

# ring_clk: configuration ring, reset and chain 11, 40% of the period
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[11]}]
set ring_outputs [get_ports {ring_out_* scan_out[11]}]
set_input_delay {*}$ring_outside -min $in_min $ring_inputs
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs

# crossings
# Every crossing is bounded by one core period, so that a synchronizer
# keeps most of a cycle to resolve and held data settles before the
# qualifier that samples it. The two clocks have no fixed phase, so no
# crossing has a hold check.

# ring to core: first stages of the configuration request and the status acknowledge
set core_sync [get_pins {u_sync.u_sync_cfg_req.stage1_q*/D u_sync.u_sync_status_ack.stage1_q*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync ;# no phase between the clocks

# ring to core: configuration word (hold_q, which takes the name of the port
# cfg_data), held until the synchronized request captures it
set config_word [get_pins u_ring.cfg_data*/CLK]
set config_shadow [get_pins {u_sync.clk_on*/D u_sync.age_limit*/D}]
set_max_delay 1176 -ignore_clock_latency -from $config_word -to $config_shadow
set_false_path -hold -from $config_word -to $config_shadow ;# no phase between the clocks

# core to ring: first stages of the acknowledge, the reload request and the status request
set ring_sync [get_pins {u_ring.u_sync_cfg_ack.stage1_q*/D u_ring.u_sync_reload.stage1_q*/D
  u_ring.u_sync_status_req.stage1_q*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to $ring_sync
set_false_path -hold -from [get_clocks clk] -to $ring_sync ;# no phase between the clocks

# core to ring: status snapshot (snapshot_q, named after the port status_data),
# held until the synchronized request captures it
set status_word [get_pins u_sync.status_data*/CLK]
set status_copy [get_pins {u_ring.mrows_q*/D u_ring.vops_q*/D}]
set_max_delay 1176 -ignore_clock_latency -from $status_word -to $status_copy
set_false_path -hold -from $status_word -to $status_copy ;# no phase between the clocks

# flow only
if {!$signoff} {
  # scan_en is timed against clk but also reaches the ring registers.
  # Sign-off holds it constant, and no chain crosses the clocks.
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]

  # scan_en changes only in shift, whose period is 10 ns, and sign-off holds
  # it at 0 in func. Its setup is judged here over eight core periods
  # (9.4 ns), and its hold at the same edge as before.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}
