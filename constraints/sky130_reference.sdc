# clocks
create_clock -name clk_base -period 12.5 [get_ports clk_base]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# west links
set link_inputs [get_ports {link*_rx_data[*] link*_rx_valid link*_tx_credit}]
set link_outputs [get_ports {link*_tx_data[*] link*_tx_valid link*_rx_credit}]
set_input_delay -clock clk_base -max 3.2 $link_inputs
set_input_delay -clock clk_base -min 0.0 $link_inputs
set_output_delay -clock clk_base -max 3.2 $link_outputs
set_output_delay -clock clk_base -min 0.0 $link_outputs

# east fpga side
set fpga_inputs [get_ports {fpga_clk_in[*] fpga_bnd_in[*]}]
set fpga_outputs [get_ports {fpga_rep_*}]
set_input_delay -clock clk_base -max 2.9 $fpga_inputs
set_input_delay -clock clk_base -min 0.0 $fpga_inputs
set_output_delay -clock clk_base -max 2.9 $fpga_outputs
set_output_delay -clock clk_base -min 0.0 $fpga_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay -clock pclk -max 8.0 $apb_inputs
set_input_delay -clock pclk -min 0.0 $apb_inputs
set_output_delay -clock pclk -max 8.0 $apb_outputs
set_output_delay -clock pclk -min 0.0 $apb_outputs

# asynchronous resets
# the reset pins only clear the two-flop reset synchronizers in this mode, so one base period bounds them
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# removal at the synchronizers is absorbed by their second stage
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
# handshake through two-flop synchronizers with the command and read data held stable, so one base period bounds their skew
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_base]
# same handshake in the other direction
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_base] -to [get_clocks pclk]
# no phase relation between the clocks, so hold between them is not a real check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_base]
# as above, into the apb domain
set_false_path -hold -from [get_clocks clk_base] -to [get_clocks pclk]
