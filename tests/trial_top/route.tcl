source tests/trial_top/setup.tcl
read_db $out/3_place.odb
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# signals on Metal2 to Metal5 as in the block, with Metal1 for pin access, and the two top metals for supplies
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# fill only, since decap cells break M1.b; the rows are filled before detailed routing so the router sees their Metal1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/route_antenna.rpt

write_db $out/4_route.odb
