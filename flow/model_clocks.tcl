source flow/handoff_libraries.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# the routed block at one corner, with the package's constraints and the corner's sign-off parasitics
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design cetu
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# the registers that the package's constraints count each clock's budgets from
set source [open $::env(SDC)]
set references [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $source]]
close $source
foreach clock [all_clocks] {
    if {[lsearch -exact $references [get_name $clock]] < 0} {
        error "the constraints name no reference register for [get_name $clock]"
    }
}

# a virtual clock for each, arriving early and late as its reference register's clock pin does
set out [open $::env(CLOCKS_OUT) w]
puts $out "# virtual clocks of the port budgets for a top that times the block by its $::env(MODE) model at $corner"
puts $out "# each arrives as the clock at the block's reference register, early and late with the block's derates"
foreach {- clock pin} $references {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin"
    }
    set period [get_property [get_clocks $clock] period]
    puts $out ""
    puts $out [format "create_clock -name %s_io -period %g" $clock $period]
    puts $out [format "set_clock_latency -source -early %.4f \[get_clocks %s_io\]" $early $clock]
    puts $out [format "set_clock_latency -source -late %.4f \[get_clocks %s_io\]" $late $clock]
    puts [format "%s %s at %s: early %.4f late %.4f ns" $corner $clock $pin $early $late]
}
close $out
