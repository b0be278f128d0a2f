# The tester drives both clocks in phase in this mode, so paths between them are timed as one clock's.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# scan shift: enable and test mode held high for the whole mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# core ports
set core_inputs [get_ports {slice_valid slice_data[*] slice_last slice_tag[*] slice_strikes[*] price_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {slice_ready price_valid price_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric ports: the AHB slave and chain 16
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] scan_in[16]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[16]}]
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# test_mode bypasses the reset synchronizers, so the tester drives every reset directly and holds it while
# the chains shift. Half the shift period bounds the reset's spread.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Crossings between the clocks keep their functional bounds. The clocks run in phase here, but their trees
# differ by most of a core cycle, so a crossing timed as one clock's path would miss hold that the
# synchronizers make harmless.

# Requests, acknowledges and status levels of the configuration handshake's two channels. A core cycle
# keeps the synchronizer's settling time as analysed.
set_max_delay 937.5 -ignore_clock_latency -from [get_cells u_cfg_cdc.request_q*] -to [get_cells u_cfg_cdc.u_request_sync.sync_q1*]
set_false_path -hold -from [get_cells u_cfg_cdc.request_q*] -to [get_cells u_cfg_cdc.u_request_sync.sync_q1*]
# the acknowledge, the core's valid flag and busy share one synchronizer in clk_fabric
set_max_delay 937.5 -ignore_clock_latency -from [get_cells {u_cfg_cdc.ack_q* u_cfg_cdc.config_valid_q* u_slice_ctrl.busy_q*}] -to [get_cells u_cfg_cdc.u_status_sync.sync_q1*]
set_false_path -hold -from [get_cells {u_cfg_cdc.ack_q* u_cfg_cdc.config_valid_q* u_slice_ctrl.busy_q*}] -to [get_cells u_cfg_cdc.u_status_sync.sync_q1*]

# The grid pair changes only as a request starts, a fabric cycle ahead of it, and only while the core
# holds no request that it could still load. The core loads it on a synchronized request. A core cycle of
# bound leaves that fabric cycle spare.
set_max_delay 937.5 -ignore_clock_latency -from [get_cells {u_cfg_cdc.held_n_q* u_cfg_cdc.held_u_q*}] -to [get_cells {u_cfg_cdc.grid_n_q* u_cfg_cdc.trunc_u_q*}]
set_false_path -hold -from [get_cells {u_cfg_cdc.held_n_q* u_cfg_cdc.held_u_q*}] -to [get_cells {u_cfg_cdc.grid_n_q* u_cfg_cdc.trunc_u_q*}]

# Error flags cross by a four-phase handshake. The flags are held from the request until the acknowledge
# returns, and the fabric loads them on its synchronized request, so they share the request's bound.
set_max_delay 937.5 -ignore_clock_latency -from [get_cells u_cfg_cdc.error_request_q*] -to [get_cells u_cfg_cdc.u_error_request_sync.sync_q1*]
set_false_path -hold -from [get_cells u_cfg_cdc.error_request_q*] -to [get_cells u_cfg_cdc.u_error_request_sync.sync_q1*]
# held flags, loaded by the fabric on the synchronized request
set_max_delay 937.5 -ignore_clock_latency -from [get_cells u_cfg_cdc.error_hold_q*] -to [get_cells u_cfg_cdc.error_set_q*]
set_false_path -hold -from [get_cells u_cfg_cdc.error_hold_q*] -to [get_cells u_cfg_cdc.error_set_q*]
# acknowledge back to the core
set_max_delay 937.5 -ignore_clock_latency -from [get_cells u_cfg_cdc.error_ack_q*] -to [get_cells u_cfg_cdc.u_error_ack_sync.sync_q1*]
set_false_path -hold -from [get_cells u_cfg_cdc.error_ack_q*] -to [get_cells u_cfg_cdc.u_error_ack_sync.sync_q1*]

# The slice and price counters cross in Gray code, and each word changes in at most one bit a core cycle,
# through a core reset too. Their skew must stay under a core cycle, or the fabric could sample two
# changed bits.
set_max_delay 937.5 -ignore_clock_latency -from [get_cells {u_cfg_cdc.slice_gray_q* u_cfg_cdc.price_gray_q*}] -to [get_cells u_cfg_cdc.u_count_sync.sync_q1*]
set_false_path -hold -from [get_cells {u_cfg_cdc.slice_gray_q* u_cfg_cdc.price_gray_q*}] -to [get_cells u_cfg_cdc.u_count_sync.sync_q1*]

# A reset that reaches an output through the bypass of its synchronizer has the output's budget on top of
# the reset's own bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}] -to [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
