# floorplan
# the outline was fixed at RTL freeze (333 rows of 5,235 sites), so a change
# of the netlist moves the utilization and never the die
set core_width 2512.80
set core_height 1258.74
set starting_utilization 0.52
set core_margin_x 11.52
set core_margin_y 11.34
set site CoreSite

# macro field
set macro_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_channel 70.0
set macro_corridor 110.0
set macro_strip 60.0
set macro_halo 4.0
set channel_density 0.6
set corridor_density 0.5

# pins
set pin_order flow/pin_order.cfg
set pin_layer_side Metal3
set pin_layer_top Metal2
set pin_depth 1.0

# power grid
set rail_width 0.44
set strap_metal5_width 2.2
set strap_metal5_pitch 37.8
set strap_metal5_rail 2
set strap_top_width 4.0
set strap_top_pitch 60.0

# spare cells
# each pool holds twice what release 1.3's change took at its site, the cells of run 022's link_en interlock, and
# the common reserve. counts by cell beside the reserve, and the logic that each site serves
set spare_sites {merge framer0 framer1 framer2 framer3 regs capture queue0 queue1 queue2 queue3}
set spare_reserve {sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_mux2_1 1 sg13g2_buf_8 1 sg13g2_dfrbpq_1 2}
set spare_cells(merge) {sg13g2_or2_1 4 sg13g2_nor2b_2 4 sg13g2_buf_8 2}
set spare_cells(framer) {sg13g2_nor2b_2 1 sg13g2_buf_8 1}
set spare_cells(regs) {sg13g2_nor2_1 6 sg13g2_inv_2 4 sg13g2_and2_1 6 sg13g2_and4_1 4 sg13g2_mux4_1 2 sg13g2_or2_1 2 sg13g2_mux2_1 2 sg13g2_nand2_1 2 sg13g2_dfrbpq_1 2 sg13g2_nor4_1 1 sg13g2_nor3_1 1}
set spare_cells(capture) {sg13g2_mux2_1 2 sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_dfrbpq_1 2}
set spare_cells(queue) {sg13g2_nand2_1 4 sg13g2_mux2_1 2 sg13g2_inv_2 4 sg13g2_nor2_1 2 sg13g2_buf_8 2 sg13g2_dfrbpq_1 2}
set spare_cells(read) {sg13g2_nor2_1 4 sg13g2_inv_2 4 sg13g2_and4_1 2 sg13g2_buf_8 2}
set spare_logic(merge) u_merge.
set spare_logic(regs) u_regs.
set spare_logic(capture) u_capture.
set spare_logic(framer0) g_link\[0\].u_framer.
set spare_logic(framer1) g_link\[1\].u_framer.
set spare_logic(framer2) g_link\[2\].u_framer.
set spare_logic(framer3) g_link\[3\].u_framer.
set spare_logic(queue0) g_link\[0\].u_queue.
set spare_logic(queue1) g_link\[1\].u_queue.
set spare_logic(queue2) g_link\[2\].u_queue.
set spare_logic(queue3) g_link\[3\].u_queue.
set spare_row_width 40.0
set spare_radius 40.0
set spare_tie_loads 8

# read pools within reach of every read-data register and status flag. the reach is the distance at which release
# 1.3's read terms met the pclk to clk_base read path (plan, Spare cells)
set spare_reach 250.0
set spare_reach_registers {u_regs.bus_rdata u_regs.dropped_status u_regs.rx_lost u_regs.unsent}
set spare_read_pools 3

# metal revision cells, each pair placed beside the nearest cell that takes its bit
set revision_cells {u_regs.u_metal_revision_0 u_regs.u_metal_revision_1}
set revision_distance 10.0
set revision_blockage_margin 6.0
set revision_blockage_margin_x 2.0

# decap ahead of the filler, in the bins of the drop estimate that draw more charge than they hold
set decap_regions flow/drop_regions.csv
set decap_case busiest

# routing
set signal_layers Metal1-Metal5

# placement
set place_density 0.62
set scan_base_chains 8
set scan_apb_chains 1
