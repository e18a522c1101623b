set_thread_count $::env(THREADS)

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set reports $::env(REPORTS)
file mkdir $out $views $reports

read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# checks on the routed database
check_placement -verbose
detailed_route -check_only -output_drc $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt

# database, layout and netlist
write_db $out/final.odb
write_def $out/final.def
# decap cells stay in the netlist with supplies, which layout-versus-schematic compares
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $views/cetu.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/cetu_pg.v

# abstract for the chip top
write_abstract_lef -bloat_occupied_layers $views/cetu.lef
