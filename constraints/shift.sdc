# clocks
create_clock -name clk_base -period 40.0 [get_ports clk_base]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: the reset pins reach the flops directly, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set base [at_mean_arrival clk_base]
set apb [at_mean_arrival pclk]

# scan enable
# scan_en switches between the last shift and the capture pulse, and back after it, so it is timed against both shift
# clocks with the test controller's budget rather than held by case analysis
set_input_delay {*}$base -max 20.0 [get_ports scan_en]
set_input_delay {*}$base -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]

# scan chains: eight on clk_base, the last on pclk
set base_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set base_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$base -max 10.0 $base_scan_in
set_input_delay {*}$base -min 0.0 $base_scan_in
set_output_delay {*}$base -max 10.0 $base_scan_out
set_output_delay {*}$base -min 0.0 $base_scan_out
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# west links
set link_inputs [get_ports {link*_rx_data[*] link*_rx_valid link*_tx_credit}]
set link_outputs [get_ports {link*_tx_data[*] link*_tx_valid link*_rx_credit}]
set_input_delay {*}$base -max 3.2 $link_inputs
set_input_delay {*}$base -min 0.0 $link_inputs
set_output_delay {*}$base -max 3.2 $link_outputs
set_output_delay {*}$base -min 0.0 $link_outputs

# east fpga side
set fpga_inputs [get_ports {fpga_clk_in[*] fpga_bnd_in[*]}]
set fpga_outputs [get_ports {fpga_rep_*}]
set_input_delay {*}$base -max 2.9 $fpga_inputs
set_input_delay {*}$base -min 0.0 $fpga_inputs
set_output_delay {*}$base -max 2.9 $fpga_outputs
set_output_delay {*}$base -min 0.0 $fpga_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# asynchronous resets
# in shift the reset pins drive every flop through the test_mode bypass and are held inactive while shifting, so half a shift period bounds the reset tree
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# removal is not checked from a pin that has no clock relation to the flops it clears
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
# the two shift clocks come from separate pins with no phase relation and no chain mixes them, so functional crossings get one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_base]
# same bound for the crossings into the apb domain
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_base] -to [get_clocks pclk]
# hold between unrelated clocks is not a real check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_base]
# as above, from the base clock into the apb domain
set_false_path -hold -from [get_clocks clk_base] -to [get_clocks pclk]
