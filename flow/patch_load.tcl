set_thread_count $::env(THREADS)

# the spliced layout as a database, which the finishing stage reads
set out $::env(PATCH_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $out/spliced.def
write_db $out/spliced.odb
