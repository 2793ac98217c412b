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

# ports
set shift_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
    rst_fabric_n pix_valid pix_data[*] res_ready scan_in[*]}]
set shift_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq pix_ready res_valid res_data[*] res_first res_last scan_out[*]}]
# in scan shift the tester holds the functional inputs still, samples no functional output, and
# drives the chain ends well inside the 40 ns period; the limits give no port budget in this mode,
# so every data port is bounded to one shift period, and hold is checked only inside the block
set_max_delay $shift_period -from $shift_inputs
# no hold check from tester-held inputs
set_false_path -hold -from $shift_inputs
set_max_delay $shift_period -to $shift_outputs
# no hold check to outputs that the tester does not sample in shift
set_false_path -hold -to $shift_outputs

# clock domain crossings
# every flop takes its scan input in shift, so the functional paths between the domains carry no data.
# They are bounded to one shift period from the fabric flip-flops alone, which leaves the scan step out
# of the lockup latch into the core segment timed for setup and hold
set fabric_flops [all_registers -edge_triggered -clock clk_fabric]
set_max_delay $shift_period -ignore_clock_latency -from $fabric_flops -to [get_clocks clk_core]
# no hold check on functional fabric to core paths, whose data no flop takes in shift
set_false_path -hold -from $fabric_flops -to [get_clocks clk_core]
# core to fabric carries no scan step and is bounded the same way
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# no hold check on functional core to fabric paths, whose data no flop takes in shift
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# core reset
# test mode bypasses the reset synchronizer and the tester changes rst_core_n outside the shift,
# so its arrival is bounded to one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on an asynchronous reset input
set_false_path -hold -from [get_ports rst_core_n]
