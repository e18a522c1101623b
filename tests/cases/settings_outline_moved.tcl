# generated from flow/settings.tcl by: sed 's/^set core_width 2512.80/set core_width 2400.00/' (a moved outline for the floorplan script)
# floorplan
# the outline was fixed at RTL freeze (333 rows of 5,235 sites), so a change
# of the netlist moves the utilization and never the die
set core_width 2400.00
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

# routing
set signal_layers Metal1-Metal5

# placement
set place_density 0.62
set scan_base_chains 8
set scan_apb_chains 1
