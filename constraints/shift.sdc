# times in ps, loads in fF

set clk_period 10000
set ring_period 10000

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# clock tree latencies, once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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

# clk: every core port, 40% of the period. scan_en is an ordinary input
# here, so its paths to the scan enables of every chain (chain 11 on
# ring_clk included), to the clock gate's test enable and to the macro
# enables are timed, which covers the switch between shift and capture.
set clk_budget [expr {0.4 * $clk_period}]
set clk_inputs [get_ports {iss_valid iss_vop_* iss_mop_* vop_ready vwb_valid vwb_reg* vwb_data*
  mop_ready mdr_valid mdr_reg* mdr_data* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_outputs [get_ports {iss_ready vop_valid vop_src0* vop_src1* vop_src2* vop_ctl* vwb_ready
  mop_valid mop_a* mop_b* mop_fmt mop_first mop_last mop_ctl* mdr_ready scan_out[0] scan_out[1]
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10]}]
set_input_delay {*}$outside -min 0 $clk_inputs
set_input_delay {*}$outside -max $clk_budget $clk_inputs
set_output_delay {*}$outside -min 0 $clk_outputs
set_output_delay {*}$outside -max $clk_budget $clk_outputs

# ring_clk: configuration ring, reset and chain 11, 40% of the period
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[11]}]
set ring_outputs [get_ports {ring_out_* scan_out[11]}]
set_input_delay {*}$ring_outside -min 0 $ring_inputs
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
