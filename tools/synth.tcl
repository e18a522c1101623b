set platform $::env(SYNTH_PLATFORM)
set out $::env(SYNTH_OUT)
set pdk $::env(PDK_ROOT)

# libraries
if {$platform eq "ihp"} {
    set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
    set sram $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_lef $cells/lef/sg13g2_tech.lef
    read_lef $cells/lef/sg13g2_stdcell.lef
    read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    # clock gates stay as the wrappers instantiate them, and no latch is inferred
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
} else {
    set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
    set sram $pdk/sky130A/libs.ref/sky130_sram_macros
    read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $cells/lef/sky130_fd_sc_hd.lef
    read_lef $sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
    set_dont_use {sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tap*}
}
set_thread_count $::env(THREADS)

# registers as written
# every register keeps its name and polarity, so the equivalence and structure checks can pair them with the rtl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay apart for the per-unit count
set_keep_hierarchy -in_place {cetu_capture cetu_order cetu_tx_framer cetu_rx_deframer cetu_link_queue cetu_horizon cetu_merge cetu_apb_bridge cetu_regs cetu_pipe}

read_rtl -top cetu -parameter CAPTURE_DEPTH=$::env(CAPTURE_DEPTH) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the instantiated clock gates must survive even where an enable is constant
set_dont_touch [get_cells -hierarchical *u_gate*]

# both cells of each metal revision pair stay, the open one included, so a later metal change can take either
set_dont_touch [get_cells -hierarchical *u_metal_revision*]

synthesize -effort medium
report_results
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 5 > $out/timing.txt
write_netlist -flat -paths $out/cetu.v
