set_thread_count $::env(THREADS)

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# one corner a session
# with both corners loaded the fast model takes the slow clock-to-output, which hides hold misses at the top
set libraries [dict create \
  slow [list $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(FINAL_DIR)/final.odb

# constraints without the input drivers
# the driving cell would be counted into every arc of the model and again by the chip top's own drivers
set source [open $::env(FUNC_SDC)]
set kept [open $views/func_without_drivers_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $kept $line }
}
close $source
close $kept
set ::clock_tree_built 1
read_sdc $views/func_without_drivers_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $views/cetu.spef

write_timing_model -cell_name cetu -library_name cetu_$corner $views/cetu_$corner.lib
