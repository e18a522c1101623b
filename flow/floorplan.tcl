source flow/settings.tcl
source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_verilog $::env(NETLIST)
link_design cetu
read_sdc constraints/func.sdc

# synthesized area against the fixed core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cells' grid
# the kit's own pitches miss the cell pins, so every routing layer gets 0.48 um across and 0.42 um along
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(PNR_DIR)/floorplan.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_um [format %.2f $core_width] [format %.2f $core_height]"
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "aspect [format %.3f [expr {$core_width / $core_height}]]"
puts $report "utilization_pct [format %.2f $utilization]"
close $report

write_db $::env(PNR_DIR)/1_floorplan.odb
