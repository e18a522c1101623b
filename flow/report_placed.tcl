source flow/settings.tcl
source flow/setup.tcl
read_db $::env(PNR_DIR)/8_scan_enable.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# slow corner, ideal clocks, derates and uncertainty from the constraints
set report $::env(PNR_DIR)/timing_placed.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
foreach group {clk_base pclk asynchronous} {
    report_checks -path_delay max -path_group $group -group_path_count 20 -format end >> $report
}
report_checks -path_delay max -path_group clk_base -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
