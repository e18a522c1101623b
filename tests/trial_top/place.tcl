source tests/trial_top/setup.tcl
read_db $out/2_grid.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# a buffer on every switching port
# clock inputs and the ports held by case analysis are left out
buffer_ports
# scan_en is held by case analysis here but switches in shift, so it gets its buffer by hand
insert_buffer -net scan_en -buffer_cell sg13g2_buf_4 -buffer_name scan_en_port -net_name scan_en_buffered

global_placement -density 0.6 -pad_left 1 -pad_right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_design
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/3_place.odb
