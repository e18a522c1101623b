set_thread_count $::env(THREADS)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(ARRIVAL_MODE)
set role $::env(ARRIVAL_ROLE)
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $role]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $role]

# the block alone, from its package, at one corner
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_verilog $::env(BLOCK_NETLIST)
link_design cetu
read_sdc $::env(BLOCK_SDC)
read_spef $::env(BLOCK_SPEF)

# early and late clock arrival at the register that the package's constraints count each clock's budgets from
set source [open $::env(BLOCK_SDC)]
set references [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $source]]
close $source
set file [open $::env(ARRIVAL_OUT) w]
foreach {- clock pin} $references {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin"
    }
    puts $file [format "dict set block_arrival %s %s %s {%.4f %.4f}" $mode $role $clock $early $late]
    puts [format "%s %s %s at %s: early %.4f late %.4f ns" $mode $role $clock $pin $early $late]
}
close $file
foreach clock {clk_base pclk} {
    if {[lsearch -exact $references $clock] < 0} {
        error "the constraints name no reference register for $clock"
    }
}
