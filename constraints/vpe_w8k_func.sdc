set core_period 8.474
set fabric_period 13.333

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.255 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# the bus reset is released on a fabric edge and timed by recovery and removal
set_input_delay {*}$fabric -max 6.7 [get_ports rst_fabric_n]
set_input_delay {*}$fabric -min 0.0 [get_ports rst_fabric_n]
# the limits give rst_fabric_n no budget of its own, so its recovery check is bounded to one
# fabric period after the AHB inputs' arrival, and removal stays checked
set_max_delay $fabric_period -from [get_ports rst_fabric_n] -to [get_clocks clk_fabric]

# pixel input
set_input_delay {*}$core -max 3.8 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -max 3.8 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# result output
set_input_delay {*}$core -max 3.4 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.4 [get_ports {res_valid res_data[*] res_first res_last}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*] res_first res_last}]

# scan chain ends
# the limits give the chain ends no budget, so scan_in is bounded to one core period
set_max_delay $core_period -from [get_ports {scan_in[*]}]
# functional use never changes scan_in, so its hold is not checked
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out leaves within the result output's share of the core period
set_max_delay [expr {$core_period - 3.4}] -to [get_ports {scan_out[*]}]
# no hold check on a port that functional use never samples
set_false_path -hold -to [get_ports {scan_out[*]}]

# core reset
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
# rst_core_n is asynchronous and reaches only the two-stage reset synchronizer, which
# takes both its edges, so its arrival is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on an asynchronous reset input
set_false_path -hold -from [get_ports rst_core_n]

# clock domain crossings
# core to fabric goes through two-stage synchronizers and holding registers read after a
# synchronized handshake, so only the skew between bits is bounded, to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# fabric to core is built the same way and bounded the same way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
