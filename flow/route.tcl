set_thread_count $::env(THREADS)

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports $::env(REPORTS)
file mkdir $reports

# libraries by corner
define_corners slow fast
read_liberty -corner slow $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# layers
# signals stay on Metal1 to Metal5, with Metal1 kept for pin access. TopMetal1 and TopMetal2 carry only supply straps
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Metal2 and Metal3 are cut hardest because crowding them slows detailed routing most. the read buses at the east
# mouths of the inner channels and the merge logic need half of Metal2 and most of Metal3, and detailed routing
# still takes seconds
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
# Metal4 is the only free vertical layer under the rail stacks of the TopMetal1 straps, where the merge logic
# still overflowed by a track or two
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15

source flow/revision_blockages.tcl

# global route
# the router writes its congestion reports only when there is congestion, so stale ones go first
file delete $reports/route_congestion.rpt $reports/route_congestion_repair.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_global_slack.rpt
report_worst_slack -min >> $reports/route_global_slack.rpt

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max >> $reports/route_global_slack.rpt
report_worst_slack -min >> $reports/route_global_slack.rpt
puts [exec cat $reports/route_global_slack.rpt]

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $reports/route_antenna_global.rpt

# decoupling and fill before detailed routing
# every gap of four sites or more takes a decap cell. the router then sees the cells' Metal1, which keeps
# M1.b clean; decap cells placed after detailed routing break it
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

write_db $::env(DB_OUT)
