set_thread_count $::env(THREADS)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(FLAT_MODE)
set role $::env(SIGNOFF_ROLE)
set way $::env(FLAT_WAY)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $role]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $role]

# the block by its timing model and the top's constraints, or both netlists with each level's parasitics and the
# block's own constraints, which its ports share with the top's
# cells as sign-off reads them, from the flow's platform
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
if {$way eq "model"} {
    read_liberty $::env(BLOCK_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design trial_top
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(TOP_SPEF)
} else {
    read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
    read_verilog $::env(BLOCK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design trial_top
    # the block's constraints name its registers from inside it, and its ports, which are the top's too
    set instance [get_cells -filter "ref_name == cetu" *]
    current_instance $instance
    read_sdc $::env(BLOCK_SDC)
    current_instance
    set_propagated_clock [all_clocks]
    read_spef $::env(TOP_SPEF)
    read_spef -path [get_full_name $instance] $::env(BLOCK_SPEF)
    report_parasitic_annotation
}

# worst slack over all paths, and of each top port's paths
proc ns {seconds} { format %.4f [sta::time_sta_ui $seconds] }

set file [open $::env(FLAT_OUT) w]
puts $file "all $mode $role $way [ns [sta::worst_slack_cmd max]] [ns [sta::worst_slack_cmd min]]"
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths $from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
        lappend slacks [expr {$path eq "" ? "none" : [ns [$path slack]]}]
    }
    puts $file "port $name [join $slacks]"
}
close $file
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
