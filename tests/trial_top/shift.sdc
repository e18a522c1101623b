# clocks
create_clock -name clk_base -period 40.0 [get_ports clk_base]
create_clock -name pclk -period 40.0 [get_ports pclk]

# clocks of the budgets
# the block's timing model folds its clock tree into every arc, and the budgets count from the clock at the
# register that the block's constraints name, so the ports are timed against the package's virtual clocks
# those count from the block's clock pins, and the arrivals of the top's clocks there are measured on its routed layout
set clock_pins [expr {[info exists ::env(TRIAL_CLOCK_PINS)] ? $::env(TRIAL_CLOCK_PINS) : "build/trial_top/clock_pins.tcl"}]
if {![file exists $clock_pins]} {
    error "$clock_pins is missing: the arrivals at the block's clock pins come from the routed trial top"
}
source $clock_pins
set package_sdc [expr {[info exists ::env(BLOCK_SDC_DIR)] ? $::env(BLOCK_SDC_DIR) : "build/handoff/cetu/sdc"}]
source $package_sdc/model_shift_[string map {typical typ} $::env(SIGNOFF_ROLE)].sdc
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

# west links
set link_inputs [get_ports {link*_rx_data[*] link*_rx_valid link*_tx_credit}]
set link_outputs [get_ports {link*_tx_data[*] link*_tx_valid link*_rx_credit}]
set_input_delay -clock clk_base_io -max 3.2 $link_inputs
set_input_delay -clock clk_base_io -min 0.0 $link_inputs
set_output_delay -clock clk_base_io -max 3.2 $link_outputs
set_output_delay -clock clk_base_io -min 0.0 $link_outputs

# fpga side
set fpga_inputs [get_ports {fpga_clk_in[*] fpga_bnd_in[*]}]
set fpga_outputs [get_ports {fpga_rep_*}]
set_input_delay -clock clk_base_io -max 2.9 $fpga_inputs
set_input_delay -clock clk_base_io -min 0.0 $fpga_inputs
set_output_delay -clock clk_base_io -max 2.9 $fpga_outputs
set_output_delay -clock clk_base_io -min 0.0 $fpga_outputs

# scan enable, with the package's budget against both shift clocks
set_input_delay -clock clk_base_io -max 20.0 [get_ports scan_en]
set_input_delay -clock clk_base_io -min 0.0 [get_ports scan_en]
set_input_delay -clock pclk_io -max 20.0 -add_delay [get_ports scan_en]
set_input_delay -clock pclk_io -min 0.0 -add_delay [get_ports scan_en]

# scan chains: eight on clk_base, the last on pclk
set base_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set base_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk_base_io -max 10.0 $base_scan_in
set_input_delay -clock clk_base_io -min 0.0 $base_scan_in
set_output_delay -clock clk_base_io -max 10.0 $base_scan_out
set_output_delay -clock clk_base_io -min 0.0 $base_scan_out
set_input_delay -clock pclk_io -max 10.0 [get_ports {scan_in[8]}]
set_input_delay -clock pclk_io -min 0.0 [get_ports {scan_in[8]}]
set_output_delay -clock pclk_io -max 10.0 [get_ports {scan_out[8]}]
set_output_delay -clock pclk_io -min 0.0 [get_ports {scan_out[8]}]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay -clock pclk_io -max 8.0 $apb_inputs
set_input_delay -clock pclk_io -min 0.0 $apb_inputs
set_output_delay -clock pclk_io -max 8.0 $apb_outputs
set_output_delay -clock pclk_io -min 0.0 $apb_outputs

# asynchronous resets
# each reset pin has the package's budget against the clock of the flops it clears through the test_mode bypass
set_input_delay -clock clk_base_io -max 20.0 [get_ports rst_n]
set_input_delay -clock clk_base_io -min 0.0 [get_ports rst_n]
set_input_delay -clock pclk_io -max 20.0 [get_ports presetn]
set_input_delay -clock pclk_io -min 0.0 [get_ports presetn]
# removal at the synchronizers is absorbed by them, so there is no hold check from these pins
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
# hold between the unrelated shift clocks is not a real check, as in the block's own shift constraints, and each
# virtual clock stands for its domain at the ports (scan_en is launched by both and captured in both)
set_false_path -hold -from [get_clocks {pclk pclk_io}] -to [get_clocks {clk_base clk_base_io}]
# as above, from the base clock's domain into the apb domain
set_false_path -hold -from [get_clocks {clk_base clk_base_io}] -to [get_clocks {pclk pclk_io}]
