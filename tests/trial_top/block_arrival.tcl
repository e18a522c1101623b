set_thread_count $::env(THREADS)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(ARRIVAL_MODE)
set corner $::env(ARRIVAL_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# the block alone, from its package, at one corner
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_verilog $::env(BLOCK_NETLIST)
link_design cetu
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BLOCK_SPEF)

# mean arrival at the block's registers, from its clock pins
set file [open $::env(ARRIVAL_OUT) w]
foreach clock {clk_base pclk} {
    set mean [mean_clock_arrival $clock]
    puts $file [format "dict set block_arrival %s %s %s %.4f" $mode $corner $clock $mean]
    puts [format "%s %s %s mean arrival %.4f ns" $mode $corner $clock $mean]
}
close $file
