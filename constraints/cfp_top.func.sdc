create_clock -name clk_core -period 937.5 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# functional mode: scan and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# slice input, west edge
set slice_inputs [get_ports {slice_valid slice_data[*] slice_last slice_tag[*] slice_strikes[*]}]
set_input_delay {*}$core -max 420 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max 420 [get_ports slice_ready]
set_output_delay {*}$core -min 0 [get_ports slice_ready]

# price output, east edge
set_input_delay {*}$core -max 375 [get_ports price_ready]
set_input_delay {*}$core -min 0 [get_ports price_ready]
set_output_delay {*}$core -max 375 [get_ports {price_valid price_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {price_valid price_data[*]}]

# AHB-Lite slave, west edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Chain 16 is the fabric chain, the others run on clk_core.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core 0 $core_scan_in
set_output_delay {*}$core 0 $core_scan_out
set_input_delay {*}$fabric 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric 0 [get_ports {scan_out[16]}]
# scan_en is 0 here, so the scan inputs reach no register's D through the scan multiplexers and the scan
# outputs carry nothing. The shift mode times these ports with their own budgets.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# core reset
set core_syncs [get_cells {u_core_reset_sync.sync_q* u_egress_reset_sync.sync_q*}]

# The reset is asserted asynchronously and released through the synchronizers in the west head and the
# east tail. A core cycle keeps the two releases within a cycle of each other. The assertion reaches
# slice_ready and price_valid only through the synchronizers' clear, which timing does not follow, so
# no bound to the ports is written here; the testbench checks that they fall as the reset is asserted.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_syncs

# fabric reset, the same bound in fabric cycles
set fabric_syncs [get_cells u_fabric_reset_sync.sync_q*]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_fabric_n] -to $fabric_syncs
set_false_path -hold -from [get_ports rst_fabric_n]

# clk_core and clk_fabric are asynchronous. Every path between them ends in a synchronizer or in held data
# that a synchronized signal loads, and each is bounded below. No other path crosses.

# Requests, acknowledges and status levels of the configuration handshake's two channels. A core cycle
# keeps the synchronizer's settling time as analysed.
set_max_delay 937.5 -ignore_clock_latency -from [get_cells u_cfg_cdc.request_q*] -to [get_cells u_cfg_cdc.u_request_sync.sync_q1*]
set_false_path -hold -from [get_cells u_cfg_cdc.request_q*] -to [get_cells u_cfg_cdc.u_request_sync.sync_q1*]
# the fabric's reset level, which stops the core from loading a request that the reset dropped
set_max_delay 937.5 -ignore_clock_latency -from [get_cells u_fabric_reset_sync.sync_q2*] -to [get_cells u_cfg_cdc.u_fabric_run_sync.sync_q1*]
set_false_path -hold -from [get_cells u_fabric_reset_sync.sync_q2*] -to [get_cells u_cfg_cdc.u_fabric_run_sync.sync_q1*]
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

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
