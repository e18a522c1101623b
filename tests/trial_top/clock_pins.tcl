set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(TRIAL_DIR)
set_thread_count $::env(THREADS)

# cells and the block's model at each corner
define_corners slow typ fast
foreach {corner cells} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $::env(BLOCK_LIB_DIR)/cetu_func_$corner.lib
}
read_verilog $out/trial_top.v
link_design trial_top

# the routed top's own parasitics, one extraction scaled for each corner
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(PARASITICS_DIR)/$name.spef
}
with_output_to_variable text report_parasitic_annotation
if {![regexp {Found 0 unannotated drivers\.\s+Found 0 partially unannotated drivers\.} $text]} {
    error "the extraction leaves nets of the trial top without wires: $text"
}

# the top's clocks at its ports, driven and derated as the top's constraints do
create_clock -name clk_base -period 7.14 [get_ports clk_base]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_base pclk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# rising arrivals at the block's clock pins, early and late
set block [get_cells -filter "ref_name == cetu" *]
if {[llength $block] != 1} {
    error "expected one instance of cetu, found [llength $block]"
}
set instance [get_full_name $block]
set table {}
foreach corner {slow typ fast} {
    set pins {}
    foreach clock {clk_base pclk} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $instance/$clock]]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "no rising arrival of $clock at $instance/$clock at the $corner corner"
        }
        lappend pins $clock [list [format %.4f $early] [format %.4f $late]]
        puts [format "%s %s at %s/%s: early %.4f late %.4f ns" $corner $clock $instance $clock $early $late]
    }
    lappend table $corner $pins
}

# the table for the top's constraints, one corner a session
set file [open $::env(CLOCK_PINS_OUT) w]
puts $file "# arrivals of the trial top's clocks at the pins of $instance, early and late in ns"
puts $file "# written by tests/trial_top/clock_pins.tcl from the routed trial top, extracted as sign-off extracts it"
puts $file "switch \[string map {typical typ} \$::env(SIGNOFF_ROLE)\] {"
foreach {corner pins} $table {
    puts $file "    $corner { array set cetu_clock_pin {$pins} }"
}
puts $file "    default { error \"no arrivals at the block's clock pins for the corner \$::env(SIGNOFF_ROLE)\" }"
puts $file "}"
close $file
