source tests/trial_top/setup.tcl
read_db $out/4_route.odb
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# checks on the routed database
check_placement -verbose
detailed_route -check_only -output_drc $out/final_drc.rpt
check_antennas -report_file $out/final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# the DEF and the database are written ahead of extraction, which drops the router's patches
write_db $out/trial_top.odb
write_def $out/trial_top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/trial_top.v

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/trial_top.spef

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set used 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} { incr buffers }
}
set report [open $out/figures.txt w]
puts $report "die_um [format %.2f [expr {double([$die dx]) / $dbu}]] [format %.2f [expr {double([$die dy]) / $dbu}]]"
puts $report "die_area_um2 [format %.0f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]"
puts $report "core_area_um2 [format %.0f $core_area]"
puts $report "top_cells $buffers"
puts $report "utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]]"
close $report
puts [exec cat $out/figures.txt]
