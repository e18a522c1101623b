source flow/settings.tcl
source flow/setup.tcl
read_db $::env(PNR_DIR)/4_scan.odb

# supplies
# the array supply of the srams runs from the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps
# TopMetal1 carries the block pins, and TopMetal2 stays free for the chip
set top_offset [expr {$strap_top_pitch / 4}]
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $top_offset
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}
pdngen

# Metal5 straps over the whole core and the srams
# the grid generator reports the east-west rails under east-west straps as unconnected channels, so the straps are a second grid
# each strap lies over a rail of its own net, which keeps the rail stacks of the other net clear of it
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer Metal5 -width $strap_metal5_width -pitch $strap_metal5_pitch -offset [expr {$strap_metal5_rail * 3.78 - $strap_metal5_width / 2}]
add_pdn_stripe -grid straps -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $top_offset
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# sram pins
# the macro supplies are upright Metal4 bars, joined where the Metal5 straps cross them
define_pdn_grid -macro -name sram -cells $macro_cell -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_DIR)/5_pdn.odb
