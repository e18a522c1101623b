set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# sign-off reads the flow platform's technology and cell LEF, whose via rules are named otherwise than the kit's, so the layout uses the same files
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

set_thread_count $::env(THREADS)

# slow corner timing views
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
