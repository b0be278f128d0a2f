create_clock -name clk_core -period 937.5 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode: the scan enable is held low by the spine
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]

# every port is registered on both sides of the boundary, so each side gets half the period
set_input_delay {*}$outside -max 470 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 470 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
