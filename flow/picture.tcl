source flow/settings.tcl
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# placed: cells, macros and blockages
read_def $::env(PNR_DIR)/cetu_placed.def
set picture doc/layout_placed.png
set settings {
    Layers/* false
    Nets/* false
    Shape\ Types/Pins false
    Misc/Instances/names false
    Blockages/* true
    Instances/* true
}

set options {}
foreach {control value} $settings {
    lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $picture
