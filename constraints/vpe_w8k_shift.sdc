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

# skew between the clock pins
# the chip brings both clocks from one tester edge and may deliver them up to 5 ns apart at the
# pins; the only scan step between the domains is the lockup latch, timed with that much more
# uncertainty in each direction
set pin_skew 5.0
set_clock_uncertainty -setup [expr {1.2 + $pin_skew}] -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_clock_uncertainty -setup [expr {1.2 + $pin_skew}] -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# scan chain ends
# the chip changes scan_in from 0 to 20 ns after the edge at the clock pin of the chain's first flop,
# and takes scan_out on the next edge at the clk_core pin with 20 ns of its own; both count from
# the pin, not from the mean register arrival, so the first flops see the full insertion delay
set_input_delay -clock clk_fabric -max 20.0 [get_ports {scan_in[0]}]
set_input_delay -clock clk_fabric -min 0.0 [get_ports {scan_in[0]}]
set_input_delay -clock clk_core -max 20.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -clock clk_core -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

# functional ports
set shift_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
    rst_fabric_n pix_valid pix_data[*] res_ready}]
set shift_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq pix_ready res_valid res_data[*] res_first res_last}]
# in scan shift the tester holds the functional inputs still and samples no functional output;
# the limits give no port budget in this mode, so every functional port is bounded to one shift
# period, and hold is checked only inside the block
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
