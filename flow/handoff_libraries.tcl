# cells from the flow platform and the sram from the kit, as sign-off reads them
# the kit has the sram's fast view at -55 C only
proc corner_libraries {corner} {
    set sram_corner [string map {m40C m55C} $corner]
    list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
}

proc layout_lefs {} {
    list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
}
