set_thread_count $::env(THREADS)

set out $::env(REHEARSAL_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $out/rehearsed.def

# the router's own check on the whole spliced layout
detailed_route -check_only -output_drc $out/rehearsed_drc.rpt
puts "revision load: router markers [detailed_route_num_drvs]"

write_db $out/rehearsed.odb
