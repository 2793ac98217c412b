set shift_period 40.0

# clocks
# both clocks come from one tester edge in scan shift, so the crossings between them are timed as synchronous
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift mode holds scan enable and test mode on
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max 6.7 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 6.7 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs
set_input_delay {*}$fabric -max 6.7 [get_ports rst_fabric_n]
set_input_delay {*}$fabric -min 0.0 [get_ports rst_fabric_n]

# pixel input
set_input_delay {*}$core -max 3.8 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -max 3.8 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# result output
set_input_delay {*}$core -max 3.4 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.4 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*] res_last}]

# scan chain ends
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# core reset
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
# test mode bypasses the reset synchronizer and the tester changes rst_core_n outside the shift,
# so its arrival is bounded to one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on an asynchronous reset input
set_false_path -hold -from [get_ports rst_core_n]
