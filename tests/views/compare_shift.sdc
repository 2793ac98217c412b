set port_delay 1.0

# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_propagated_clock [all_clocks]

# on-chip variation
# the models hold sign-off's 5% derate inside their setup and hold arcs, where a cell delay derate
# does not reach, so both sides are timed with it. Without it every input check of a model reads
# 5% of its path and clock insertion worse than the layout
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift mode holds scan enable and test mode on
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
set_input_transition 0.1 [all_inputs]
set_load 0.020 [all_outputs]

# scan chain ends
set fabric [list -clock clk_fabric -reference_pin [get_ports clk_fabric]]
set core [list -clock clk_core -reference_pin [get_ports clk_core]]
set_input_delay {*}$fabric $port_delay [get_ports {scan_in[0]}]
set_input_delay {*}$core $port_delay [get_ports {scan_in[1] scan_in[6]}]
set_output_delay {*}$core $port_delay [get_ports {scan_out[0] scan_out[7]}]

# AHB-Lite slave
set_input_delay {*}$fabric $port_delay [get_ports {ahb_haddr[5] ahb_hwdata[17] ahb_htrans[1]}]
set_output_delay {*}$fabric $port_delay [get_ports {ahb_hrdata[9] ahb_hreadyout}]

# pixel input
set_input_delay {*}$core $port_delay [get_ports {pix_valid pix_data[37]}]
set_output_delay {*}$core $port_delay [get_ports pix_ready]

# result output
set_input_delay {*}$core $port_delay [get_ports res_ready]
set_output_delay {*}$core $port_delay [get_ports {res_data[22] res_valid res_first}]
